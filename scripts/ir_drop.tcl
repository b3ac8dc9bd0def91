proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ir drop: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts stderr "ir drop: FAIL, $message"
  exit 1
}

set lefs [required MEASURE_LEFS]
set libraries [required MEASURE_LIBS]
set def_file [required MEASURE_DEF]
set sdc_files [required MEASURE_SDC]
set parasitics [required MEASURE_PARASITICS]
if {$parasitics eq "placement"} {
  fail "the drop needs routed parasitics, not placement estimates"
}
set activity_file [required MEASURE_ACTIVITY]
set scope [required MEASURE_SCOPE]
set supply [required MEASURE_SUPPLY]
set tap_layer_name [required MEASURE_TAP_LAYER]
set taps_per_rail [required MEASURE_TAPS]
set out_dir [required MEASURE_OUT]

# LAYOUT AND LIBRARIES
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def_file

# TAPS
# Each rail's supply pin shapes on the tap layer are its feed points. A shape that lies on no strap of
# its own rail fails here, because the solver would quietly move it to the nearest grid node.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tap_layer [[ord::get_db_tech] findLayer $tap_layer_name]
if {$tap_layer eq "NULL"} {
  fail "the technology has no layer $tap_layer_name"
}
set tap_list [open $out_dir/taps.txt w]
foreach rail {VDD VSS} voltage [list $supply 0.0] {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "the layout has no net $rail"
  }
  set bterm [$block findBTerm $rail]
  set taps {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $tap_layer} {
          lappend taps $box
        }
      }
    }
  }
  if {[llength $taps] != $taps_per_rail} {
    fail "$rail has [llength $taps] taps on $tap_layer_name, the grid is fed through $taps_per_rail"
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tap_layer} {
        lappend straps $box
      }
    }
  }
  set sources [open $out_dir/$rail.vsrc w]
  foreach tap $taps {
    set on_strap 0
    foreach strap $straps {
      if {[$tap xMin] >= [$strap xMin] && [$tap xMax] <= [$strap xMax] &&
          [$tap yMin] >= [$strap yMin] && [$tap yMax] <= [$strap yMax]} {
        set on_strap 1
        break
      }
    }
    set x [expr {([$tap xMin] + [$tap xMax]) / 2.0 / $dbu}]
    set y [expr {([$tap yMin] + [$tap yMax]) / 2.0 / $dbu}]
    set size [expr {min([$tap getDX], [$tap getDY]) / $dbu}]
    if {!$on_strap} {
      fail "the $rail tap at [format {%.3f %.3f} $x $y] um lies on no $tap_layer_name strap of $rail"
    }
    puts $sources [format "%.3f, %.3f, %.3f, %s" $x $y $size $voltage]
    puts $tap_list [format "%s %.3f %.3f %.3f" $rail $x $y $size]
  }
  close $sources
  puts "ir drop: $rail fed through [llength $taps] taps on $tap_layer_name"
}
close $tap_list

# TIMING AND PARASITICS
foreach sdc $sdc_files {
  read_sdc $sdc
}
source [file join [file dirname [info script]] parasitics.tcl]
if {[catch {load_parasitics $parasitics typical [required MEASURE_RCX_RULES] [required MEASURE_SET_RC] \
      $out_dir/typical.spef} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# ACTIVITY
source [file join [file dirname [info script]] net_activity.tcl]
set net_by_name [net_names]
set leaf_pins [leaf_pin_count]
read_saif -scope $scope $activity_file
lassign [annotate $activity_file $scope $net_by_name] names missing pins duration scale
set summary [open $out_dir/activity.txt w]
puts $summary "saif $activity_file"
puts $summary "window_ns [format %.1f [expr {$duration * $scale * 1e9}]]"
puts $summary "nets_not_in_layout [llength $missing]"
puts $summary "pins_annotated $pins"
puts $summary "pins_total $leaf_pins"
puts $summary "pins_annotated_pct [format %.2f [expr {$leaf_pins > 0 ? 100.0 * $pins / $leaf_pins : 0.0}]]"
close $summary
report_power -digits 6

# STATIC DROP
# Resistances are the kit's sheet and via values from the technology LEF. The layer RC of setRC.tcl is
# fitted to signal wires and is only read with placement parasitics, which this measurement never uses.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_debug_level PSM resistance 1
foreach rail {VDD VSS} {
  if {[catch {analyze_power_grid -net $rail -vsrc $out_dir/$rail.vsrc -voltage_file $out_dir/$rail.voltage.csv \
        -error_file $out_dir/$rail.errors.rpt} message]} {
    fail "$rail could not be analysed: $message"
  }
}
