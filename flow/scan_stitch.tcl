set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set scan_masters {}
foreach pair $::env(SCAN_TWINS) {
    lappend scan_masters [lindex [split $pair :] 1]
}

# CHAIN MEMBERS
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} {
    error "scan stitch: only $count scan flops for $chains chains"
}

# ORDER BY LOCATION
# The die is cut into as many columns as chains, each with an equal share of flops. A chain runs down
# the west half of its column and back up the east half, so that it starts and ends near the north edge.
proc serpentine {members downward} {
    set band 20000
    set ordered {}
    set rows {}
    foreach member $members {
        dict lappend rows [expr {[lindex $member 2] / $band}] $member
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# PORT BUFFERS
proc port_buffer {block port} {
    set bterm [$block findBTerm $port]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[$bterm getId]"]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set flops [lsort -integer -index 1 $flops]
set share [expr {double($count) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {int(round($chain * $share))}]
    set last [expr {int(round(($chain + 1) * $share)) - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set west [lrange $column 0 [expr {$half - 1}]]
    set east [lrange $column $half end]
    set order [concat [serpentine $west 1] [serpentine $east 0]]

    # CHAIN HEAD
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffered 0
    foreach iterm [$head getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set head [[[$iterm getInst] findITerm X] getNet]
            set buffered 1
        }
    }
    if {!$buffered} {
        set buffer [port_buffer $block "scan_in\[$chain\]"]
        [$buffer findITerm A] connect $head
        set head [odb::dbNet_create $block "scan_head_$chain"]
        [$buffer findITerm X] connect $head
    }

    # LINKS
    set previous $head
    foreach member $order {
        set inst [lindex $member 0]
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_[llength $order]_[$inst getId]"]
            $output connect $previous
        }
    }

    # CHAIN TAIL
    # The RTL ties scan_out low; the tie gives way to the last flop through a port buffer.
    set tail [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$tail getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $previous
        foreach iterm [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
        }
    } else {
        if {$driver ne ""} {
            if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || [llength [$tail getITerms]] > 1} {
                error "scan stitch: scan_out\[$chain\] is driven by logic, not by a tie"
            }
            odb::dbInst_destroy [$driver getInst]
        }
        set buffer [port_buffer $block "scan_out\[$chain\]"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $tail
    }
    puts "scan stitch: chain $chain has [llength $order] flops"
}
