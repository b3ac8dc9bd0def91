set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

# TAP POINTS
# The chip feeds each rail through five taps on our TopMetal1: the four quarter points and the centre.
set points [list \
    [list 0.25 0.25] [list 0.75 0.25] [list 0.5 0.5] [list 0.25 0.75] [list 0.75 0.75]]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top_layer} continue
            if {[$box getDY] > [$box getDX]} { lappend straps $box }
        }
    }
    if {![llength $straps]} {
        error "supply taps: $net_name has no TopMetal1 strap"
    }

    # The grid puts pins on every strap end at the die edge; the taps replace them as the block's supply pins.
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    foreach point $points {
        lassign $point share_x share_y
        set target_x [expr {[$die xMin] + round($share_x * $die_width)}]
        set target_y [expr {[$die yMin] + round($share_y * $die_height)}]
        set nearest ""
        foreach box $straps {
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $box
                set best $distance
            }
        }
        set half [expr {[$nearest getDX] / 2}]
        set centre_x [expr {([$nearest xMin] + [$nearest xMax]) / 2}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer [expr {$centre_x - $half}] [expr {$target_y - $half}] \
            [expr {$centre_x + $half}] [expr {$target_y + $half}]
        $bpin setPlacementStatus FIRM
        puts "supply tap $net_name at [expr {double($centre_x) / $dbu}] [expr {double($target_y) / $dbu}] um"
    }
}
