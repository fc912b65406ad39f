set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat $mode $corner"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures 0
set figures {}

proc figure {text} {
    puts "$::label: $text"
    lappend ::figures "$::label: $text"
}

proc failure {text} {
    figure "FAIL $text"
    incr ::failures
}

# libraries of this corner
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# both levels, linked into one design
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design $::env(TOP)
set slices [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne $::env(SLICE_MASTER)} continue
    get_full_name $cell
}]]
if {![llength $slices]} {
    error "no instance of $::env(SLICE_MASTER) in $::env(TOP_NETLIST)"
}
set leaf_cells [expr {[llength [get_cells -hierarchical *]] - [llength $slices]}]
figure "[llength $slices] slice instances, $leaf_cells leaf cells"

# wires of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Outputs that drive nothing have no wire in either file. Every other driver
# must be annotated, or one of the files is stale.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [llength [get_pins -quiet $name]] != 1} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -hierarchical -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated} {
    failure "$unannotated loaded drivers without parasitics"
}

# constraints of the mode, with the tree built
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A shorter period for clk, to see the check fail. Redefining the clock
# keeps its uncertainty and the delays that refer to it.
if {[info exists ::env(CLOCK_PERIOD)] && $::env(CLOCK_PERIOD) ne ""} {
    create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
    set_propagated_clock [get_clocks clk]
}
figure [format "clk period %.0f ps" [get_property [get_clocks clk] period]]

# slack and failing endpoints; the fast corner times hold alone
set checks {hold min}
if {$corner eq "slow"} {
    set checks {setup max hold min}
}
foreach {check side} $checks {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    figure [format "%s worst slack %.1f ps" $check $slack]
    figure "$check failing endpoints $failing"
    if {$slack < 0 || $failing} {
        failure [format "%s misses by %.1f ps at %d endpoints" $check [expr {-$slack}] $failing]
    }
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 1 > $report_dir/$mode.$corner.$check.txt
    report_checks -path_delay $side -group_path_count 200 -format end -digits 1 \
        >> $report_dir/$mode.$corner.$check.txt
}

# A register that no clock reaches is left untimed, so it fails the check.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
    }
}
figure "register clock pins without a clock $unclocked"
if {$unclocked} {
    failure "$unclocked registers untimed"
}

# Skew through the hierarchy: clock arrival at every register and SRAM clock
# pin of the engine, midway between early and late.
if {$mode eq "func"} {
    set arrivals {}
    set missing 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            incr missing
            continue
        }
        lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    if {![llength $arrivals]} {
        error "no clock arrival at any clk sink"
    }
    if {$missing} {
        failure "$missing clk sinks without an arrival"
    }
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $sorted 0 1] first_pin first
    lassign [lrange $sorted end-1 end] last_pin last
    set skew [expr {$last - $first}]
    figure [format "clk sinks %d, latency %.1f to %.1f ps" [expr {[llength $arrivals] / 2}] $first $last]
    figure [format "skew through the hierarchy %.1f ps (%s to %s)" $skew $first_pin $last_pin]
    if {$skew > $::env(MAX_SKEW)} {
        failure [format "skew through the hierarchy %.1f ps, above %s ps" $skew $::env(MAX_SKEW)]
    }

    # latency range of each level
    set ranges {}
    foreach {pin arrival} $arrivals {
        set level top
        if {[regexp {^([^/]+)/} $pin -> instance] && $instance in $slices} {
            set level $instance
        }
        if {[dict exists $ranges $level]} {
            lassign [dict get $ranges $level] low high count
            dict set ranges $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
        } else {
            dict set ranges $level [list $arrival $arrival 1]
        }
    }
    set output [open $report_dir/$mode.$corner.skew.txt w]
    dict for {level range} $ranges {
        lassign $range low high count
        puts $output [format "%-9s %6d sinks, latency %.1f to %.1f ps, spread %.1f ps" $level $count $low $high [expr {$high - $low}]]
    }
    close $output
}

set output [open $report_dir/$mode.$corner.txt w]
puts $output [join $figures \n]
close $output
if {$failures} {
    exit 1
}
