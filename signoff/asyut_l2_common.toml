# Modes, macros, crossings and allowances of both configurations
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# Scan mode bypasses the reset synchronizers so that the tester drives every reset pin directly
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "jtag_trst_n"]
modes = ["shift"]
reason = "in scan mode the reset pins reach the flops through the synchronizers' bypass muxes, under the tester's control"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the core reset pin is sampled by its two-flop synchronizer, which asserts and releases it on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_control_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the control reset pin is sampled by its two-flop synchronizer, which asserts and releases it on the control clock"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_tap_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the TAP reset asserts at once and is released through its two-flop synchronizer on jtag_tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_mbist.acknowledge", "u_mbist.running"]
reason = "BIST start request, acknowledge and running level of the handshake between jtag_tck and clk"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.passed", "u_mbist.refused", "u_mbist.fail_map"]
to = ["u_tap.result_passed", "u_tap.result_refused", "u_tap.result_fail_map"]
reason = "the engine changes the BIST results only while running is high, at the edge where it falls, or under rst_n; the TAP copies them only at a rise of the synchronized acknowledge or a fall of the synchronized running level, both at least one jtag_tck period after running fell"

[[coverage.exclude]]
module = "asyut_bank_pipe"
text = ["tag_capture[j] != {64{bist_expect_captured}}", "data_capture[j][w] != {64{bist_expect_captured}}", "code_capture[j][w] != {16{bist_expect_captured}}"]
reason = "A BIST miscompare needs a failing macro cell, since the BIST writes reach the macros on their own pins, which no input of the block can corrupt."

[[coverage.exclude]]
module = "asyut_victim_buffer"
text = ["bist_check_captured & (capture != {64{bist_expect_captured}})"]
reason = "A BIST miscompare needs a failing macro cell, since the BIST writes reach the macro on its own pins, which no input of the block can corrupt."

[[coverage.exclude]]
module = "asyut_miss_engine"
text = ["default: begin"]
reason = "The engine state only ever holds one of its declared codes, so no input reaches the default arm of the next-state case."

# Constant outputs and unread inputs that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "fills and writebacks move whole 64-byte lines from word 0, so the low six address bits are always zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arlen", "m_axi_arsize", "m_axi_awburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awid", "m_axi_wstrb"]
reason = "every burst is an eight-beat INCR burst of 64-bit beats, writes use AWID 0 and set every strobe"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the control slave answers every access OKAY, and unmapped addresses read as zero"

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]", "core_req_addr[32]", "core_req_addr[33]", "core_req_addr[34]",
  "core_req_addr[64]", "core_req_addr[65]", "core_req_addr[66]", "core_req_addr[96]", "core_req_addr[97]", "core_req_addr[98]"]
reason = "requests address 64-bit words, and the byte enables select the bytes within the word"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the control registers are 32-bit words at word-aligned addresses"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "no control register has a writable field in bits 30 to 21"

# Clock-gating cases that the main bench does not reach. The mutant check simulates a flat netlist of the
# design, where no internal signal can be named, so this bench is built here without the gating contract and
# the case monitor and is judged at the ports alone. make gating-bench runs it with both.
[[extra_bench]]
top = "asyut_gating_tb"
files = ["tb/asyut_tb_pkg.sv", "tests/gating/asyut_gating_pkg.sv", "tb/asyut_axi_memory.sv", "tb/asyut_axil_master.sv",
  "tb/asyut_jtag_driver.sv", "tests/gating/asyut_gating_tb.sv"]
inc = ["tests/gating", "tests/common"]
defines = ["GATING_PORTS_ONLY"]
plusargs = ["+test=drain_apply", "+test=apply_idle", "+test=scan_traffic", "+test=reset_units", "+test=mark_update",
  "+test=bist_clear", "+test=lru_order"]

# Error paths of the miss engines, copies outside the banks and miss order, judged at the ports
[[extra_bench]]
top = "asyut_engine_tb"
files = ["tb/asyut_tb_pkg.sv", "tb/asyut_axi_memory.sv", "tb/asyut_axil_master.sv", "tb/asyut_jtag_driver.sv",
  "tests/engine/asyut_engine_tb.sv"]
inc = ["tests/engine", "tests/common"]
plusargs = ["+test=readout_single", "+test=committed_refill", "+test=copy_outside", "+test=clean_double",
  "+test=dirty_rollback", "+test=miss_order", "+test=commit_after_error", "+test=commit_after_fill_error",
  "+test=commit_after_eviction_error", "+test=bist_core_reset", "+test=inject_rearm",
  "+test=bist_reset_handshake +tck_half_ns=40", "+test=refill_single", "+test=bist_tap_reset"]
