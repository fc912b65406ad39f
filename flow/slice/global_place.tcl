set stage_input scan
source flow/common/open_stage.tcl

# signals on M2 to M6, the clock from M4
set_routing_layers -signal M2-M6 -clock M4-M6

# every switching port gets a buffer of its own
buffer_ports -inputs -outputs

# timing-driven placement; cells fill about a third of the free rows, so the
# density target spreads them to keep the channels routable
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

set stage_output global_place
source flow/common/save_stage.tcl
