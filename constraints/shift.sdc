# CLOCKS
set clk_period 40.0
create_clock -name clk -period $clk_period -waveform {0 20.0} [get_ports clk]
create_clock -name cfg_clk -period 40.0 -waveform {0 20.0} [get_ports cfg_clk]
create_clock -name jtag_tck -period 50.0 -waveform {0 25.0} [get_ports jtag_tck]

# TEST CONTROLS
# High scan_mode clocks the cfg_clk registers from clk through the clock mux, bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# scan_en has no case value, so both the shift paths and the capture paths through the muxed clock are timed here.

# The tester drives and samples the control port on clk, which clocks the control registers in scan mode.
set control_clock clk

source [file join [file dirname [info script]] interfaces.sdc]
