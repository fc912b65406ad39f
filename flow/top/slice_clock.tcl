# Slice insertion delay from the timing model: the clock pin's shortest and
# longest clock tree path, read at the slew given.
proc slice_insertion {lib_file slew} {
    set input [open $lib_file r]
    set text [read $input]
    close $input
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "no clock pin in $lib_file"
    }
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0} {
            error "no ${kind}_clock_tree_path in $lib_file"
        }
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index
        set slews [split $index ,]
        set delays [split $values ,]
        set delay [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set delay [expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
                break
            }
        }
        lappend found $delay
    }
    return $found
}

# clock arrival at one pin, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# clock arrival at each slice's clock pin
proc slice_arrivals {corner} {
    set found {}
    dict for {index pin} $::slices {
        dict set found $index [pin_arrival [$pin getName] $corner]
    }
    return $found
}

# Skew through the hierarchy: the top's registers against each slice's
# registers, which lie between its pin arrival plus the shortest and plus the
# longest clock tree path of its model.
proc hierarchy_skew {label} {
    set worst 0
    foreach corner {slow fast} {
        set arrivals [dict get [clock_sink_arrivals clk] $corner]
        set earliest 1e9
        set latest -1e9
        dict for {pin arrival} $arrivals {
            if {[regexp {^u_slice\d+/clk$} $pin]} continue
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        set top_range [format "%.1f to %.1f" $earliest $latest]
        lassign [dict get $::insertion $corner] shortest longest
        dict for {index arrival} [slice_arrivals $corner] {
            set earliest [expr {min($earliest, $arrival + $shortest)}]
            set latest [expr {max($latest, $arrival + $longest)}]
        }
        set skew [expr {$latest - $earliest}]
        puts [format "%s: %s corner, top registers %s ps, all registers %.1f to %.1f ps, skew through the hierarchy %.1f ps" \
            $label $corner $top_range $earliest $latest $skew]
        set worst [expr {max($worst, $skew)}]
    }
    return $worst
}

# the slices by index, with their clock pins and insertion delays
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_slice"} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slices $index [$inst findITerm clk]
}
set insertion [dict create slow [slice_insertion $::env(SLICE_SLOW_LIB) 20] fast [slice_insertion $::env(SLICE_FAST_LIB) 20]]
