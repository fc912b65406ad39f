set stage_input floorplan
source flow/common/open_stage.tcl
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# reserved bands, as the floorplan drew them on M6
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] != 2} {
    error "pdn: expected two reserved M6 bands, found [llength $bands]"
}
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set macro_top $core_ly
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

# M6 straps
# A VDD and VSS pair (0.288 um each, 0.096 um apart) every 5.4 um. Straps in
# a band are left out. The offset, counted to the middle of the first strap,
# puts one whole pair between the south band and the core edge and one over
# the north macros above their band, so each band is fed from both sides.
set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set keep_clear 0.2
set m6_offset ""
for {set offset 0.2} {$offset < $m6_pitch} {set offset [expr {$offset + 0.064}]} {
    set south_ok [expr {$core_ly + $offset - 0.144 + $m6_pair + $keep_clear <= [lindex $bands 0 0]}]
    set north_ok 0
    for {set y [expr {$core_ly + $offset - 0.144}]} {$y + $m6_pair <= $macro_top + 0.54 - $keep_clear} {set y [expr {$y + $m6_pitch}]} {
        if {$y >= [lindex $bands 1 1] + $keep_clear} { set north_ok 1 }
    }
    if {$south_ok && $north_ok} {
        set m6_offset $offset
        break
    }
}
if {$m6_offset eq ""} {
    error "pdn: no M6 strap offset gives a pair outside both bands"
}
puts [format "pdn: M6 straps from %.3f um above the core edge, bands %s" $m6_offset $bands]

# The core grid: rails on M1 and M2, M5 straps over the logic, M6 straps as
# the slice's supply pins. Under a band the M5 straps carry the current of
# the cells there for up to 16 um from the M6 straps on either side, which
# sets their width. The grid generator draws core straps at one pitch over
# the whole core, so the band's M5 runs everywhere.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.768 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.322}

# SRAM grid
# Each SRAM has VDD and VSS strips on M4 across its width. M5 straps cross
# them and rise to the M6 straps beside the band over the macro row, up to
# 16 um away. At 0.216 um the history SRAMs under the south band stood out
# on the flat drop map (the specification's IR section, hot spots), so the
# straps are 0.504 um wide, on the same centres.
# The SRAM's signal pins lie on M4 at one side, 24 nm beyond the ends of its
# supply strips, and a strap's via pad stops at a strip's end. On an SRAM
# turned with its pins to the east (MY), the last strap at the old centres
# crossed that end, and its pads stood 24 nm from the pins' wires, under the
# 40 nm that M4 needs (M4.S.2 at the top, run 13). Those SRAMs get the
# straps mirrored: the same distance from the pin side as on the others,
# whose first strap's pads begin 80 nm clear of the pins.
set sram_offset 0.356
set sram_width 16.72
set sram_pitch 1.08
set sram_straps 16
set mirrored_offset [expr {$sram_width - $sram_offset - ($sram_straps - 1) * $sram_pitch}]
foreach {grid orients offset} [list sram {R0 MX} $sram_offset sram_mirrored {MY R180} $mirrored_offset] {
    define_pdn_grid -name $grid -macro -cells fakeram_256x64 -orient $orients -voltage_domains CORE -halo 0.54 -starts_with POWER
    add_pdn_stripe -grid $grid -layer M5 -width 0.504 -spacing 0.576 -pitch [expr {2 * $sram_pitch}] -offset $offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch {0.08 0.322}
}

pdngen

# Under a band the cells draw their current over M5 from the M6 straps on
# either side, up to 16 um away, and the line buffer with its leaf clock
# buffers under the south band, east of the history SRAMs, stood out on the
# flat drop map. Every core M5 strap that crosses a band (those east of the
# SRAMs and in the channels between them) is drawn 0.6 um wide on its own
# centre, over its whole length: a wider piece on a narrow strap is not a
# rectangle, which the technology forbids on M5. The straps over the logic
# between the SRAM rows stay 0.312 um wide, where the first attempt's
# straps, widened over the whole core, changed the placement and grew the
# clock tree. The strap's vias stay as the grid generator made them. The
# straps within 4 um of the core's east and west edges keep their width:
# the slice's pins on M4 in the bands lie at those edges, and a wider strap
# there bent their wires into obstructions that the top's router met at
# the pins.
set wide [expr {round(0.6 * $dbu)}]
set edge_clear [expr {round(4.0 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set widened 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set straps {}
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m5 || [$sbox getDX] != round(0.312 * $dbu)} continue
            if {[$sbox xMin] < [$core xMin] + $edge_clear || [$sbox xMax] > [$core xMax] - $edge_clear} continue
            foreach band $bands {
                lassign $band low high
                if {[$sbox yMin] < round($high * $dbu) && [$sbox yMax] > round($low * $dbu)} {
                    lappend straps $sbox
                    break
                }
            }
        }
        foreach sbox $straps {
            set x_mid [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y1 [$sbox yMin]
            set y2 [$sbox yMax]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $m5 [expr {$x_mid - $wide / 2}] $y1 [expr {$x_mid + $wide / 2}] $y2 STRIPE
            incr widened
        }
    }
}
if {$widened == 0} {
    error "pdn: no core M5 strap crosses a band"
}
puts "pdn: $widened core M5 straps that cross a band widened to 0.6 um"

