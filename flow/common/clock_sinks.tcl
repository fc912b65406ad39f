# Clock arrival at every sink of a clock, registers and SRAM clock pins
# alike, midway between early and late, as {corner {pin arrival}}.
proc clock_sink_arrivals {clock} {
    set head "($clock ^) r "
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set found {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2}]
            }
        }
    }
    return $found
}

# Skew over all sinks at each corner; returns the largest.
proc report_sink_skew {clock} {
    set worst 0
    dict for {corner arrivals} [clock_sink_arrivals $clock] {
        set sorted [lsort -real -stride 2 -index 1 $arrivals]
        lassign [lrange $sorted 0 1] first_pin first
        lassign [lrange $sorted end-1 end] last_pin last
        set skew [expr {$last - $first}]
        set worst [expr {max($worst, $skew)}]
        set macros [lmap {pin arrival} $arrivals {
            set master [[ord::get_db] findMaster [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]
            if {![$master isBlock]} continue
            format %.1f $arrival
        }]
        puts [format "clock %s at %s: %d sinks, latency %.1f to %.1f ps, skew %.1f ps (%s to %s); SRAMs at %s" \
            $clock $corner [dict size $arrivals] $first $last $skew $first_pin $last_pin [join $macros { }]]
    }
    return $worst
}
