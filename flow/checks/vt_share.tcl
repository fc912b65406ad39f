lassign $argv limit
set levels [lrange $argv 1 end]
if {![string is double -strict $limit] || ![llength $levels] || [llength $levels] % 2} {
    puts stderr "usage: vt_share.tcl LIMIT_PCT LEVEL NETLIST ..."
    exit 2
}

set failures 0
foreach {level netlist} $levels {
    set counts [dict create R 0 L 0 SL 0]
    set input [open $netlist r]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $line -> flavour]} {
            dict incr counts $flavour
        }
    }
    close $input

    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {!$cells} {
        puts "FAIL vt share $level: no kit cells in $netlist"
        incr failures
        continue
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set verdict PASS
    if {$share > $limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "%s vt share %s: %d cells, RVT %d, LVT %d, SLVT %d, SLVT %.1f%% (limit %s%%)" $verdict $level \
        $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
}
exit [expr {$failures > 0}]
