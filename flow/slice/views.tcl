# Hand-off views of the routed slice at one corner. Each corner gets a
# session of its own, because with several loaded every timing model takes
# the slow clock-to-output.
set clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views $::env(STAGE_DIR)/views
file mkdir $views
read_db $::env(STAGE_DIR)/final.odb
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/dcmp_slice.$corner.spef
read_spef $views/dcmp_slice.$corner.spef

# The timing model counts a port's driving cell into every arc, so the
# constraints are read without set_driving_cell.
set input [open $::env(SDC_FILE) r]
set lines [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*set_driving_cell}]
close $input
set views_sdc $views/dcmp_slice.$corner.model.sdc
set output [open $views_sdc w]
puts $output [join $lines \n]
close $output
read_sdc $views_sdc
write_timing_model -library_name dcmp_slice_$corner $views/dcmp_slice.$corner.lib

# the rest once, in the slow session
if {$corner ne "slow"} {
    exit
}

# netlist and constraints as routed
write_verilog -remove_cells {FILLER* TAPCELL*} $views/dcmp_slice.v
read_sdc $::env(SDC_FILE)
write_sdc $views/dcmp_slice.sdc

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
if {[llength $bands] != 2} {
    error "views: expected two reserved M6 bands, found [llength $bands]"
}
set lef $views/dcmp_slice.lef
write_abstract_lef $lef

# no M6 shape of the abstract inside a band
set input [open $lef r]
set layer ""
set intruders 0
set m6_shapes 0
foreach line [split [read $input] \n] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        incr m6_shapes
        foreach band $bands {
            lassign $band low high
            if {$y2 > $low && $y1 < $high} { incr intruders }
        }
    }
}
close $input
if {$m6_shapes == 0} {
    error "views: the abstract has no M6 shape, so its band check proves nothing"
}
if {$intruders} {
    error "views: $intruders M6 shapes of the abstract lie inside the reserved bands"
}
puts "views: $m6_shapes M6 shapes in $lef, none inside the bands [join $bands {, }]"
