// FUNCTIONAL CLOCKS
// cfg_clk toggles with every rising edge of clk, so their rising edges are aligned. jtag_tck is
// offset so that its edges drift against clk.
localparam real CLK_PERIOD_NS = 8.0;
localparam real TCK_PERIOD_NS = 50.0;
localparam real TCK_OFFSET_NS = 3.3;

initial begin
  #(CLK_PERIOD_NS / 2);
  forever begin
    clk = 1;
    cfg_clk = ~cfg_clk;
    #(CLK_PERIOD_NS / 2);
    clk = 0;
    #(CLK_PERIOD_NS / 2);
  end
end

initial begin
  #(TCK_OFFSET_NS);
  forever begin
    #(TCK_PERIOD_NS / 2);
    jtag_tck = 1;
    #(TCK_PERIOD_NS / 2);
    jtag_tck = 0;
  end
end

// MINIMUM RESETS
// All three pins are low from time 0 and each rises in the middle of the low phase of its clock
// after its minimum length.
localparam int CORE_RESET_CYCLES = 4;
localparam int CONTROL_RESET_CYCLES = 4;
localparam int TAP_RESET_CYCLES = 3;

initial begin
  fork
    begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD_NS * 0.75);
      rst_n = 1;
    end
    begin
      repeat (CONTROL_RESET_CYCLES) @(posedge cfg_clk);
      #(CLK_PERIOD_NS * 1.5);
      cfg_rst_n = 1;
    end
    begin
      repeat (TAP_RESET_CYCLES) @(posedge jtag_tck);
      #(TCK_PERIOD_NS * 0.75);
      jtag_trst_n = 1;
    end
  join
end
