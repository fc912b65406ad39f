foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(STAGE_DIR)/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# slice outline
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcmp_slice"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set slices $index [$inst getName]
    }
}
if {[dict size $slices] != 8} {
    error "expected eight dcmp_slice instances, found [dict size $slices]"
}
set master [[ord::get_db] findMaster dcmp_slice]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# Slices sit on a 0.192 um step in y, the common pitch of the M4 and M6 tracks, so that their pins and the
# reserved M6 bands fall on the top's tracks. x follows the placement site. Positions are rounded down, so
# that no channel grows past its width.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
set y_step 0.192
set x_step 0.054

# die from the slice outline, channels and spine
set margin 5.0
set channel 10.0
set spine 60.0
set west_outer [snap $margin $x_step]
set west_inner [snap [expr {$west_outer + $slice_width + $channel}] $x_step]
set spine_left [expr {$west_inner + $slice_width}]
set east_inner [snap [expr {$spine_left + $spine}] $x_step]
set east_outer [snap [expr {$east_inner + $slice_width + $channel}] $x_step]
set die_width [snap [expr {$east_outer + $slice_width + $margin}] $x_step]
set south_row [snap $margin $y_step]
set north_row [snap [expr {$south_row + $slice_height + $channel}] $y_step]
set die_height [snap [expr {$north_row + $slice_height + $margin}] 0.27]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices 0 to 3 form the south row and 4 to 7 the north row, from west to east. East slices are mirrored so
# that every slice's ports face the spine.
set columns [list $west_outer R0 $west_inner R0 $east_inner MY $east_outer MY]
dict for {index name} $slices {
    set row [expr {$index < 4 ? $south_row : $north_row}]
    lassign [lrange $columns [expr {2 * ($index % 4)}] [expr {2 * ($index % 4) + 1}]] x orientation
    place_macro -macro_name $name -location [list $x $row] -orientation $orientation -exact
}

# Short row pieces beside the slices get no tap, so rows only stay in the spine, the channel between the
# rows and the margins at the north and south edges.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14

# An outer slice's clock pin faces a channel without rows. A few rows beside it, each with a tap at both ends,
# take the buffer that drives the pin, because a wire from the channel between the rows, about 100 um long,
# would blunt the edge at the pin.
set site [[lindex [$block getRows] 0] getSite]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set core [$block getCoreArea]
set row_height [$site getHeight]
set site_width [$site getWidth]
set halo [ord::microns_to_dbu 1.0]
set island_rows 4
dict for {index name} $slices {
    if {$index % 4 != 0 && $index % 4 != 3} continue
    set outer [$block findInst $name]
    set inner [$block findInst [dict get $slices [expr {$index % 4 == 0 ? $index + 1 : $index - 1}]]]
    if {$index % 4 == 0} {
        set left [expr {[[$outer getBBox] xMax] + $halo}]
        set right [expr {[[$inner getBBox] xMin] - $halo}]
    } else {
        set left [expr {[[$inner getBBox] xMax] + $halo}]
        set right [expr {[[$outer getBBox] xMin] - $halo}]
    }
    set left [expr {[$core xMin] + int(ceil(double($left - [$core xMin]) / $site_width)) * $site_width}]
    set sites [expr {($right - $left) / $site_width}]
    lassign [[$outer findITerm clk] getAvgXY] located pin_x pin_y
    set first [expr {int(($pin_y - [$core yMin]) / $row_height) - $island_rows / 2}]
    for {set row $first} {$row < $first + $island_rows} {incr row} {
        set y [expr {[$core yMin] + $row * $row_height}]
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_CLOCK_${index}_$row $site $left $y $orient HORIZONTAL $sites $site_width
        foreach {end x tap_orient} [list left $left $orient right [expr {$left + ($sites - 1) * $site_width - [$tap getWidth] + $site_width}] [expr {$row % 2 ? "R180" : "MY"}]] {
            set cell [odb::dbInst_create $block $tap TAP_CLOCK_${index}_${row}_$end]
            $cell setOrient $tap_orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
        }
    }
}

set report [open $::env(STAGE_DIR)/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "slice %.3f x %.3f um" $slice_width $slice_height]
puts $report [format "spine x %.3f to %.3f um (%.3f wide)" $spine_left $east_inner [expr {$east_inner - $spine_left}]]
puts $report [format "rows at y %.3f and %.3f um" $south_row $north_row]
dict for {index name} $slices {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" $name [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

set stage_output floorplan
source flow/common/save_stage.tcl
