/^ *|| ((mark_invalid || mark_speculative) \&\& mark_set\[5:3\] == 3'(g))$/d
