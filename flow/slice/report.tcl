set stage_input detail_place
source flow/common/open_stage.tcl
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set lines {}
set faults {}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lappend lines [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
lappend lines [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
lappend lines [format "core_aspect %.3f" [expr {double([$core dy]) / [$core dx]}]]

# cells, area and Vt mix
set cells 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
array set flavor {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr flavor($vt) }
    }
}
lappend lines "cells $cells"
lappend lines "taps $taps"
lappend lines "macros $macros"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "macro_area_um2 %.1f" $macro_area]
lappend lines [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
set slvt_pct [expr {100.0 * $flavor(SL) / $cells}]
lappend lines [format "slvt_pct %.1f" $slvt_pct]
if {$slvt_pct > $::env(MAX_SLVT_PCT)} {
    lappend faults [format "SLVT cells are %.1f%%, above %s%%" $slvt_pct $::env(MAX_SLVT_PCT)]
}
lappend lines [format "lvt_pct %.1f" [expr {100.0 * $flavor(L) / $cells}]]

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
lappend lines [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Loads of a net, also behind buffers and inverters that repair put in, as
# {instance pin} pairs; and the count of those buffers and inverters.
proc loads_through_buffers {net} {
    set found {}
    set buffers 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return [list $found $buffers]
}

# scan chains, traced from scan_in to scan_out
set lengths {}
for {set chain 0} {1} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    while {1} {
        set next [lsearch -all -inline -index 1 -exact [lindex [loads_through_buffers $net] 0] SI]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend faults "scan chain $chain forks after $length flops"
            break
        }
        incr length
        set net [[[lindex $next 0 0] findITerm QN] getNet]
    }
    lappend lengths $length
}
lappend lines "scan_chains [join $lengths { }]"
if {[llength $lengths] == 0 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "scan chains are not balanced: $lengths"
}
set unscanned 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr unscanned }
}
lappend lines "flops_without_scan $unscanned"

# scan_en tree
lassign [loads_through_buffers [[$block findBTerm scan_en] getNet]] sinks buffers
lappend lines "scan_en_tree [llength $sinks] sinks, $buffers buffers"

# reserved M6 bands: the obstructions, and no slice shape of any kind inside
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} { lappend bands [list [$box yMin] [$box yMax]] }
}
set m6_tracks [expr {int([um [$die dy]] / 0.064)}]
set reserved 0
foreach band $bands {
    lassign $band low high
    set reserved [expr {$reserved + round([um [expr {$high - $low}]] / 0.064)}]
    lappend lines [format "m6_band_um %.3f %.3f" [um $low] [um $high]]
}
lappend lines "m6_tracks_reserved $reserved of $m6_tracks"
if {[llength $bands] != 2} {
    lappend faults "[llength $bands] reserved bands"
}
set intruders 0
proc in_band {box} {
    foreach band $::bands {
        lassign $band low high
        if {[$box yMax] > $low && [$box yMin] < $high} { return 1 }
    }
    return 0
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6 && [in_band $box]} { incr intruders }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6 && [in_band $box]} { incr intruders }
        }
    }
}
lappend lines "m6_shapes_in_bands $intruders"
if {$intruders} {
    lappend faults "$intruders M6 shapes inside the reserved bands"
}

# signal pins: M4, east edge
set stray 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M4" || [$box xMax] != [$die xMax]} { incr stray }
        }
    }
}
lappend lines "pins_off_east_m4 $stray"
if {$stray} {
    lappend faults "$stray signal pins are not on M4 at the east edge"
}

set output [open $::env(STAGE_DIR)/report.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
foreach fault $faults {
    puts "report: $fault"
}
if {[llength $faults]} {
    error "report: [llength $faults] faults"
}
