# MACRO CLOCK ADVANCE
# The macros' clock pins are taken off their gated clock nets before the tree is built, so that the
# tree balances the flops alone. Afterwards each macro gets a buffer of its own beside its clock pin,
# fed from the level of its gate's tree whose arrival is the advance ahead of the bank's flops.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    foreach name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set ::macro_clock_nets {}
  foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    lappend ::macro_clock_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "macro clocks: [llength $::macro_clock_nets] clock pins detached"
}

proc late_arrival {pin_name} {
  # The advance is set at the slow corner, which the flow loads as its scene slow
  sta::redirect_string_begin
  if {[catch {report_arrival -scene slow -digits 4 $pin_name}]} {
    report_arrival -digits 4 $pin_name
  }
  set text [sta::redirect_string_end]
  set latest ""
  foreach {all value} [regexp -all -inline {\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$latest == "" || $value > $latest} {
      set latest $value
    }
  }
  if {$latest == ""} {
    error "macro clocks: no arrival at $pin_name"
  }
  return $latest
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock nets keep to the kit's fanout limit of 8
proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# Output of a clock buffer or inverter, and whether it inverts
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_buf_*" $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[string match "sg13g2_inv_*" $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

# The nets of a gated clock's tree in its own polarity, each with its level, and the clock pins of its
# registers. The tree may be built of inverters, so nets of the other polarity are passed through.
proc clock_subtree {root} {
  set nets [list [list $root 0]]
  set sinks {}
  set queue [list [list $root 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set repeater [repeater_output $inst]
      if {[llength $repeater] > 0} {
        lassign $repeater output inverts
        set next [$output getNet]
        if {$next != "NULL"} {
          set polarity [expr {$inverted ^ $inverts}]
          if {!$polarity} {
            lappend nets [list $next [expr {$level + 1}]]
          }
          lappend queue [list $next [expr {$level + 1}] $polarity]
        }
      } elseif {!$inverted && ([$iterm isClocked] || [string match "sg13g2_*lgcp*" [[$inst getMaster] getName]])} {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# The nearest net above, in the same polarity
proc parent_net {net root} {
  set inverted 0
  while {[$net getName] != $root} {
    set driver [[output_iterm $net] getInst]
    set repeater [repeater_output $driver]
    if {[llength $repeater] == 0} {
      return "NULL"
    }
    set inverted [expr {$inverted ^ [lindex $repeater 1]}]
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      return $net
    }
  }
  return "NULL"
}

# Mean late arrival at the registers of one gated clock's tree
proc flop_mean {root} {
  if {[info exists ::flop_means($root)]} {
    return $::flop_means($root)
  }
  lassign [clock_subtree [[ord::get_db_block] findNet $root]] nets sinks
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [late_arrival [pin_name $sink]]}]
  }
  set ::flop_means($root) [expr {$total / [llength $sinks]}]
  return $::flop_means($root)
}

proc attach_macro_clocks {} {
  array unset ::flop_means
  set ::macro_clock_buffers {}
  set block [ord::get_db_block]
  set advance $::env(MACRO_CLOCK_ADVANCE)
  set buffer_delay 0.25
  set count 0
  set groups [dict create]
  foreach entry $::macro_clock_nets {
    lassign $entry inst_name pin root_name
    dict lappend groups $inst_name [list $pin $root_name]
  }

  dict for {inst_name pins} $groups {
    set inst [$block findInst $inst_name]
    set root [$block findNet [lindex $pins 0 1]]
    lassign [clock_subtree $root] nets sinks
    set flop_mean [flop_mean [$root getName]]
    set target [expr {$flop_mean - $advance - $buffer_delay}]

    # Pin of the macro's clock and the place just outside its keep-out
    set clock_iterm [$inst findITerm A_CLK]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y < $middle_y} {
      set buffer_y [expr {[$box yMin] - 24000}]
    } else {
      set buffer_y [expr {[$box yMax] + 24000}]
    }

    # Level of the tree nearest the target, with room for one more load; drivers over 700 um away
    # pay for the wire
    set best ""
    set best_error 1e9
    foreach item $nets {
      lassign $item net level
      if {[load_count $net] >= 8} {
        continue
      }
      set driver [output_iterm $net]
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $buffer_y)}]
      set far [expr {max(0, $distance - 700000)}]
      set arrival [late_arrival [pin_name $driver]]
      set error [expr {abs($arrival - $target) + $distance * 1.0e-7 + $far * 1.0e-6}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $level $arrival]
      }
    }
    if {$best == ""} {
      error "macro clocks: no net of the tree of [$root getName] has room for $inst_name"
    }
    lassign $best source level arrival

    set buffer_name "macro_clock_buffer_$count"
    set net_name "macro_clock_$count"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
    $buffer setLocation [expr {$pin_x - 5000}] $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach pin_entry $pins {
      [$inst findITerm [lindex $pin_entry 0]] connect $net
    }
    lappend ::macro_clock_buffers [list $inst_name $buffer_name [$root getName]]
    puts [format "macro clocks: %s from level %d of %s (%.3f ns), flops at %.3f ns" \
      $inst_name $level [$root getName] $arrival $flop_mean]
    incr count
  }
  global_connect
}

