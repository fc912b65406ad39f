set clock_tree_built 1
set stage_input cts
source flow/common/open_stage.tcl
source flow/common/timing_summary.tcl
source flow/top/port_hold.tcl
source flow/top/slice_keepouts.tcl
set_wire_rc -clock -layer M5

# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set keepouts [keep_off_slices]

# global route
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# repair on the global routes, both corners
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
hold_outputs_for_flat_timing
report_corner_slacks global_route
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corner_slacks global_route_repaired
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# Markers inside the slices' outlines get another router call and then up
# to two rounds of small keep-outs round them (flow/top/slice_keepouts.tcl).
set left [clear_slice_edge_markers $::env(STAGE_DIR)/route_drc.rpt route]
puts "route: $left router markers inside the slices' outlines at the end"

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

set stage_output route
source flow/common/save_stage.tcl
