# CLOCKS
set clk_period 8.0
create_clock -name clk -period $clk_period -waveform {0 4.0} [get_ports clk]
create_clock -name cfg_clk -period 16.0 -waveform {0 8.0} [get_ports cfg_clk]
create_clock -name jtag_tck -period 50.0 -waveform {0 25.0} [get_ports jtag_tck]

# TEST CONTROLS
# Low scan_mode selects cfg_clk at the clock mux, enables the reset synchronizers and clears the gates' test enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
