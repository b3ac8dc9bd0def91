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
source [file join [file dirname [info script]] net_activity.tcl]
set net_by_name [net_names]
set leaf_pins [leaf_pin_count]
puts "power: [dict size $net_by_name] nets, $leaf_pins instance pins"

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
