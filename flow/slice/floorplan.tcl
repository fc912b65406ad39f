foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(STAGE_DIR)/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline. Scan flops, the clock tree and timing repair are allowed 20% of the
# synthesized cell area, and cells with macros fill 54% of the core. The die
# is 1.5 times taller than wide, with a margin of 2.16 um (eight rows, 45 M4
# tracks) around the core so that rows and macro pins stay on their grids.
set growth 1.2
set utilization 0.54
set aspect 1.5
set margin 2.16
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {(-$margin * ($aspect - 1) * 2 + sqrt(pow($margin * ($aspect - 1) * 2, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_width [expr {0.432 * round($core_width / 0.432)}]
set core_height [expr {2.16 * round($core_area / $core_width / 2.16)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]]

# macro rows
# History banks go along the south edge, decode tables along the north edge.
# Every SRAM pin is on its west edge, so each pair has one macro mirrored and
# one not, with their pins facing a channel between them. The west pair sits
# against the west core edge. The rest of the row width is split between a
# gap between the pairs (the copy engine between the banks, the sequencer and
# buffers between the tables) and an east gap twice as wide, which holds the
# port registers: the pins lie on the east edge at the height of the rows,
# where neither M4 under a macro nor M6 in a band can reach them.
set banks {}
set tables {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        error "floorplan: [$inst getName] is a macro of an unknown kind"
    }
    if {[string match *hist* [$inst getName]]} {
        lappend banks $inst
    } else {
        lappend tables $inst
    }
}
if {[llength $banks] != 4 || [llength $tables] != 4} {
    error "floorplan: expected 4 history banks and 4 decode tables, found [llength $banks] and [llength $tables]"
}
proc by_name {a b} { string compare [$a getName] [$b getName] }
set banks [lsort -command by_name $banks]

# Each lane's pair takes the two tables whose names carry its lane number, so
# the lane logic sits beside its own tables.
proc by_lane {a b} {
    foreach inst [list $a $b] var {lane_a lane_b} {
        set $var 9
        regexp {lane_?\\?\[?([0-9])} [$inst getName] -> $var
    }
    if {$lane_a != $lane_b} { return [expr {$lane_a - $lane_b}] }
    string compare [$a getName] [$b getName]
}
set tables [lsort -command by_lane $tables]

set sram_width 16.72
set sram_height 42.0
set channel 10.0
set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set core_ly $margin
set core_uy [expr {$margin + $core_height}]

# x of the four macros of a row on the 0.432 um grid: west pair, east pair
set pair_width [expr {2 * $sram_width + $channel}]
set middle_gap [expr {($core_width - 2 * $pair_width) / 3}]
if {$middle_gap < 0} {
    error "floorplan: the core is too narrow for two pairs of SRAMs"
}
set east_pair [expr {0.432 * round(($core_lx + $pair_width + $middle_gap) / 0.432)}]
set row_x [list $core_lx \
    [expr {0.432 * ceil(($core_lx + $sram_width + $channel) / 0.432)}] \
    $east_pair \
    [expr {0.432 * ceil(($east_pair + $sram_width + $channel) / 0.432)}]]
set row_orient {MY R0 MY R0}
set south_y $core_ly
set north_y [expr {2.16 * floor(($core_uy - $sram_height) / 2.16)}]

foreach inst $banks x $row_x orient $row_orient {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $orient -exact
}
foreach inst $tables x $row_x orient $row_orient {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $orient -exact
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# rows end 1.08 um from each macro
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# reserved M6 bands
# One third of the M6 tracks is left to the top, as two bands, one over each
# macro row. Each band starts one M6 strap pitch (5.4 um) inside the core, so
# the slice has M6 straps on both sides of it. The bands lie symmetric about
# the middle, so they keep their heights in a slice flipped north to south.
set m6 [$tech findLayer M6]
set m6_pitch 0.064
set m6_tracks [expr {int($die_height / $m6_pitch)}]
set band_tracks [expr {int(ceil($m6_tracks / 6.0))}]
set band_height [expr {$band_tracks * $m6_pitch}]
set strap_pitch 5.4
set band_low [expr {$m6_pitch * ceil(($core_ly + $strap_pitch) / $m6_pitch)}]
set bands [list \
    [list $band_low [expr {$band_low + $band_height}]] \
    [list [expr {$die_height - $band_low - $band_height}] [expr {$die_height - $band_low}]]]
foreach band $bands {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 [um $low] [um $die_width] [um $high]
    puts [format "floorplan: M6 band %.3f to %.3f um, %d of %d tracks" $low $high $band_tracks $m6_tracks]
}
if {[lindex $bands 0 1] > $south_y + $sram_height || [lindex $bands 1 0] < $north_y} {
    error "floorplan: a reserved band reaches past its macro row"
}

# pins
# All signal pins are on M4 on the east edge, which faces the spine. Stream
# input, command, status, test and reset pins lie at the height of the north
# band, line pins at the height of the south band, and the clock at the
# middle. Pins take every second M4 track where the band has room.
set groups [list \
    north {in_* cmd_* sts_* mbist_* scan_* rst_n} [lindex $bands 1] \
    south {line_*} [lindex $bands 0]]
set placed {}
foreach {name patterns band} $groups {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend ports [get_full_name $port] }
    }
    set ports [lsort -dictionary -unique $ports]
    lassign $band low high
    set pin_pitch 0.096
    if {[llength $ports] * $pin_pitch > $high - $low - $pin_pitch} {
        set pin_pitch 0.048
    }
    set slots [expr {int(($high - $low) / $pin_pitch) - 1}]
    if {[llength $ports] > $slots} {
        error "floorplan: [llength $ports] $name pins do not fit the $slots places of their band"
    }
    set y [expr {$low + (($high - $low) - ([llength $ports] - 1) * $pin_pitch) / 2}]
    set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    foreach port $ports {
        place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - 0.12}] $y] -pin_size {0.24 0.024} -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
        lappend placed $port
    }
    puts [format "floorplan: %d %s pins at a pitch of %.3f um" [llength $ports] $name $pin_pitch]
}
place_pin -pin_name clk -layer M4 -location [list [expr {$die_width - 0.12}] [expr {0.012 + 0.048 * round(($die_height / 2 - 0.012) / 0.048)}]] -pin_size {0.24 0.024} -force_to_die_boundary
lappend placed clk
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "floorplan: port [get_full_name $port] belongs to no pin group"
    }
}

set stage_output floorplan
source flow/common/save_stage.tcl
