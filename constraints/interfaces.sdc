# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which the sign-off command's SDC procedure finds once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
# In scan mode the control registers take clk through the clock mux, so the shift mode names clk here.
if {![info exists control_clock]} {
    set control_clock cfg_clk
}
set cfg_outside [at_mean_arrival $control_clock]
set jtag_outside [at_mean_arrival jtag_tck]

# CORE PORTS
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3.2 $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max 3.2 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# CHECKPOINT HANDSHAKE
set ckpt_inputs [get_ports ckpt_* -filter "direction == input"]
set ckpt_outputs [get_ports ckpt_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3.6 $ckpt_inputs
set_input_delay {*}$clk_outside -min 0.0 $ckpt_inputs
set_output_delay {*}$clk_outside -max 3.6 $ckpt_outputs
set_output_delay {*}$clk_outside -min 0.0 $ckpt_outputs

# MEMORY MASTER
set memory_inputs [get_ports m_axi_* -filter "direction == input"]
set memory_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 4.0 $memory_inputs
set_input_delay {*}$clk_outside -min 0.0 $memory_inputs
set_output_delay {*}$clk_outside -max 4.0 $memory_outputs
set_output_delay {*}$clk_outside -min 0.0 $memory_outputs

# CONTROL SLAVE
set control_inputs [get_ports s_axil_* -filter "direction == input"]
set control_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 8.0 $control_inputs
set_input_delay {*}$cfg_outside -min 0.0 $control_inputs
set_output_delay {*}$cfg_outside -max 8.0 $control_outputs
set_output_delay {*}$cfg_outside -min 0.0 $control_outputs

# JTAG
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$jtag_outside -max 20.0 $jtag_inputs
set_input_delay {*}$jtag_outside -min 0.0 $jtag_inputs
set_output_delay {*}$jtag_outside -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$jtag_outside -min 0.0 [get_ports jtag_tdo]

# SCAN
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# RESETS
# rst_n and cfg_rst_n are sampled as data by their synchronizers, which assert and release them on a clock
# edge. jtag_trst_n resets the TAP at once and is released on jtag_tck. Each pin is bounded by one core period
# and has no hold check, which serves both kinds.
# A zero input delay on each reset's own clock makes the pin a startpoint; the bound replaces its setup check.
set reset_pins [get_ports {rst_n cfg_rst_n jtag_trst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_input_delay 0.0 -clock jtag_tck [get_ports jtag_trst_n]
set_max_delay 8.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# JTAG CROSSINGS
# BIST start and status cross between jtag_tck and clk through two-flop synchronizers with a handshake.
# The bound of one core period keeps each crossing's delay under a synchronizer stage.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# Hold is not checked between the asynchronous clocks, because the synchronizers take any arrival time.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
