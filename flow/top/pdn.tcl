set stage_input floorplan
source flow/common/open_stage.tcl
source flow/top/bump_array.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slice keeps two bands of M6 free for the outer slices' buses. Find them as the gaps of at least 20 um
# between the slice's own M6 shapes, and keep the top's M6 straps out of the same heights across the die.
set master [[ord::get_db] findMaster dcmp_slice]
set m6 [[[ord::get_db] getTech] findLayer M6]
set taken {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} { lappend taken [list [$box yMin] [$box yMax]] }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m6} { lappend taken [list [$box yMin] [$box yMax]] }
        }
    }
}
set bands {}
set reached 0
foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low - $reached >= [ord::microns_to_dbu 20.0]} { lappend bands [list $reached $low] }
    set reached [expr {max($reached, $high)}]
}
if {[llength $bands] != 2} {
    error "expected two reserved M6 bands in dcmp_slice, found [llength $bands]"
}

set die [$block getDieArea]
set band_keepouts {}
set row_origins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcmp_slice"} { dict set row_origins [[$inst getBBox] yMin] 1 }
}
set report [open $::env(STAGE_DIR)/bands.txt w]
foreach origin [dict keys $row_origins] {
    foreach band $bands {
        lassign $band low high
        set keepout [odb::dbObstruction_create $block $m6 [$die xMin] [expr {$origin + $low}] [$die xMax] [expr {$origin + $high}]]
        lappend band_keepouts $keepout
        puts $report [format "M6 band %.3f to %.3f um" [ord::dbu_to_microns [expr {$origin + $low}]] [ord::dbu_to_microns [expr {$origin + $high}]]]
    }
}
close $report

