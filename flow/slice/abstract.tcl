# Early views of the placed slice for the top's floorplan and placement. The
# clock is still ideal, so the timing model holds no tree; the routed slice's
# views replace both files.
read_db $::env(STAGE_DIR)/detail_place.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The timing model counts a port's driving cell into every arc, so the
# constraints are read without set_driving_cell.
set input [open $::env(SDC_FILE) r]
set lines [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*set_driving_cell}]
close $input
set views_sdc $::env(STAGE_DIR)/dcmp_slice.views.sdc
set output [open $views_sdc w]
puts $output [join $lines \n]
close $output
read_sdc $views_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name dcmp_slice_slow $::env(STAGE_DIR)/dcmp_slice.slow.lib

# The M6 bands are blockages for the slice's own router only. The top routes
# there, so they leave the database before the abstract is written.
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        odb::dbObstruction_destroy $obstruction
    }
}
set lef $::env(STAGE_DIR)/dcmp_slice.lef
write_abstract_lef $lef

# no M6 shape of the abstract inside a band
set input [open $lef r]
set layer ""
set intruders 0
foreach line [split [read $input] \n] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        foreach band $bands {
            lassign $band low high
            if {$y2 > $low && $y1 < $high} { incr intruders }
        }
    }
}
close $input
if {$intruders} {
    error "abstract: $intruders M6 shapes of the abstract lie inside the reserved bands"
}
puts "abstract: [llength $bands] bands clear of M6 in $lef"
