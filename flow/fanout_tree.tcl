set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set fanout 8

# ROOTS
# The synchronized resets and scan_en reach every flop. Synthesis and repair string them into long
# chains of buffers, so each is stripped back to its root and rebuilt as a tree by location.
set roots {}
lappend roots [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![regexp {_reset_sync\.stage\\?\[1\\?\]} [$inst getName]]} continue
    if {[$inst findITerm Q] eq "NULL"} continue
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
        }
    }
    lappend roots $net
}

# STRIP
# Returns the sinks below the net as {iterm x y inverted}, and removes the buffers and inverters between.
proc strip {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
            set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
            if {$output ne "NULL"} {
                lappend sinks {*}[strip $output $flip]
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
            continue
        }
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y $inverted]
    }
    return $sinks
}

# BUILD
proc split_sinks {sinks parts} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set groups {}
    set share [expr {double([llength $sorted]) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {int(round($part * $share))}]
        set last [expr {int(round(($part + 1) * $share)) - 1}]
        if {$last >= $first} {
            lappend groups [lrange $sorted $first $last]
        }
    }
    return $groups
}

# Returns the pins that the level above must drive, with their places.
proc build {block master fanout sinks name} {
    if {[llength $sinks] <= $fanout} {
        return $sinks
    }
    set parts [expr {min($fanout, int(ceil([llength $sinks] / double($fanout))))}]
    set inputs {}
    set index 0
    foreach group [split_sinks $sinks $parts] {
        set below [build $block $master $fanout $group "${name}_$index"]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $below { lindex $sink 1 }]] / double([llength $below]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $below { lindex $sink 2 }]] / double([llength $below]))}]
        set buffer [odb::dbInst_create $block $master "${name}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_${index}_net"]
        [$buffer findITerm X] connect $net
        foreach sink $below {
            [lindex $sink 0] connect $net
        }
        lappend inputs [list [$buffer findITerm A] $x $y 0]
        incr index
    }
    return $inputs
}

proc plant {block master fanout net sinks name} {
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach top [build $block $master $fanout $sinks $name] {
        [lindex $top 0] connect $net
    }
}

foreach root $roots {
    set name "tree_[$root getId]"
    set sinks [strip $root 0]
    set upright [lsearch -all -inline -index 3 $sinks 0]
    set inverted [lsearch -all -inline -index 3 $sinks 1]
    plant $block $buffer_master $fanout $root $upright $name
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block $inverter_master "${name}_inverter"]
        lassign [[lindex [lindex $inverted 0] 0] getInst] first
        lassign [$first getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $root
        set complement [odb::dbNet_create $block "${name}_inverted"]
        [$inverter findITerm Y] connect $complement
        plant $block $buffer_master $fanout $complement $inverted "${name}_inverted"
    }
    puts "fanout tree: [$root getName] drives [llength $upright] sinks and [llength $inverted] through an inverter"
}
