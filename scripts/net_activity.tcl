# The simulator writes the activity of nets, and the timer takes it on pins, so each net passes its
# figures to every pin on it. Names are compared without escapes.

proc net_names {} {
  set net_by_name [dict create]
  foreach net [get_nets *] {
    dict set net_by_name [string map {\\ {}} [get_full_name $net]] $net
  }
  return $net_by_name
}

proc leaf_pin_count {} {
  set leaf_pins 0
  foreach instance [get_cells *] {
    incr leaf_pins [llength [get_pins -of_objects $instance]]
  }
  return $leaf_pins
}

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
      puts stderr "activity: line not understood in $saif_file: $line"
      exit 1
    }
    if {$depth != 2} {
      continue
    }
    if {$duration <= 0 || $scale <= 0} {
      puts stderr "activity: $saif_file gives no duration or time scale before its nets"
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
