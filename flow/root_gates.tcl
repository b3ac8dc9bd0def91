# ROOT GATES
# The root clock gates hang off the end of the trunk at the centre of the spine, which is the centre
# of the core. Their enable flops stay where placement put them, beside the port registers.

proc place_root_gates {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "u_clock_control.*_gate*.u_cell" [$inst getName]]} {
      lappend gates $inst
    }
  }

  # Two columns of gates, 8 um apart, legalized with the tree's buffers
  set index 0
  foreach inst [lsort -command compare_names $gates] {
    set x [expr {$centre_x + ($index % 2) * 8000}]
    set y [expr {$centre_y + ($index / 2 - [llength $gates] / 4) * 3780}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "root gates: [llength $gates] placed at the trunk end ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}])"
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
