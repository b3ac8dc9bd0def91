s/group_enable\[g\] = !rst_n || clear_all || apply_rollback || apply_commit$/group_enable[g] = clear_all || apply_rollback || apply_commit/
