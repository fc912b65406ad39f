set clock_tree_built 1
set stage_input eco
source flow/common/open_stage.tcl
source flow/common/clock_sinks.tcl
source flow/common/timing_summary.tcl
source flow/top/slice_clock.tcl
source flow/top/slice_keepouts.tcl
set dbu [$block getDbUnitsPerMicron]

# Every free site is filled, so that the wells run unbroken from tap to tap.
# Decap cells are left out, because their metal can come too close to the
# routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# design rules on the filled layout
set drc_report $::env(STAGE_DIR)/final_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count 0
set input [open $drc_report r]
foreach line [split [read $input] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr drc_count }
}
close $input

# Top wires over a slice must keep to M7, to M6 inside its bands, or to the
# slice's margin. Every routed shape of a signal net is held to the same
# keep-outs that the router had, and the nets through the bands are counted.
set keepouts [keep_off_slices]
set intruders 0
set band_nets {}
set master [[ord::get_db] findMaster dcmp_slice]
set slice_boxes [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    $inst getBBox
}]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        foreach keepout $keepouts {
            set box [$keepout getBBox]
            if {[$box getTechLayer] ne $layer} continue
            if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
            incr intruders
            if {$intruders <= 20} {
                puts "final: [$net getName] on [$layer getName] over a slice at ([$shape xMin] [$shape yMin])"
            }
        }
        if {[$layer getName] eq "M6"} {
            foreach box $slice_boxes {
                if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                    dict set band_nets [$net getName] 1
                }
            }
        }
    }
}
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# The database and DEF are written before extraction, which drops the
# router's patches.
set stage_output final
source flow/common/save_stage.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(STAGE_DIR)/final.v

# figures of the routed top
extract_for_timing final
read_sdc $::env(SDC_FILE)
set lines [report_corner_slacks final]
set skew [hierarchy_skew final]
lappend lines [format "final skew through the hierarchy %.1f ps" $skew]
lappend lines "final slew violations [sta::max_slew_violation_count]"
lappend lines "final capacitance violations [sta::max_capacitance_violation_count]"
lappend lines "final fanout violations [sta::max_fanout_violation_count]"
lappend lines "final router violations $drc_count"
lappend lines "final wires over the slices outside the bands $intruders"
lappend lines "final nets through the bands [dict size $band_nets]"

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [regexp {^(FILLER|TAPCELL)} [$cell getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
}
set die [$block getDieArea]
lappend lines [format "final cells %d, cell area %.1f um2, die %.3f x %.3f um" $cells $cell_area \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set output [open $::env(STAGE_DIR)/final_report.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

if {$skew > $::env(MAX_SKEW)} {
    error [format "final: skew through the hierarchy %.1f ps, above %s ps" $skew $::env(MAX_SKEW)]
}
if {$intruders} {
    error "final: $intruders wire pieces over the slices outside the bands"
}
