// CLOCKS, RESETS AND TEST
logic clk = 0;
logic cfg_clk = 0;
logic jtag_tck = 0;
logic rst_n = 0;
logic cfg_rst_n = 0;
logic jtag_trst_n = 0;
wire jtag_tms;
wire jtag_tdi;
wire jtag_tdo;
logic scan_en = 0;
logic scan_mode = 0;
logic [7:0] scan_in = '0;
wire [7:0] scan_out;

// CORE PORTS
logic [3:0] core_req_valid = '0;
wire [3:0] core_req_ready;
logic [3:0] core_req_write = '0;
logic [127:0] core_req_addr = '0;
logic [255:0] core_req_wdata = '0;
logic [31:0] core_req_be = '0;
wire [3:0] core_rsp_valid;
wire [255:0] core_rsp_rdata;
wire [7:0] core_rsp_status;

// CHECKPOINT
logic ckpt_req = 0;
logic ckpt_rollback = 0;
wire ckpt_ack;
wire ckpt_failed;
wire ckpt_vb_full;
wire ckpt_error;
wire ckpt_lost;

// MEMORY MASTER
wire m_axi_awvalid;
logic m_axi_awready = 0;
wire [31:0] m_axi_awaddr;
wire [1:0] m_axi_awid;
wire [7:0] m_axi_awlen;
wire [2:0] m_axi_awsize;
wire [1:0] m_axi_awburst;
wire m_axi_wvalid;
logic m_axi_wready = 0;
wire [63:0] m_axi_wdata;
wire [7:0] m_axi_wstrb;
wire m_axi_wlast;
logic m_axi_bvalid = 0;
wire m_axi_bready;
logic [1:0] m_axi_bid = '0;
logic [1:0] m_axi_bresp = '0;
wire m_axi_arvalid;
logic m_axi_arready = 0;
wire [31:0] m_axi_araddr;
wire [1:0] m_axi_arid;
wire [7:0] m_axi_arlen;
wire [2:0] m_axi_arsize;
wire [1:0] m_axi_arburst;
logic m_axi_rvalid = 0;
wire m_axi_rready;
logic [1:0] m_axi_rid = '0;
logic [63:0] m_axi_rdata = '0;
logic [1:0] m_axi_rresp = '0;
logic m_axi_rlast = 0;

// CONTROL SLAVE
logic s_axil_awvalid = 0;
wire s_axil_awready;
logic [11:0] s_axil_awaddr = '0;
logic s_axil_wvalid = 0;
wire s_axil_wready;
logic [31:0] s_axil_wdata = '0;
logic [3:0] s_axil_wstrb = '0;
wire s_axil_bvalid;
logic s_axil_bready = 0;
wire [1:0] s_axil_bresp;
logic s_axil_arvalid = 0;
wire s_axil_arready;
logic [11:0] s_axil_araddr = '0;
wire s_axil_rvalid;
logic s_axil_rready = 0;
wire [31:0] s_axil_rdata;
wire [1:0] s_axil_rresp;

asyut_l2 dut (.*);

// The driver holds TMS high until a task moves the TAP.
asyut_jtag_driver tap (
  .jtag_tck(jtag_tck),
  .jtag_tms(jtag_tms),
  .jtag_tdi(jtag_tdi),
  .jtag_tdo(jtag_tdo)
);
