# CONTROL CLOCK BALANCE
# cfg_clk and clk reach the block's pins with their edges aligned and are timed together, but the control
# registers' tree behind the clock mux is far shorter than the core clock's. Delay cells between the
# cfg_clk pin and the mux bring it to the core clock's mean latency. In scan mode the mux takes clk from a
# leaf of its tree, which is already late enough, so the delay stays on the functional input alone.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [late_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no registers on $clock"
  }
  return [expr {$total / $count}]
}

proc balance_control_clock {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk] getNet]
  set mux [$block findInst u_cfg_clock_mux.u_cell]
  set input ""
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] == $port_net} {
      set input [[$iterm getMTerm] getName]
    }
  }
  if {$input == ""} {
    error "clock balance: the clock mux takes no input from cfg_clk"
  }

  # Each step adds the longest delay cell that leaves the control registers no later than the clk
  # registers' mean plus the tolerance, so the last step is never a whole long cell too many. A cell that
  # lands past that is changed to the next shorter one, and the loop stops once the mean is within the
  # tolerance below.
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set tolerance 0.15
  for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set core [mean_register_arrival clk]
    set control [mean_register_arrival cfg_clk]
    puts [format "clock balance: clk registers at %.3f ns, cfg_clk registers at %.3f ns" $core $control]
    if {$control > $core - $tolerance} {
      break
    }
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list "u_cfg_clock_mux.u_cell/$input"] \
      -buffer_name control_clock_delay -net_name control_clock_delay]
    foreach cell $cells {
      if {$cell != [lindex $cells 0]} {
        replace_cell $inst $cell
      }
      estimate_parasitics -placement
      set control [mean_register_arrival cfg_clk]
      puts [format "clock balance: %s %s puts cfg_clk registers at %.3f ns" [get_full_name $inst] $cell $control]
      if {$control <= $core + $tolerance} {
        break
      }
    }
    if {$control > $core + $tolerance} {
      error [format "clock balance: the shortest cell leaves cfg_clk registers at %.3f ns, clk's mean is %.3f ns" \
        $control $core]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "control_clock_delay*" [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}
