# CLOCKS
set clk_period 8.0
create_clock -name clk -period $clk_period -waveform {0 4.0} [get_ports clk]
create_clock -name cfg_clk -period 16.0 -waveform {0 8.0} [get_ports cfg_clk]
create_clock -name jtag_tck -period 50.0 -waveform {0 25.0} [get_ports jtag_tck]

# TEST CONTROLS
# Functional clocking at the clock mux, the reset synchronizers and the clock gates.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops take their functional data throughout a BIST run.
set_case_analysis 0 [get_ports scan_en]
# The BIST enable register is set for the whole run, so every macro takes its BIST port and every bank gate is forced on.
set_case_analysis 1 [get_pins {u_mbist.bist_enable$*/Q}]

source [file join [file dirname [info script]] interfaces.sdc]
