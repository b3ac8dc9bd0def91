# Clock latency at every register and macro clock pin of one layout at one corner, with propagated clocks.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock figures: $name is not set"
    exit 1
  }
  return $::env($name)
}

set lefs [required MEASURE_LEFS]
set libraries [required MEASURE_LIBS]
set def_file [required MEASURE_DEF]
set sdc_files [required MEASURE_SDC]
set parasitics [required MEASURE_PARASITICS]
set corner [required MEASURE_CORNER]
set macro_cells [required MEASURE_MACROS]
set out_file [required MEASURE_OUT]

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
if {[catch {load_parasitics $parasitics $corner [required MEASURE_RCX_RULES] [required MEASURE_SET_RC] \
      [file rootname $out_file].spef} message]} {
  puts stderr "clock figures: $message"
  exit 1
}

# Latencies are nominal: the constraints' derates are taken off, and only the tree's delays remain.
unset_timing_derate
set_propagated_clock [all_clocks]

# CLOCK SOURCES
# Walking back from a clock pin through buffers and inverters ends at a clock gate, a mux or a port.
# The instance where it ends names the pin's group. The buffers passed give the tree depth, and an odd
# count of inverters means that the pin's rising edge comes from the clock's falling one.
proc clock_source {pin} {
  set depth 0
  set inversions 0
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne "" && $net ne "NULL"} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      if {$ports ne ""} {
        return [list "port:[get_full_name [lindex $ports 0]]" $depth $inversions]
      }
      return [list "undriven" $depth $inversions]
    }
    set instance [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $instance]
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return [list [get_full_name $instance] $depth $inversions]
    }
    incr depth
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set net [get_nets -quiet -of_objects $input]
  }
  return [list "undriven" $depth $inversions]
}

proc latency {pin clock inversions} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  set edge [lindex [$clock waveform] [expr {$inversions % 2}]]
  return [format %.4f [expr {$arrival - [sta::time_sta_ui $edge]}]]
}

# PINS
set out [open $out_file w]
puts $out "corner\t$corner"
puts $out "def\t$def_file"
puts $out "parasitics\t$parasitics"
set macro_pins {}
foreach instance [get_cells *] {
  if {[lsearch -exact $macro_cells [get_property $instance ref_name]] >= 0} {
    set pin [get_pins -quiet -of_objects $instance -filter "name == A_CLK"]
    if {$pin ne ""} {
      lappend macro_pins $pin
    }
  }
}
set macro_names [dict create]
foreach pin $macro_pins {
  dict set macro_names [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_names $name]} {
      continue
    }
    # A register behind the clock mux is listed for both clocks, but case analysis lets only one reach it.
    set reaching {}
    foreach reached [get_property $pin clocks] {
      lappend reaching [get_name $reached]
    }
    if {[lsearch -exact $reaching $clock_name] < 0} {
      continue
    }
    lassign [clock_source $pin] source depth inversions
    puts $out "flop\t$clock_name\t$name\t[latency $pin $clock $inversions]\t$source\t$depth"
  }
}
foreach pin $macro_pins {
  set clocks [get_property $pin clocks]
  lassign [clock_source $pin] source depth inversions
  if {$clocks eq ""} {
    puts $out "macro\tnone\t[get_full_name $pin]\t\t$source\t$depth"
  } else {
    set clock [lindex $clocks 0]
    puts $out "macro\t[get_name $clock]\t[get_full_name $pin]\t[latency $pin $clock $inversions]\t$source\t$depth"
  }
}
close $out
