# EARLY LAUNCH
# A few state registers launch most of the paths that miss setup after the tree, and they sit on late
# leaves of their gated trees while their own inputs have slack. Each such register is clocked earlier
# from a buffer beside it, fed from the level of its tree whose arrival is the advance ahead of it.
# Uses the helpers of macro_clock.tcl.

# Late slack at a register's data, scan and reset inputs
proc input_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet "$inst_name/*"] {
    if {[get_property $pin direction] != "input" || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack != "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Nets above a clock net in the same polarity, nearest first, up to the gate or the port
proc clock_ancestors {net} {
  set ancestors {}
  set inverted 0
  while {1} {
    set driver [output_iterm $net]
    if {$driver == "NULL"} {
      break
    }
    set repeater [repeater_output [$driver getInst]]
    if {[llength $repeater] == 0} {
      break
    }
    set inverted [expr {$inverted ^ [lindex $repeater 1]}]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net == "NULL"} {
      break
    }
    if {!$inverted} {
      lappend ancestors $net
    }
  }
  return $ancestors
}

proc advance_launching_registers {most_advance rounds} {
  set block [ord::get_db_block]
  set buffer_delay 0.2
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement

    # Registers at the start of failing paths, with the worst slack that each launches
    set launches [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set start [get_full_name [get_property $path_end startpoint]]
      set slack [get_property $path_end slack]
      set divider [string last / $start]
      if {$divider < 0} {
        continue
      }
      set inst_name [string range $start 0 [expr {$divider - 1}]]
      if {![dict exists $launches $inst_name] || $slack < [dict get $launches $inst_name]} {
        dict set launches $inst_name $slack
      }
    }

    # Advance that each can take, and the tree level that gives it. A register already on an early
    # buffer moves its whole buffer, by the least advance that the buffer's registers can take.
    set groups [dict create]
    set retuned [dict create]
    dict for {inst_name launch_slack} $launches {
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        continue
      }
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL"} {
        continue
      }
      set advance [expr {min($most_advance, 0.25 - $launch_slack, [input_slack $inst_name] - 0.3)}]
      if {$advance < 0.1} {
        puts [format "early launch: %s launches %.3f ns with %.3f ns at its inputs, left" \
          $inst_name $launch_slack [input_slack $inst_name]]
        continue
      }
      set clock_net [$clock_iterm getNet]
      if {[string match early_launch_* [$clock_net getName]]} {
        set buffer [[output_iterm $clock_net] getInst]
        set name [$buffer getName]
        if {![dict exists $retuned $name] || $advance < [dict get $retuned $name]} {
          dict set retuned $name $advance
        }
        continue
      }
      set target [expr {[late_arrival [pin_name $clock_iterm]] - $advance - $buffer_delay}]
      set best [nearest_arrival [clock_ancestors $clock_net] $target]
      if {$best != ""} {
        dict lappend groups [$best getName] $inst_name
        puts [format "early launch: %s launches %.3f ns, advanced %.3f ns from %s" \
          $inst_name $launch_slack $advance [$best getName]]
      }
    }

    # Early buffers that still launch late take a higher source
    set moves 0
    dict for {name advance} $retuned {
      set buffer [$block findInst $name]
      set input [$buffer findITerm A]
      set output [$buffer findITerm X]
      set target [expr {[late_arrival [pin_name $input]] - $advance}]
      set best [nearest_arrival [clock_ancestors [$output getNet]] $target]
      if {$best != "" && [$best getName] != [[$input getNet] getName]} {
        $input disconnect
        $input connect $best
        incr moves
      }
    }

    # One buffer for up to eight registers of a source net, placed among them
    set moved 0
    dict for {source_name members} $groups {
      set source [$block findNet $source_name]
      for {set first 0} {$first < [llength $members] && [load_count $source] < 8} {incr first 8} {
        set chunk [lrange $members $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach inst_name $chunk {
          set location [[$block findInst $inst_name] getLocation]
          set x [expr {$x + [lindex $location 0]}]
          set y [expr {$y + [lindex $location 1]}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "early_launch_buffer_$count"]
        $buffer setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "early_launch_$count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        foreach inst_name $chunk {
          set iterm [[$block findInst $inst_name] findITerm CLK]
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
        incr count
      }
    }
    global_connect
    detailed_placement
    puts "early launch: round $round, [dict size $launches] registers launch failing paths,\
      $moved moved to new buffers, $moves buffers fed from higher up"
    if {$moved == 0 && $moves == 0} {
      break
    }
  }
  estimate_parasitics -placement

  # Repair sizes and removes buffers that it did not insert, unless they are held
  for {set index 0} {$index < $count} {incr index} {
    set_dont_touch early_launch_buffer_$index
  }
}

# The net of a list that has room for a load and whose driver's arrival is nearest the target
proc nearest_arrival {nets target} {
  set best ""
  set best_error 1e9
  foreach net $nets {
    set driver [output_iterm $net]
    if {$driver == "NULL" || [load_count $net] >= 8} {
      continue
    }
    set error [expr {abs([late_arrival [pin_name $driver]] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  return $best
}
