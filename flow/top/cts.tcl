set stage_input place
source flow/common/open_stage.tcl
source flow/common/clock_sinks.tcl
source flow/common/timing_summary.tcl
source flow/top/port_hold.tcl
source flow/top/slice_clock.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the tree is routed, not with the
# platform's figure for all clock wires, which is far more resistive.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# The slices' clock pins leave the clock net before the tree is built, so
# that the builder clocks the top's own registers alone. The slices get a
# trunk of their own below, because the builder would put them on a macro
# tree that it balances only roughly against the registers.
dict for {index pin} $slices {
    $pin disconnect
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement

dict for {corner range} $insertion {
    puts [format "cts: slice insertion at %s %.1f to %.1f ps" $corner {*}$range]
}

# mean arrival at the top's own registers
proc register_mean {corner} {
    set arrivals [dict get [clock_sink_arrivals clk] $corner]
    set sum 0.0
    set count 0
    dict for {pin arrival} $arrivals {
        if {[regexp {^u_slice\d+/clk$} $pin]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# places from the placed slices: spine centre, channel between the rows, and
# the channels beside the outer slices
set spine_left 0
set spine_right 1e12
set row_top 0
set row_bottom 1e12
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
dict for {index pin} $slices {
    set box [[$pin getInst] getBBox]
    if {[$box xMax] < $die_middle} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
    if {$index < 4} {
        set row_top [expr {max($row_top, [$box yMax])}]
    } else {
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
    }
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
set channel_y [expr {($row_top + $row_bottom) / 2}]
proc channel_x {west east} {
    set west_box [[[dict get $::slices $west] getInst] getBBox]
    set east_box [[[dict get $::slices $east] getInst] getBBox]
    expr {([$west_box xMax] + [$east_box xMin]) / 2}
}

# one clock buffer on a new net, placed at x, y in database units
proc add_clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# The trunk runs up the spine from the clock pin to the channel between the
# rows, where every slice clock pin lies about 100 um to the south or north.
# Branches run along that channel to the inner slices' side of the spine
# and to the outer slices' channels, and a leaf buffer beside each slice
# clock pin drives it.
set port_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set trunk_buffer BUFx12f_ASAP7_75t_R
set leaf_buffer BUFx8_ASAP7_75t_R
set trunk_low [add_clock_buffer clkbuf_slice_trunk_0 $trunk_buffer $port_net $spine_x [expr {$pin_y + 2 * $dbu}]]
set trunk_high [add_clock_buffer clkbuf_slice_trunk_1 $trunk_buffer $trunk_low $spine_x [expr {($pin_y + $channel_y) / 2}]]
set hub [add_clock_buffer clkbuf_slice_hub $trunk_buffer $trunk_high $spine_x $channel_y]
set west_x [channel_x 0 1]
set east_x [channel_x 2 3]
set west_middle [add_clock_buffer clkbuf_slice_west_0 $trunk_buffer $hub [expr {($west_x + $spine_x) / 2}] $channel_y]
set east_middle [add_clock_buffer clkbuf_slice_east_0 $trunk_buffer $hub [expr {($east_x + $spine_x) / 2}] $channel_y]
set branches [dict create \
    west [add_clock_buffer clkbuf_slice_west_1 $trunk_buffer $west_middle $west_x $channel_y] \
    inner_west [add_clock_buffer clkbuf_slice_inner_west $trunk_buffer $hub [expr {$spine_left + 2 * $dbu}] $channel_y] \
    inner_east [add_clock_buffer clkbuf_slice_inner_east $trunk_buffer $hub [expr {$spine_right - 4 * $dbu}] $channel_y] \
    east [add_clock_buffer clkbuf_slice_east_1 $trunk_buffer $east_middle $east_x $channel_y]]
set leaf_places [dict create \
    0 [list west $west_x] 4 [list west $west_x] \
    1 [list inner_west [expr {$spine_left + 2 * $dbu}]] 5 [list inner_west [expr {$spine_left + 2 * $dbu}]] \
    2 [list inner_east [expr {$spine_right - 4 * $dbu}]] 6 [list inner_east [expr {$spine_right - 4 * $dbu}]] \
    3 [list east $east_x] 7 [list east $east_x]]
set leaves {}
dict for {index pin} $slices {
    lassign [dict get $leaf_places $index] branch x
    lassign [$pin getAvgXY] located slice_pin_x slice_pin_y
    $pin connect [add_clock_buffer clkbuf_slice_$index $leaf_buffer [dict get $branches $branch] $x $slice_pin_y]
    dict set leaves $index [[$block findInst clkbuf_slice_$index] findITerm A]
}
estimate_parasitics -placement

# Every slice pin is brought to the latest of them, a delay buffer at a time
# in front of its leaf.
set delay_buffer BUFx2_ASAP7_75t_R
set tolerance 12.0
set added 0
for {set round 0} {$round < 12} {incr round} {
    set arrivals [slice_arrivals slow]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early {}
    dict for {index arrival} $arrivals {
        if {$arrival < $latest - $tolerance} { lappend early $index }
    }
    if {![llength $early]} break
    foreach index $early {
        set leaf_input [dict get $leaves $index]
        lassign [[$leaf_input getInst] getLocation] x y
        set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [list [$leaf_input getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_slice_delay_$added -net_name clknet_slice_delay_$added]
        dict set leaves $index [[$block findInst [get_full_name $delay]] findITerm A]
        incr added
    }
    estimate_parasitics -placement
}
dict for {index arrival} [slice_arrivals slow] {
    puts [format "cts: u_slice%s clock pin at %.1f ps, slow corner" $index $arrival]
}

# The slices' registers then lie one insertion delay behind their pins. The
# top's tree is delayed by whole buffers between the clock pin and its root
# until its registers' mean arrival meets the slices' middle insertion.
proc slice_middle {corner} {
    set arrivals [dict values [slice_arrivals $corner]]
    set pin_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    expr {$pin_mean + ([lindex [dict get $::insertion $corner] 0] + [lindex [dict get $::insertion $corner] 1]) / 2}
}
set register_net $port_net
set root_loads [lmap iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] eq "clkbuf_slice_trunk_0" || ![$iterm isInputSignal]} continue
    $iterm getName
}]
set register_offset [expr {[register_mean slow] - [pin_arrival [lindex $root_loads 0] slow]}]
set root_delays 0
for {set round 0} {$round < 16} {incr round} {
    set registers [expr {[pin_arrival [lindex $root_loads 0] slow] + $register_offset}]
    set slices_middle [slice_middle slow]
    puts [format "cts: registers at %.1f ps, slice registers at %.1f ps, slow corner" $registers $slices_middle]
    if {abs($registers - $slices_middle) < $tolerance} break
    if {$registers < $slices_middle} {
        set loads $root_loads
        set name register_delay
    } else {
        set loads [list [[[$block findInst clkbuf_slice_trunk_0] findITerm A] getName]]
        set name slice_trunk_delay
    }
    insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 1.0}]] \
        -buffer_name clkbuf_${name}_$root_delays -net_name clknet_${name}_$root_delays
    incr root_delays
    estimate_parasitics -placement
}
puts [format "cts: %d delay buffers at the root, registers %.1f ps after the slices' middle" $root_delays [expr {$registers - [slice_middle slow]}]]

# The added cells keep their sizes and places through repair.
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(slice|register)_} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
global_connect
detailed_placement

# Port delays follow the built tree from here on.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
hold_outputs_for_flat_timing
report_sink_skew clk

# repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# timing after the tree
estimate_parasitics -placement
set skew [hierarchy_skew cts]
report_clock_latency -include_internal_latency -digits 1
report_corner_slacks cts
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set stage_output cts
source flow/common/save_stage.tcl

if {$skew > $::env(MAX_SKEW)} {
    error [format "cts: skew through the hierarchy %.1f ps, above %s ps" $skew $::env(MAX_SKEW)]
}
