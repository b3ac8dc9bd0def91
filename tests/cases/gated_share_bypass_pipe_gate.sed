# The root gate of pipeline 0 becomes a buffer, so every flop of that pipeline sees clk ungated.
/sg13g2_slgcp_1 \\u_clock_control\.g_pipe_gate\[0\]\.u_gate\.u_cell /,/);/{
  s/sg13g2_slgcp_1 /sg13g2_buf_1 /
  s/\.GATE([^)]*),\{0,1\}//
  s/\.SCE([^)]*),\{0,1\}//
  s/\.CLK(/.A(/
  s/\.GCLK(/.X(/
}
