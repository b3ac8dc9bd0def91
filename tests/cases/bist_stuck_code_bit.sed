/^`ifdef FUNCTIONAL/a\    wire [15:0] A_DOUT_MODEL;\n    assign A_DOUT = A_DOUT_MODEL | 16'h0008;
0,/\.A_DOUT(A_DOUT)/ s/\.A_DOUT(A_DOUT)/.A_DOUT(A_DOUT_MODEL)/
