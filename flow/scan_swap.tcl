set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins {}
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    dict set twins $plain [$db findMaster $scan]
}

# CLOCK ROOTS
# A flop joins a chain only if its clock comes from the clk port in scan mode, through buffers,
# clock gates and the test side of the clock mux; the TAP on jtag_tck stays off the chains.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set input CLK }
            sg13g2_mux2_* { set input A1 }
            sg13g2_buf_* - sg13g2_inv_* { set input A }
            default { return "" }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# SCAN FLOPS
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern [split $::env(SCAN_EXCLUDE)] {
        if {[regexp $pattern $name]} { set excluded 1 }
    }
    if {$excluded || [clock_root [$inst findITerm CLK]] ne "clk"} {
        incr kept
        continue
    }

    # The twin is created beside the flop and takes over its connections and name.
    set twin [odb::dbInst_create $block [dict get $twins $master_name] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan swap: $swapped flops on chains, $kept left plain"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers. They open for shifting alone, so that in
# capture their registers hold as the RTL's do.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    set tied 1
    if {$net ne "NULL"} {
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && ![string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]]} {
                set tied 0
            }
        }
        if {[llength [$net getBTerms]]} { set tied 0 }
    }
    if {!$tied} continue
    $enable disconnect
    $enable connect $scan_enable
    incr gates
}
puts "scan swap: $gates inferred clock gates take scan_en"

# UNUSED TIES
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
