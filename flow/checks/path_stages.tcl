# Setup paths stage by stage, with the clock expanded, at the slow corner on
# a built level: its routed database and the flow's own extracted wires (not
# the sign-off run's), the functional constraints read as the sign-off run
# reads them after the clock tree. It prints the worst path of each group,
# the worst path to a register, then each path of PATHS. Used to compare two
# builds path by path (runs record, run 16).
# env: BUILD (build folder), LEVEL (slice or top), LIBS (slow corner cells),
# PATHS (a Tcl list of {from to} pairs)
set build $::env(BUILD)
set level $::env(LEVEL)
foreach lib $::env(LIBS) { read_liberty $lib }
if {$level eq "slice"} {
    read_liberty $build/slice/fakeram_256x64.typ.lib
    read_db $build/slice/final.odb
    read_spef $build/slice/final.spef
    set sdc constraints/dcmp_slice.func.sdc
} else {
    read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib
    read_liberty $build/slice/views/dcmp_slice.slow.lib
    read_db $build/top/final.odb
    read_spef $build/top/final.spef
    set sdc constraints/dcmp_top.func.sdc
}
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_ROLE slow
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 4
puts "=== worst setup path to a register"
report_checks -path_delay max -to [all_registers -data_pins] -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 4
foreach pair $::env(PATHS) {
    lassign $pair from to
    puts "=== $from -> $to"
    if {[llength [find_timing_paths -path_delay max -from $from -to $to]] == 0} {
        error "path_stages: no path from $from to $to"
    }
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 4
}
