# Every clock gate of pipeline 0, its root gate and each leaf gate behind it, becomes a buffer, so every
# flop of that pipeline but its line state, which its banks' own root gates clock, sees clk ungated. With
# the root gate alone bypassed, the leaf gates behind it still count, and the share stays at 95.1% on
# release 1.1's netlist, above 90%.
/sg13g2_slgcp_1 \\\(u_clock_control\.g_pipe_gate\[0\]\.u_gate\|g_pipe\[0\]\.u_pipe\.[^ ]*\)\.u_cell /,/);/{
  s/sg13g2_slgcp_1 /sg13g2_buf_1 /
  s/\.GATE([^)]*),\{0,1\}//
  s/\.SCE([^)]*),\{0,1\}//
  s/\.CLK(/.A(/
  s/\.GCLK(/.X(/
}