# The spine's M5 and M6 straps stop at the slices. Without these keep-outs
# pdngen runs them into a slice wherever its abstract shows a gap, up to
# a few nanometres from the slice's own wires.
set m5 [[[ord::get_db] getTech] findLayer M5]
set slice_keepouts {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    foreach layer [list $m5 $m6] {
        lappend slice_keepouts [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# rails, M5 and M6 straps for the spine's cells, M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The spine keeps M6 free at the bands' heights as well, so its cells there
# draw their current over M5 from the M6 straps above and below the band, up
# to 16 um away. At 0.12 um the AXI write master at the spine's south end
# held the die's worst drop on the flat map (the specification's IR section,
# hot spots), so the spine's M5 straps are 0.408 um wide.
add_pdn_stripe -grid top -layer M5 -width 0.408 -spacing 0.096 -pitch 2.16 -offset 0.45
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -extend_to_boundary
# Below the first bump row the die's south edge is fed from the north
# alone, and where the spine's south end meets u_slice1 it lies midway
# between two VDD bumps of that row, under the top's clock leaf buffers and
# AXI write master and the slice's output buffers beside them (the
# specification's IR section, hot spots). There M8 carries the current
# sideways from the bumps, so from the core's south edge to just past the
# first bump row its straps are 1.8 um wide at a 6 um pitch: 0.3 of the
# height for each rail, against 0.16 above. That stays under M8's maximum
# width of 2 um and under the width from which a via needs two cuts, with
# 1.2 um between straps where long wide edges need 1 um. The grid generator
# keeps wide straps of two patterns 2 um apart, so the 10 um pattern above
# starts with whichever of its straps (VDD at offset 2, VSS at 7) is first
# clear by that much. M8 holds no signal wire, so neither placement nor
# routing sees these straps.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set first_row [tcl::mathfunc::min {*}[lmap site [bump_sites] { lindex $site 2 }]]
set south_offset 2.0
set south_sets [expr {int(ceil(($first_row - $core_bottom - $south_offset - 3.0) / 6.0)) + 1}]
set south_end [expr {$core_bottom + $south_offset + 6.0 * ($south_sets - 1) + 3.0 + 0.9}]
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset $south_offset \
    -number_of_straps $south_sets -extend_to_boundary
set main_offset 2.0
set main_start POWER
while {$core_bottom + $main_offset - 0.8 < $south_end + 2.0} {
    set main_offset [expr {$main_offset + 5.0}]
    set main_start [expr {$main_start eq "POWER" ? "GROUND" : "POWER"}]
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $main_offset \
    -starts_with $main_start -extend_to_boundary
puts [format "pdn: %d M8 strap pairs at 6 um pitch up to %.2f um, the 10 um pattern from %.2f um with %s" \
    $south_sets $south_end [expr {$core_bottom + $main_offset}] $main_start]

# Under each bump column four M9 straps (VDD, VSS, VDD, VSS) at 4 um spacing fit inside the 16 um pad, so that
# a bump of either net lands on two straps of its own.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_column [tcl::mathfunc::min {*}[lmap site [bump_sites] { lindex $site 1 }]]
set column_offset [expr {fmod($first_column - $core_left, 50.0)}]
foreach shift {-6.0 2.0} {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 50.0 \
        -offset [expr {$column_offset + $shift}] -extend_to_boundary
}

# Beyond the outer bump columns the die's west and east edges are fed only
# sideways, and the history SRAMs of the outer slices there stood out on the
# flat drop map (the specification's IR section, hot spots). Two pairs of
# M9 straps at the same 4 um pitch fill each edge up to the first column's
# straps, and take current along the edge to the bump rows over M8.
set last_column [tcl::mathfunc::max {*}[lmap site [bump_sites] { lindex $site 1 }]]
set die_left [ord::dbu_to_microns [[$block getDieArea] xMin]]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set west_first [expr {$first_column - 6.0 - 16.0}]
set east_first [expr {$last_column + 2.0 + 8.0}]
if {$west_first - 0.8 < $die_left || $east_first + 12.0 + 1.6 > $die_right} {
    error "pdn: the edge straps do not fit between the outer bump columns and the die's edges"
}
foreach first [list $west_first $east_first] {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 \
        -offset [expr {$first - $core_left}] -number_of_straps 2 -extend_to_boundary -allow_out_of_core
}

# Vias above M6 get a cut pitch of their own, because pdngen's default arrays break the cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
# The rail vias keep the three columns of cuts that they had under the
# 0.12 um straps, so that their M3 and M4 pads take no more tracks.
add_pdn_connect -grid top -layers {M2 M5} -max_columns 3
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# the slices' M6 straps meet the top's M7
define_pdn_grid -macro -cells dcmp_slice -name slice -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen -failed_via_report $::env(STAGE_DIR)/pdn_failed_vias.txt

# A via from the top's M7 down to a slice's M6 strap stays only where its M6
# part lies inside one strap and clear of the via before it. Where a strap
# is cut short, or two grids put vias side by side, the M6 part or the cuts
# come too close to the slice's own wires or to each other.
set straps {VDD {} VSS {}}
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    lappend slice_boxes $box
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m6} continue
                if {[$inst getOrient] eq "MY"} {
                    set left [expr {[$box xMax] - [$shape xMax]}]
                    set right [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    set left [expr {[$box xMin] + [$shape xMin]}]
                    set right [expr {[$box xMin] + [$shape xMax]}]
                }
                dict lappend straps $net [list $left [expr {[$box yMin] + [$shape yMin]}] $right [expr {[$box yMin] + [$shape yMax]}]]
            }
        }
    }
}
set cut_spacing [ord::microns_to_dbu 0.046]
set doomed {}
set kept_by_net {}
foreach net {VDD VSS} {
    set kept {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL" || [[[$sbox getBlockVia] getBottomLayer] getName] ne "M6"} continue
            lassign [$sbox getViaXY] x y
            set over_slice 0
            foreach box $slice_boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set over_slice 1 }
            }
            if {!$over_slice} continue
            foreach part [[$sbox getBlockVia] getBoxes] {
                if {[$part getTechLayer] eq $m6} {
                    set pad [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            }
            lassign $pad left bottom right top
            set inside 0
            foreach strap [dict get $straps $net] {
                lassign $strap strap_left strap_bottom strap_right strap_top
                if {$left >= $strap_left && $right <= $strap_right && $bottom >= $strap_bottom && $top <= $strap_top} { set inside 1 }
            }
            set clash 0
            foreach other $kept {
                lassign $other other_left other_bottom other_right other_top
                if {$left < $other_right + $cut_spacing && $right > $other_left - $cut_spacing && $bottom < $other_top && $top > $other_bottom} {
                    set clash 1
                }
            }
            if {$inside && !$clash} {
                lappend kept $pad
            } else {
                lappend doomed $sbox
            }
        }
    }
    dict set kept_by_net $net $kept
}
foreach sbox $doomed {
    odb::dbSBox_destroy $sbox
}
puts "pdn: [llength $doomed] vias to the slices' M6 straps taken out, [llength [concat [dict get $kept_by_net VDD] [dict get $kept_by_net VSS]]] kept"

foreach keepout [concat $band_keepouts $slice_keepouts] {
    odb::dbObstruction_destroy $keepout
}

check_power_grid -net VDD
check_power_grid -net VSS

set stage_output pdn
source flow/common/save_stage.tcl
