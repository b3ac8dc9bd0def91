/u_ckpt_ctrl\.ckpt_lost\$_DFF/,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
