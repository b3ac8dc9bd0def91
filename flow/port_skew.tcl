# PORT REGISTER BALANCE
# Sign-off holds every register that a block port reaches within 0.5 ns of the mean latency of those
# registers. The heads and tails of the scan chains are such registers wherever the stitch put them, and
# a gated tree can leave one on a leaf far from the mean. Each port register of clk that lies more than
# the limit from the mean is moved to the net of its own gated tree whose driver comes nearest the mean.
# Only a net that a clock buffer or inverter drives takes a moved register: the tree's root net is driven
# by a clock gate or the clock mux, which the tree builder sized for its buffers alone.

proc port_registers {clock} {
  set skip {scan_en scan_mode}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $skip [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set clocked [dict create]
  foreach inst [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $inst] 1
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    # Ports among the start points have no cell
    if {[catch {get_cells -of_objects $pin} cell] || $cell == ""} {
      continue
    }
    set inst_name [get_full_name $cell]
    if {[dict exists $clocked $inst_name]} {
      dict set names $inst_name 1
    }
  }
  return [dict keys $names]
}

# The root of the gated tree above a clock net: the first net up the tree not driven by a repeater
proc tree_root {net} {
  while {1} {
    set driver [output_iterm $net]
    if {$driver == "NULL"} {
      return $net
    }
    set repeater [repeater_output [$driver getInst]]
    if {[llength $repeater] == 0} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc balance_port_registers {clock limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set names [port_registers $clock]
  if {[llength $names] == 0} {
    error "port skew: no port registers of $clock"
  }
  set arrivals [dict create]
  set total 0.0
  foreach name $names {
    set arrival [late_arrival "$name/CLK"]
    dict set arrivals $name $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $names]}]

  set moves 0
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set current [$clock_iterm getNet]
    lassign [clock_subtree [tree_root $current]] nets sinks
    lassign [$clock_iterm getAvgXY] found pin_x pin_y

    # A new load adds about 0.05 ns behind its driver. Drivers over 300 um away pay for the wire.
    set best ""
    set best_error 1e9
    foreach item $nets {
      set net [lindex $item 0]
      if {$net == $current || [load_count $net] >= 8} {
        continue
      }
      set driver [output_iterm $net]
      if {$driver == "NULL" || [llength [repeater_output [$driver getInst]]] == 0} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      set far [expr {max(0, $distance - 300000)}]
      set error [expr {abs([late_arrival [pin_name $driver]] + 0.05 - $mean) + $far * 1.0e-6}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best == ""} {
      puts [format "port skew: %s at %.3f ns, mean %.3f ns, no net of its tree has room" $name $arrival $mean]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moves
    puts [format "port skew: %s at %.3f ns, mean %.3f ns, moved to %s" $name $arrival $mean [$best getName]]
  }
  estimate_parasitics -placement
  puts [format "port skew: %d port registers of %s, mean %.3f ns, %d moved" [llength $names] $clock $mean $moves]
}
