set stage_input stitch
source flow/common/open_stage.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the tree will run, not at the platform's average.
set_wire_rc -clock -layer M5

# Timing-driven placement and setup repair take port buffers out again
# (axi_rd_rvalid lost its own in both), so every signal port that lost its
# buffer gets a new one, and the nets between the ports and their buffers
# are left alone from here on.
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}} continue
    set buffered 1
    set constant 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            set constant 1
        } elseif {![string match BUF* [$master getName]]} {
            set buffered 0
        }
    }
    if {$constant || [llength [$net getITerms]] == 0} continue
    if {!$buffered} {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr restored
    }
    [$bterm getNet] setDoNotTouch 1
}
puts "place: $restored ports got their buffer back"

estimate_parasitics -placement
repair_design
detailed_placement

# Setup is repaired here already, because the axi inputs fan out to whole beats of registers and only a tree
# built for them meets the input budget.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set report $::env(STAGE_DIR)/place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
check_setup -verbose > $report.check_setup.txt
report_worst_slack -max > $report.summary.txt
report_tns >> $report.summary.txt
report_worst_slack -min >> $report.summary.txt

# utilization of the rows, which lie in the spine, the channel between the slice rows and the edge margins
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set summary [open $report.summary.txt a]
puts $summary [format "cells %.0f um2 in %.0f um2 of rows, %.1f%%" [expr {$cell_area / $micron2}] [expr {$row_area / $micron2}] \
    [expr {100.0 * $cell_area / $row_area}]]
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set stage_output place
source flow/common/save_stage.tcl
