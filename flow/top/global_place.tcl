set stage_input scan
source flow/common/open_stage.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the tree will run, not at the platform's average.
set_wire_rc -clock -layer M5

# a buffer at every switching port
buffer_ports

global_placement -timing_driven -virtual_cts -density 0.6

set stage_output global_place
source flow/common/save_stage.tcl