# Each SRAM's VDD and VSS strips on M4 are 96 nm high, and the grid
# generator draws each M4 to M5 via onto a strip with an M4 pad as high as
# the strip. The kit's rule M4.W.3 forbids an M4 vertical edge of an even
# multiple of the 24 nm minimum width. Merged with the strip, the pad adds
# no edge; but a check of the slice's own shapes against an SRAM whose
# metal is not drawn (the top's GDS holds the SRAM as an empty cell) sees
# the 96 nm pad alone. Each such via is drawn again with its M4 pad inside
# the strip and as high as the largest odd multiple of 24 nm that the strip
# holds (72 nm), with the same cuts in the same places, so that the pad is
# legal on its own. The strips are found from the SRAM's pins.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set unit [expr {round(0.024 * $dbu)}]
set strips [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set xform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        set net_name [$mterm getName]
        if {$net_name ni {VDD VSS}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                set rect [$box getBox]
                $xform apply $rect
                dict lappend strips $net_name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
# the strip, of the net's, that holds the point x y
proc pdn_strip_at {strips x y} {
    foreach strip $strips {
        lassign $strip x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $strip }
    }
    return {}
}
set new_vias [dict create]
set redrawn 0
set cuts_per_via [dict create]
if {![info exists ::env(PDN_FAULT)] || $::env(PDN_FAULT) ne "keep_sram_pads"} {
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set moves {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} continue
                set pad {}
                set cuts 0
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m4} { set pad $shape }
                    if {[$shape getTechLayer] eq $v4} { incr cuts }
                }
                if {$pad eq "" || $cuts == 0} continue
                lassign [$sbox getViaXY] x y
                set strip [pdn_strip_at [dict get $strips $net_name] $x $y]
                if {$strip eq ""} continue
                lassign $strip sx1 sy1 sx2 sy2
                set height [expr {(($sy2 - $sy1) / $unit - (($sy2 - $sy1) / $unit + 1) % 2) * $unit}]
                set y_mid [expr {($sy1 + $sy2) / 2}]
                set py1 [expr {$y_mid - $height / 2 - $y}]
                set py2 [expr {$py1 + $height}]
                set key [list [$via getName] $py1 $py2]
                if {![dict exists $new_vias $key]} {
                    set name [format "%s_m4pad%d" [$via getName] $height]
                    if {$py1 != -$height / 2} { append name [format "_%d" [expr {$py1 + $height / 2}]] }
                    set redrawn_via [odb::dbVia_create $block $name]
                    foreach shape [$via getBoxes] {
                        if {[$shape getTechLayer] eq $m4} {
                            odb::dbBox_create $redrawn_via $m4 [$shape xMin] $py1 [$shape xMax] $py2
                        } else {
                            odb::dbBox_create $redrawn_via [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                        }
                    }
                    dict set new_vias $key $redrawn_via
                    dict set cuts_per_via $name $cuts
                }
                lappend moves [list $sbox [dict get $new_vias $key] $x $y [$sbox getWireShapeType]]
            }
            foreach move $moves {
                lassign $move sbox redrawn_via x y shape_type
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $redrawn_via $x $y $shape_type
                incr redrawn
            }
        }
    }
}
puts "pdn: $redrawn M4 to M5 vias onto SRAM supply strips drawn again with their M4 pad inside the strip"
dict for {name cuts} $cuts_per_via {
    puts [format "pdn: via %s, %d V4 cuts of %.1f ohm, %.2f ohm" $name $cuts [$v4 getResistance] [expr {[$v4 getResistance] / $cuts}]]
}

# Every M4 via shape of the grid on an SRAM strip lies inside the strip, and
# its vertical edges are an odd multiple of 24 nm.
set on_strips 0
set bad_pads 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] x y
            set strip [pdn_strip_at [dict get $strips $net_name] $x $y]
            if {$strip eq ""} continue
            lassign $strip sx1 sy1 sx2 sy2
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $m4} continue
                incr on_strips
                set height [expr {[$shape yMax] - [$shape yMin]}]
                if {$height % $unit != 0 || ($height / $unit) % 2 == 0 || $x + [$shape xMin] < $sx1 || $x + [$shape xMax] > $sx2
                    || $y + [$shape yMin] < $sy1 || $y + [$shape yMax] > $sy2} {
                    incr bad_pads
                }
            }
        }
    }
}
if {$on_strips == 0} {
    error "pdn: no via of the grid found on an SRAM supply strip"
}
if {$bad_pads} {
    error "pdn: $bad_pads of $on_strips M4 via pads on SRAM supply strips are not an odd multiple of 24 nm high inside their strip"
}
puts "pdn: $on_strips M4 via pads on SRAM supply strips, each an odd multiple of 24 nm high inside its strip"

# Each SRAM's strap pads keep 40 nm from the pins' side: no M4 via shape of
# the SRAM grid may reach within 64 nm of that edge (24 nm of pin and 40 of
# spacing).
set m4 [[ord::get_db_tech] findLayer M4]
set clear [expr {round(0.064 * $dbu)}]
set sram_boxes {}
set near_pins 0
set checked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        lappend sram_boxes [list [expr {[$box xMax] - $clear}] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend sram_boxes [list [$box xMin] [$box yMin] [expr {[$box xMin] + $clear}] [$box yMax]]
    }
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $m4} continue
                incr checked
                set sx1 [expr {$x + [$shape xMin]}]
                set sx2 [expr {$x + [$shape xMax]}]
                set sy1 [expr {$y + [$shape yMin]}]
                set sy2 [expr {$y + [$shape yMax]}]
                foreach zone $sram_boxes {
                    lassign $zone x1 y1 x2 y2
                    if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                        incr near_pins
                    }
                }
            }
        }
    }
}
if {[llength $sram_boxes] == 0 || $checked == 0} {
    error "pdn: no SRAM or no M4 via shape found for the pin-side check"
}
if {$near_pins} {
    error "pdn: $near_pins M4 via shapes of the grid lie within 64 nm of an SRAM's pin side"
}
puts "pdn: $checked M4 via shapes, none within 64 nm of the pin side of [llength $sram_boxes] SRAMs"

set stage_output pdn
source flow/common/save_stage.tcl
