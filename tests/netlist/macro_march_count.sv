// Counts the writes and reads that reach one SRAM macro through its BIST port.
module macro_march_count #(
  parameter int ADDRESS_BITS = 9
) (
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic [ADDRESS_BITS-1:0] A_BIST_ADDR
);

  int writes = 0;
  int reads = 0;
  int unknown_commands = 0;
  bit [2**ADDRESS_BITS-1:0] written = '0;

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && A_BIST_MEN !== 1'b0) begin
      if ($isunknown({A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR})) begin
        unknown_commands++;
      end else begin
        if (A_BIST_WEN) begin
          writes++;
          written[A_BIST_ADDR] = 1'b1;
        end
        if (A_BIST_REN)
          reads++;
      end
    end
  end

  function automatic int words_written();
    return $countones(written);
  endfunction

  // REPORT
  // The testbench triggers the report once the run's result has been read.
  always @(bist_netlist_tb.report_macros)
    bist_netlist_tb.record_macro($sformatf("%m"), 2 ** ADDRESS_BITS, writes, reads, words_written(), unknown_commands);

endmodule
