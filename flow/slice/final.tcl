set clock_tree_built 1
set stage_input eco
source flow/common/open_stage.tcl
source flow/common/clock_sinks.tcl
source flow/common/timing_summary.tcl
set dbu [$block getDbUnitsPerMicron]

# Every free site is filled, so that the wells run unbroken from tap to tap.
# Each Vt flavour has its own implant, so fillers of all three are offered.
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

# The database and DEF are written before extraction, which drops the
# router's patches.
set stage_output final
source flow/common/save_stage.tcl
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(STAGE_DIR)/final.v

# figures of the routed slice
extract_for_timing final
read_sdc $::env(SDC_FILE)
set lines [report_corner_slacks final]
set skew [report_sink_skew clk]
lappend lines [format "final skew over all sinks %.1f ps" $skew]
lappend lines "final slew violations [sta::max_slew_violation_count]"
lappend lines "final capacitance violations [sta::max_capacitance_violation_count]"
lappend lines "final fanout violations [sta::max_fanout_violation_count]"
lappend lines "final router violations $drc_count"

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
lappend lines [format "final cells %d, cell area %.1f um2" $cells $cell_area]
set output [open $::env(STAGE_DIR)/final_report.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

if {$skew > $::env(MAX_SKEW)} {
    error [format "final: skew %.1f ps over all sinks, above %s ps" $skew $::env(MAX_SKEW)]
}
