# ECO ON THE ROUTED DESIGN
# The design as routed is kept, and the hold and setup misses of the extracted wires are mended on it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_TCL)

# HOLD AT EACH CORNER
# The repair loop times both corners on one extraction at the slow corner's capacitance, so hold is
# checked again on each corner's own wires, mended where it falls short, and the changed nets routed.
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RCX_RULES) -lef_res
    write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
detailed_route

# DIODES AT LISTED MACRO PINS
# A configuration may list macro pins whose nets take a diode that the antenna repair does not place. Each
# diode starts at its pin and goes to the nearest free site while every other cell is held, so that no
# routed cell moves. The router joins it where it likes, so it protects only the layers from that one up.
if {[info exists ::env(ECO_ANTENNA_PINS)] && $::env(ECO_ANTENNA_PINS) ne ""} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes {}
    set list_file [open $::env(ECO_ANTENNA_PINS)]
    foreach line [split [read $list_file] "\n"] {
        set pin_name [string trim $line]
        if {$pin_name eq "" || [string index $pin_name 0] eq "#"} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "antenna diode list: no pin $pin_name"
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master eco_antenna_[llength $diodes]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
        puts "antenna diode [$diode getName] on [[$iterm getNet] getName] for $pin_name"
    }
    close $list_file
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Sign-off's antenna check reads some nets into macro pins over the limit that the router's own check
# passes, so the router keeps a fifth below the limit and routes the repaired nets again.
repair_antennas -ratio_margin 20
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

extract_parasitics -ext_model_file $::env(SLOW_RCX_RULES) -lef_res -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
