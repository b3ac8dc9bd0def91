# Standard-cell and macro power of one layout at several bench loads, from each load's net activity.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "power: $name is not set"
    exit 1
  }
  return $::env($name)
}

set lefs [required MEASURE_LEFS]
set libraries [required MEASURE_LIBS]
set def_file [required MEASURE_DEF]
set sdc_files [required MEASURE_SDC]
set parasitics [required MEASURE_PARASITICS]
set loads [required MEASURE_LOADS]
set scope [required MEASURE_SCOPE]
set out_dir [required MEASURE_OUT]

# LAYOUT AND LIBRARIES
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $def_file
foreach sdc $sdc_files {
  read_sdc $sdc
}

# PARASITICS
source [file join [file dirname [info script]] parasitics.tcl]
if {[catch {load_parasitics $parasitics typical [required MEASURE_RCX_RULES] [required MEASURE_SET_RC] \
      $out_dir/typical.spef} message]} {
  puts stderr "power: $message"
  exit 1
}
if {[required MEASURE_CLOCKS] eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# NET NAMES
# The simulator writes the activity of nets, and the timer takes it on pins, so each
# net passes its figures to every pin on it. Names are compared without escapes.
set net_by_name [dict create]
foreach net [get_nets *] {
  dict set net_by_name [string map {\\ {}} [get_full_name $net]] $net
}
set leaf_pins 0
foreach instance [get_cells *] {
  incr leaf_pins [llength [get_pins -of_objects $instance]]
}
puts "power: [dict size $net_by_name] nets, $leaf_pins instance pins"

proc annotate {saif_file scope net_by_name} {
  set stream [open $saif_file r]
  set duration 0
  set scale 0
  set depth 0
  set in_nets 0
  set names 0
  set missing {}
  set pins 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION ([0-9.]+)\)$} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE ([0-9]+) ?([a-z]+)\)$} $line -> multiplier unit]} {
      set seconds [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
      set scale [expr {$multiplier * $seconds}]
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
      incr depth
      continue
    }
    if {$line eq "(NET"} {
      set in_nets 1
      continue
    }
    if {$line eq ")"} {
      if {$in_nets} {
        set in_nets 0
      } else {
        incr depth -1
      }
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)( \(IG [0-9]+\))?\)$} \
            $line -> name t0 t1 tx tc]} {
      puts stderr "power: line not understood in $saif_file: $line"
      exit 1
    }
    if {$depth != 2} {
      continue
    }
    if {$duration <= 0 || $scale <= 0} {
      puts stderr "power: $saif_file gives no duration or time scale before its nets"
      exit 1
    }
    incr names
    set plain [string map {\\ {}} $name]
    if {![dict exists $net_by_name $plain]} {
      lappend missing $plain
      continue
    }
    set density [expr {double($tc) / ($duration * $scale)}]
    set duty [expr {double($t1) / $duration}]
    set net [dict get $net_by_name $plain]
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
      incr pins
    }
  }
  close $stream
  return [list $names $missing $pins $duration $scale]
}

# LOADS
foreach load $loads {
  lassign [split $load =] name saif_file
  read_saif -scope $scope $saif_file
  lassign [annotate $saif_file $scope $net_by_name] names missing pins duration scale
  set share [expr {$leaf_pins > 0 ? 100.0 * $pins / $leaf_pins : 0.0}]
  set summary [open $out_dir/$name.activity w]
  puts $summary "saif $saif_file"
  puts $summary "window_ns [format %.1f [expr {$duration * $scale * 1e9}]]"
  puts $summary "nets_in_saif $names"
  puts $summary "nets_not_in_layout [llength $missing]"
  puts $summary "pins_annotated $pins"
  puts $summary "pins_total $leaf_pins"
  puts $summary "pins_annotated_pct [format %.2f $share]"
  foreach name_missing [lrange $missing 0 19] {
    puts $summary "missing $name_missing"
  }
  close $summary
  puts "power: $name annotated $pins of $leaf_pins instance pins ([format %.1f $share]%) from $names nets"
  report_power -digits 6 -format json > $out_dir/$name.power.json
  report_power -instances [get_cells *] -digits 9 -format json > $out_dir/$name.instances.json
}
