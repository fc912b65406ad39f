# gatesyn script: settings come from the environment that make passes
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set max_slvt $::env(SYNTH_MAX_SLVT_PCT)

set_thread_count $::env(THREADS)

# libraries: standard cells first, since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources from the file list, paths from the checkout
set sources {}
set include_dirs {}
set list [open $::env(SYNTH_FILELIST) r]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dirs]} {
        lappend include_dirs {*}[lsearch -all -inline -not [split $dirs +] {}]
    } elseif {[regexp {^-I\s*(.*)$} $line -> dir]} {
        lappend include_dirs $dir
    } else {
        lappend sources $line
    }
}
close $list

# The macros are Liberty cells. A simulation model among the sources must not
# be built into gates, so it is named as a black box.
set read_options {}
foreach dir $include_dirs { lappend read_options -include $dir }
foreach macro $::env(SYNTH_MACROS) {
    foreach source $sources {
        set file [open $source r]
        set text [read $file]
        close $file
        if {[regexp "module\\s+$macro\\M" $text]} { lappend read_options -blackbox $macro }
    }
}

# registers keep the names and polarity of the RTL
if {[info exists ::env(SYNTH_RESET)]} {
    set_reset_inputs $::env(SYNTH_RESET)
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top $top {*}$read_options {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $::env(SYNTH_NETLIST)

# cell count and threshold voltage mix
set total 0
set macros 0
set area 0.0
array set flavor {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { incr flavor($vt) }
}
set slvt_pct [expr {100.0 * $flavor(SL) / max($total, 1)}]
set summary [open $out_dir/synth_summary.txt w]
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "rvt $flavor(R)"
puts $summary "lvt $flavor(L)"
puts $summary "slvt $flavor(SL)"
puts $summary [format "slvt_pct %.1f" $slvt_pct]
close $summary
puts [format "synthesis: %d cells, %d macros, %.1f um2 of cells, SLVT %.1f%%" $total $macros $area $slvt_pct]

if {$slvt_pct > $max_slvt} {
    puts stderr [format "synthesis: SLVT share %.1f%% is above %s%%" $slvt_pct $max_slvt]
    exit 1
}
if {[info exists ::env(SYNTH_MAX_CELLS)] && $total > $::env(SYNTH_MAX_CELLS)} {
    puts stderr "synthesis: $total cells, above $::env(SYNTH_MAX_CELLS)"
    exit 1
}
