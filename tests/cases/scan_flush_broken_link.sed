/u_cfg_regs\.count_corrected\[5\]\$_DFF/,/;$/ s/\.SCD([^)]*)/.SCD(1'b0)/
