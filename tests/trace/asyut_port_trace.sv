// Every output of the block, written at each core clock edge where one of them changed.
module asyut_port_trace (
  input logic clk,
  input logic [3:0] core_req_ready,
  input logic [3:0] core_rsp_valid,
  input logic [3:0][63:0] core_rsp_rdata,
  input logic [3:0][1:0] core_rsp_status,
  input logic ckpt_ack,
  input logic ckpt_failed,
  input logic ckpt_vb_full,
  input logic ckpt_error,
  input logic ckpt_lost,
  input logic [1:0] m_axi_awid,
  input logic [31:0] m_axi_awaddr,
  input logic [7:0] m_axi_awlen,
  input logic [2:0] m_axi_awsize,
  input logic [1:0] m_axi_awburst,
  input logic m_axi_awvalid,
  input logic [63:0] m_axi_wdata,
  input logic [7:0] m_axi_wstrb,
  input logic m_axi_wlast,
  input logic m_axi_wvalid,
  input logic m_axi_bready,
  input logic [1:0] m_axi_arid,
  input logic [31:0] m_axi_araddr,
  input logic [7:0] m_axi_arlen,
  input logic [2:0] m_axi_arsize,
  input logic [1:0] m_axi_arburst,
  input logic m_axi_arvalid,
  input logic m_axi_rready,
  input logic s_axil_awready,
  input logic s_axil_wready,
  input logic [1:0] s_axil_bresp,
  input logic s_axil_bvalid,
  input logic s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0] s_axil_rresp,
  input logic s_axil_rvalid,
  input logic jtag_tdo
);

  logic [1023:0] sample;
  logic [1023:0] previous;
  integer file;
  string name;

  assign sample = {core_req_ready, core_rsp_valid, core_rsp_rdata, core_rsp_status,
                   ckpt_ack, ckpt_failed, ckpt_vb_full, ckpt_error, ckpt_lost,
                   m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awvalid,
                   m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready,
                   m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arvalid,
                   m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                   s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, jtag_tdo};

  initial begin
    if (!$value$plusargs("port_trace=%s", name)) begin
      name = "port_trace.txt";
    end
    file = $fopen(name, "w");
    previous = 'x;
  end

  always @(posedge clk) begin
    if (sample !== previous) begin
      $fwrite(file, "%0t %h\n", $time, sample);
      previous = sample;
    end
  end

endmodule

bind asyut_l2 asyut_port_trace u_port_trace (.*);
