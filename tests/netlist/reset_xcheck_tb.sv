// Checks that no control output of the netlist is unknown once each reset has been applied from an unknown state.
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CHECK_CYCLES = 600;           // clk cycles after the last release
  localparam logic [31:0] IDCODE_VALUE = 32'h1A572001;

  `include "asyut_l2_ports.svh"

  `include "functional_clocks.svh"

  // CONTROL OUTPUTS
  // Each is judged from the release of the reset of its domain.
  typedef enum int {CORE, CONTROL, TAP} domain_t;

  typedef struct {
    string name;
    domain_t domain;
  } output_t;

  output_t control_outputs [$];
  realtime released [3];
  bit [2:0] domain_released;
  int unknown_samples [string];
  string first_unknown [string];

  function automatic logic control_value(string name);
    case (name)
      "core_req_ready": return ^core_req_ready;
      "core_rsp_valid": return ^core_rsp_valid;
      "ckpt_ack": return ckpt_ack;
      "ckpt_failed": return ckpt_failed;
      "ckpt_vb_full": return ckpt_vb_full;
      "ckpt_error": return ckpt_error;
      "ckpt_lost": return ckpt_lost;
      "m_axi_awvalid": return m_axi_awvalid;
      "m_axi_wvalid": return m_axi_wvalid;
      "m_axi_bready": return m_axi_bready;
      "m_axi_arvalid": return m_axi_arvalid;
      "m_axi_rready": return m_axi_rready;
      "s_axil_awready": return s_axil_awready;
      "s_axil_wready": return s_axil_wready;
      "s_axil_bvalid": return s_axil_bvalid;
      "s_axil_arready": return s_axil_arready;
      "s_axil_rvalid": return s_axil_rvalid;
      "jtag_tdo": return jtag_tdo;
      default: return 1'bx;
    endcase
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    control_outputs = '{
      '{"core_req_ready", CORE}, '{"core_rsp_valid", CORE},
      '{"ckpt_ack", CORE}, '{"ckpt_failed", CORE}, '{"ckpt_vb_full", CORE}, '{"ckpt_error", CORE},
      '{"ckpt_lost", CORE},
      '{"m_axi_awvalid", CORE}, '{"m_axi_wvalid", CORE}, '{"m_axi_bready", CORE},
      '{"m_axi_arvalid", CORE}, '{"m_axi_rready", CORE},
      '{"s_axil_awready", CONTROL}, '{"s_axil_wready", CONTROL}, '{"s_axil_bvalid", CONTROL},
      '{"s_axil_arready", CONTROL}, '{"s_axil_rvalid", CONTROL},
      '{"jtag_tdo", TAP}};
    foreach (control_outputs[i])
      unknown_samples[control_outputs[i].name] = 0;
  end

  // Outputs are sampled at both edges of clk and at each rising edge of jtag_tck, after the
  // design has settled in that time step.
  task automatic sample_outputs();
    #0.1;
    foreach (control_outputs[i]) begin
      string name = control_outputs[i].name;
      if (domain_released[control_outputs[i].domain] && $isunknown(control_value(name))) begin
        if (unknown_samples[name] == 0)
          first_unknown[name] = $sformatf("%0t", $realtime);
        unknown_samples[name]++;
      end
    end
  endtask

  always @(clk)
    sample_outputs();

  always @(posedge jtag_tck)
    sample_outputs();

  // START FROM UNKNOWN
  // The run must start from an unknown state, or the check would prove nothing.
  int unknown_at_start;

  initial begin
    #1;
    unknown_at_start = 0;
    foreach (control_outputs[i])
      if ($isunknown(control_value(control_outputs[i].name)))
        unknown_at_start++;
  end

  // RELEASES
  always @(posedge rst_n) begin
    released[CORE] = $realtime;
    domain_released[CORE] = 1;
  end

  always @(posedge cfg_rst_n) begin
    released[CONTROL] = $realtime;
    domain_released[CONTROL] = 1;
  end

  always @(posedge jtag_trst_n) begin
    released[TAP] = $realtime;
    domain_released[TAP] = 1;
  end

  // TAP SHIFT
  // An IDCODE read keeps jtag_tdo driven from the data register during the window.
  logic [63:0] idcode;

  initial begin
    wait (jtag_trst_n);
    tap.idle(2);
    tap.shift_dr(64'h0, 32, idcode);
  end

  // REPORT
  initial begin
    int failures;
    failures = 0;
    wait (domain_released == 3'b111);
    repeat (CHECK_CYCLES) @(posedge clk);
    #1;
    $display("released: rst_n %0t, cfg_rst_n %0t, jtag_trst_n %0t", released[CORE], released[CONTROL], released[TAP]);
    if (unknown_at_start == 0) begin
      $error("no control output was unknown before reset, so the run did not start from an unknown state");
      failures++;
    end
    foreach (control_outputs[i]) begin
      automatic string name = control_outputs[i].name;
      if (unknown_samples[name] == 0) begin
        $display("%s known from %0t, PASS", name, released[control_outputs[i].domain]);
      end else begin
        $error("%s unknown in %0d samples, first at %s, FAIL", name, unknown_samples[name], first_unknown[name]);
        failures++;
      end
    end
    if (idcode[31:0] !== IDCODE_VALUE) begin
      $error("IDCODE read %h through jtag_tdo, FAIL", idcode[31:0]);
      failures++;
    end

    // DATA OUTPUTS
    // Reported only: each is qualified by a valid that is known and low here.
    $display("data outputs unknown at the end: core_rsp_rdata %0d, core_rsp_status %0d, m_axi_aw* %0d, m_axi_w* %0d, m_axi_ar* %0d, s_axil_rdata %0d, s_axil_rresp %0d, s_axil_bresp %0d of their bits",
             count_unknown(core_rsp_rdata), count_unknown(core_rsp_status),
             count_unknown({m_axi_awaddr, m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst}),
             count_unknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast}),
             count_unknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst}),
             count_unknown(s_axil_rdata), count_unknown(s_axil_rresp), count_unknown(s_axil_bresp));

    if (failures == 0)
      $display("RESET XCHECK PASS: %0d control outputs known for %0d cycles after reset, IDCODE %h", control_outputs.size(), CHECK_CYCLES, idcode[31:0]);
    else
      $error("RESET XCHECK FAIL: %0d checks", failures);
    $finish;
  end

  function automatic int count_unknown(logic [511:0] value);
    int count;
    count = 0;
    foreach (value[i])
      count += $isunknown(value[i]);
    return count;
  endfunction

endmodule
