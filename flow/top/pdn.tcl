set stage_input pins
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

# rails, M5 and M6 straps for the spine's cells, M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.75
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Under each bump column four M9 straps (VDD, VSS, VDD, VSS) at 4 um spacing fit inside the 16 um pad, so that
# a bump of either net lands on two straps of its own.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_column [tcl::mathfunc::min {*}[lmap site [bump_sites] { lindex $site 1 }]]
set column_offset [expr {fmod($first_column - $core_left, 50.0)}]
foreach shift {-6.0 2.0} {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 50.0 \
        -offset [expr {$column_offset + $shift}] -extend_to_boundary
}

# Vias above M6 get a cut pitch of their own, because pdngen's default arrays break the cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# the slices' M6 straps meet the top's M7
define_pdn_grid -macro -cells dcmp_slice -name slice -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen -failed_via_report $::env(STAGE_DIR)/pdn_failed_vias.txt

foreach keepout $band_keepouts {
    odb::dbObstruction_destroy $keepout
}

check_power_grid -net VDD
check_power_grid -net VSS

set stage_output pdn
source flow/common/save_stage.tcl
