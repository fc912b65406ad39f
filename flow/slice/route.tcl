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

# The pins lie on M4 at the east edge, 0.24 um long. The top's router ends
# its wire at a pin, and the end-of-line keep-out of that wire reaches back
# into the slice beside the pin. The abstract merges the slice's own wires
# there into obstructions, which then lay inside that keep-out (router
# markers at the top at the end pins of a group). So the slice's own wires
# keep 0.3 um off the edge beside its pins: M4 blockages fill the gaps
# between the pins and 0.5 um beyond each group's end pins. The views stage
# takes them out before it writes the abstract.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set edge [[$block getDieArea] xMax]
set strip [expr {round(0.3 * $dbu)}]
set beyond [expr {round(0.5 * $dbu)}]
set clear [expr {round(0.024 * $dbu)}]
set pin_spans {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m4 && [$box xMax] == $edge} {
                lappend pin_spans [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set pin_spans [lsort -integer -index 0 $pin_spans]
set keepouts 0
set previous ""
foreach span $pin_spans {
    lassign $span low high
    if {$previous eq "" || $low - [lindex $previous 1] > $beyond} {
        if {$previous ne ""} {
            odb::dbObstruction_create $block $m4 [expr {$edge - $strip}] [expr {[lindex $previous 1] + $clear}] $edge [expr {[lindex $previous 1] + $beyond}]
            incr keepouts
        }
        odb::dbObstruction_create $block $m4 [expr {$edge - $strip}] [expr {$low - $beyond}] $edge [expr {$low - $clear}]
        incr keepouts
    } elseif {$low - [lindex $previous 1] > 2 * $clear} {
        odb::dbObstruction_create $block $m4 [expr {$edge - $strip}] [expr {[lindex $previous 1] + $clear}] $edge [expr {$low - $clear}]
        incr keepouts
    }
    set previous $span
}
if {$previous eq ""} {
    error "route: no pin on M4 at the east edge"
}
odb::dbObstruction_create $block $m4 [expr {$edge - $strip}] [expr {[lindex $previous 1] + $clear}] $edge [expr {[lindex $previous 1] + $beyond}]
incr keepouts
puts "route: [llength $pin_spans] pins on M4 at the east edge, $keepouts M4 blockages beside them"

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
