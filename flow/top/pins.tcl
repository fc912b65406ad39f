set stage_input pdn
source flow/common/open_stage.tcl

# spine and row channel from the placed slices
set center_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set center_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]
set spine_left 0.0
set spine_right 1e9
set channel_bottom 0.0
set channel_top 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_slice"} continue
    set box [$inst getBBox]
    set xmin [ord::dbu_to_microns [$box xMin]]
    set xmax [ord::dbu_to_microns [$box xMax]]
    set ymin [ord::dbu_to_microns [$box yMin]]
    set ymax [ord::dbu_to_microns [$box yMax]]
    if {$xmax < $center_x} {
        set spine_left [expr {max($spine_left, $xmax)}]
    } else {
        set spine_right [expr {min($spine_right, $xmin)}]
    }
    if {$ymax < $center_y} {
        set channel_bottom [expr {max($channel_bottom, $ymax)}]
    } else {
        set channel_top [expr {min($channel_top, $ymin)}]
    }
}

# clock and reset in the middle of the spine's south end
set spine_middle [expr {($spine_left + $spine_right) / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $spine_middle 0.0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$spine_middle + 2.0}] 0.0] -force_to_die_boundary

# axi on the south end of the spine, apb and interrupt on the west edge in the channel between the rows,
# test access and scan on the north end of the spine
set spine [format "%.3f-%.3f" [expr {$spine_left + 1.0}] [expr {$spine_right - 1.0}]]
set channel [format "%.3f-%.3f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [get_ports axi_*] -region bottom:$spine
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_* irq}] -region left:$channel
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n scan_*}] -region top:$spine

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks \
    -write_pin_placement $::env(STAGE_DIR)/pins.txt

set stage_output pins
source flow/common/save_stage.tcl