# Arrival at each macro's clock pin against the mean of its tree's flops
proc report_macro_clocks {} {
  array unset ::flop_means
  set block [ord::get_db_block]
  foreach entry $::macro_clock_nets {
    lassign $entry inst_name pin root_name
    if {$pin != "A_CLK"} {
      continue
    }
    set flop_mean [flop_mean $root_name]
    set arrival [late_arrival "$inst_name/A_CLK"]
    puts [format "macro clock advance: %s %.3f ns (macro %.3f ns, flops %.3f ns)" \
      $inst_name [expr {$flop_mean - $arrival}] $arrival $flop_mean]
  }
}

# Wires from the tree to the macros' buffers differ in length, so each buffer is moved one level up
# or down its tree until its macro is within 0.1 ns of the advance.
proc tune_macro_clocks {rounds} {
  set block [ord::get_db_block]
  set advance $::env(MACRO_CLOCK_ADVANCE)
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    array unset ::flop_means
    set moves 0
    foreach entry $::macro_clock_buffers {
      lassign $entry inst_name buffer_name root_name
      set measured [expr {[flop_mean $root_name] - [late_arrival "$inst_name/A_CLK"]}]
      set input [[$block findInst $buffer_name] findITerm A]
      set source [$input getNet]
      if {$measured < $advance - 0.1 && [$source getName] != $root_name} {
        set next [parent_net $source $root_name]
      } elseif {$measured > $advance + 0.1} {
        set next [nearest_child $source [$block findInst $inst_name]]
      } else {
        continue
      }
      if {$next == "NULL" || $next == "" || [load_count $next] >= 8} {
        continue
      }
      $input disconnect
      $input connect $next
      incr moves
    }
    puts "macro clocks: round $round moved $moves buffers"
    if {$moves == 0} {
      break
    }
  }
  estimate_parasitics -placement

  # Repair sizes and removes buffers that it did not insert, unless they are held
  foreach entry $::macro_clock_buffers {
    set_dont_touch [lindex $entry 1]
  }
}

# The nearest net below, in the same polarity, by the macro's clock pin
proc nearest_child {net inst} {
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  set level [list [list $net 0]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next_level {}
    foreach item $level {
      lassign $item current inverted
      foreach iterm [$current getITerms] {
        set child [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match "macro_clock_buffer_*" [$child getName]]} {
          continue
        }
        set repeater [repeater_output $child]
        if {[llength $repeater] == 0} {
          continue
        }
        lassign $repeater output inverts
        set polarity [expr {$inverted ^ $inverts}]
        lappend next_level [list [$output getNet] $polarity]
        if {$polarity} {
          continue
        }
        lassign [$output getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [$output getNet]
        }
      }
    }
    if {$best != ""} {
      break
    }
    set level $next_level
  }
  return $best
}

# A macro's buffer may hang on a net whose tree buffer is small and loaded, which costs up to 0.5 ns of
# its advance in a slow edge. Such drivers are raised to the eight-times size of their kind.
proc strengthen_macro_sources {} {
  set block [ord::get_db_block]
  set swaps 0
  foreach entry $::macro_clock_buffers {
    set buffer [$block findInst [lindex $entry 1]]
    set driver [[output_iterm [[$buffer findITerm A] getNet]] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_([124])$} $master -> kind size]} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      incr swaps
      puts "macro clocks: [$driver getName] raised from $master to sg13g2_${kind}_8"
    }
  }
  puts "macro clocks: $swaps source drivers raised"
}
