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
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo 0.54 -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 0.576 -pitch 2.16 -offset 0.356
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.08 0.322}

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

set stage_output pdn
source flow/common/save_stage.tcl
