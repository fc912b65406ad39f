set clock_tree_built 1
set stage_input cts
source flow/common/open_stage.tcl
source flow/common/timing_summary.tcl
set_wire_rc -clock -layer M5

# Signals stay on M2 to M6 and the clock on M4 to M6. The reserved bands
# are M6 obstructions from the floorplan, so no wire enters them.
set_routing_layers -signal M2-M6 -clock M4-M6

# With any cut in the vertical layers' capacity, global routing overflowed
# by a track on a few dozen M3 edges beside the history banks, where the
# copy engine sits, while the die used under a third of its tracks. So only
# M2, crowded by the cell pins, is derated.
set_global_routing_layer_adjustment M2 0.1

# global route
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# repair on the global routes, both corners
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_corner_slacks global_route
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corner_slacks global_route_repaired

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

set stage_output route
source flow/common/save_stage.tcl
