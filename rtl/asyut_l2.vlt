`verilator_config

// Scan chains are stitched after placement, so the scan inputs stay unread in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_l2.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_l2.sv" -match "*'scan_in'*"

// Byte offsets within a word or register
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_port.sv" -match "*'req_addr'[2:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_cfg_regs.sv" -match "*'s_axil_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_cfg_regs.sv" -match "*'s_axil_araddr'[1:0]*"

// INJECT bits 30:21 are not mapped
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_cfg_regs.sv" -match "*'write_data'[30:21]*"

// Every write has AWID 0, and with two pipelines RID's upper bit does not select one
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_mem_if.sv" -match "*'m_axi_bid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_mem_if.sv" -match "*'m_axi_rid'[1]*"

// A drained entry is freed whatever the write response; the error reaches ckpt_lost through the memory interface
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_victim_buffer.sv" -match "*'drain_error'*"

// Field extractors take the whole word address, and the code macro's spare bits stay zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_pkg.sv" -match "*'addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_secded_pkg.sv" -match "*'word'[15,7]*"
lint_off -rule UNUSEDPARAM -file "*rtl/asyut_pkg.sv" -match "*TAG_BITS*"
lint_off -rule UNUSEDPARAM -file "*rtl/asyut_pkg.sv" -match "*TAG_CODE_BITS*"

// E decides by the action alone, so the write flag of the D request is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/asyut_bank_pipe.sv" -match "*'d_request'*"

// Assertions are disabled by the core reset, which Verilator counts as a synchronous use of it
lint_off -rule SYNCASYNCNET -file "*rtl/asyut_l2.sv" -match "*core_reset_n*"
