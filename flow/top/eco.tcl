set clock_tree_built 1
set stage_input route
source flow/common/open_stage.tcl
source flow/common/timing_summary.tcl
source flow/top/port_hold.tcl
source flow/top/slice_keepouts.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set keepouts [keep_off_slices]

# Timing of the routed top on extracted wires. The constraints are read
# again after extraction, so that port delays count from the mean clock
# arrival of the routed tree. ECO_PARASITICS may name the parasitics folder
# of a sign-off run on this same database, whose SS and FF files then stand
# for the first extraction.
proc extracted_timing {label} {
    if {$label eq "eco_start" && [info exists ::env(ECO_PARASITICS)]} {
        read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
        read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
    } else {
        extract_for_timing $label
    }
    read_sdc $::env(SDC_FILE)
    hold_outputs_for_flat_timing
    report_corner_slacks $label
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    # Hold below the flow's margin counts as a miss too: detailed routing
    # can take back what the repair before it gave, and sign-off's
    # extraction differs from this one by a few picoseconds.
    set misses 0
    foreach scene [sta::scenes] {
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        if {[sta::worst_slack_scene $scene max] < 0 || $hold < $::env(HOLD_MARGIN)} {
            incr misses
        }
    }
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    return $misses
}

# One round of repair where the routed top misses setup, the hold margin or a limit.
# The edits are placed, and only the nets that they touched are routed again.
if {[extracted_timing eco_start]} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/eco_drc.rpt -verbose 1
    set left [clear_slice_edge_markers $::env(STAGE_DIR)/eco_drc.rpt eco]
    puts "eco: $left router markers inside the slices' outlines at the end"
    extracted_timing eco_end
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

set stage_output eco
source flow/common/save_stage.tcl
