# KIT RESISTANCES
# The final report solves each rail from its supply pins, which are the five TopMetal1 taps, at the
# session's first corner and with the layer values of that corner. setRC.tcl fits those values to signal
# wires (Metal1 ten times the kit's sheet resistance, every via a tenth of the kit's cut resistance), so
# each corner is given the technology LEF's sheet and cut resistances, as sign-off and the drop
# measurement take them. The database's own values stay as they are.
set tech_lef [open $::env(TECH_LEF)]
set layer_name ""
set kit_ohms [dict create]
while {[gets $tech_lef line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER (\S+)$} $line -> name]} {
    set layer_name $name
  } elseif {$line eq "END $layer_name"} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square ohms]} {
    dict set kit_ohms $layer_name $ohms
  }
}
close $tech_lef

set tech [ord::get_db_tech]
set microns [expr {double([$tech getDbUnitsPerMicron])}]
set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : [list ""]}]
foreach corner $corners {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  dict for {name ohms} $kit_ohms {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      set_layer_rc {*}$corner_option -layer $name \
        -resistance [expr {$ohms / ([$layer getWidth] / $microns) / 1000.0}] ;# kohm per um of minimum width
    } elseif {[$layer getType] eq "CUT"} {
      set_layer_rc {*}$corner_option -via $name -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# FULL-LOAD POWERS
# Every instance draws its power in the full load's window at the typical corner, from the power
# measurement's instance report, in place of its power at the session's corner under default activity.
# The report comes from a simulation of this stage's netlist, so a clean build has none yet. Without it, or
# with a report of another netlist, the drop is left out of this report.
set power_report [expr {[env_var_exists_and_non_empty FINAL_POWER_REPORT] ? $::env(FINAL_POWER_REPORT) : ""}]
set skip_reason ""
if {$power_report eq ""} {
  set skip_reason "FINAL_POWER_REPORT names no full-load instance report"
} elseif {![file exists $power_report]} {
  set skip_reason "$power_report is missing (make power-loads writes it)"
} else {
  set powers [dict create]
  set stream [open $power_report]
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*"name": "(.*)",$} $line -> name]} {
      continue
    }
    if {[regexp {^\s*"total": (\S+)$} $line -> watts] && $name ne ""} {
      dict set powers [string map {\\ {}} $name] $watts
      set name ""
    }
  }
  close $stream

  set unmatched 0
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
      lappend instances [$inst getName] [dict get $powers $name]
    } else {
      incr unmatched
    }
  }
  set listed [dict size $powers]
  if {$listed == 0 || $unmatched > 0 || [llength $instances] / 2 != $listed} {
    set skip_reason "$power_report lists $listed instances and matches [expr {[llength $instances] / 2}] of the layout's, $unmatched without a power"
  }
}

if {$skip_reason ne ""} {
  puts "static drop: not analysed, $skip_reason"
  unset -nocomplain ::env(PWR_NETS_VOLTAGES) ::env(GND_NETS_VOLTAGES)
} else {
  set total 0.0
  foreach {name watts} $instances {
    foreach corner $corners {
      set_pdnsim_inst_power -inst $name -power $watts {*}[expr {$corner eq "" ? {} : [list -corner $corner]}]
    }
    set total [expr {$total + $watts}]
  }
  puts [format "static drop: %d instances at %.2f mW from %s, kit sheet and cut resistances, supply pins as sources" \
    [expr {[llength $instances] / 2}] [expr {$total * 1e3}] $power_report]
}
