read_db $::env(STAGE_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]

# targets of the floorplan and the flow's settings
set target_utilization 54.0
set utilization_tolerance 2.0
set halo 1.08
set channel 10.0
set band_pitch 0.064
set strap_pitch 5.4
set chain_count 4
set chain_balance_pct 1.0
set top_layer M6

# A fault can be put into the loaded design, which is never saved, to see
# each check fail once: rotate_macro, move_macro, narrow_band or a stray pin.
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
switch $fault {
    "" {}
    rotate_macro {
        [lindex $macros 0] setPlacementStatus PLACED
        [lindex $macros 0] setOrient R0
    }
    move_macro {
        [lindex $macros 0] setPlacementStatus PLACED
        lassign [[lindex $macros 0] getLocation] x y
        [lindex $macros 0] setLocation [expr {$x + round(3 * $dbu)}] $y
    }
    narrow_band {
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $m6} {
                odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 2}]
                odb::dbObstruction_destroy $obstruction
                break
            }
        }
    }
    stray_pin {
        set bpin [lindex [[$block findBTerm line_pop] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set height [expr {[$box yMax] - [$box yMin]}]
        odb::dbBox_destroy $box
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
        odb::dbBox_create $bpin [$tech findLayer M4] [expr {[$die xMax] - round(0.24 * $dbu)}] $y [$die xMax] [expr {$y + $height}]
    }
    default { error "check_floorplan: unknown fault $fault" }
}
if {$fault ne ""} {
    puts "check_floorplan: fault $fault put into the loaded design, so the checks below must fail"
}

set misses 0
proc result {target ok detail} {
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $target $detail]
    if {!$ok} { incr ::misses }
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $core_area $target_utilization $utilization_tolerance]

# keep-outs: no row within the halo around a macro, so that no cell can be
# legalized there once placement is done
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu &&
            [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
            lappend intruders [$row getName]
        }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    [format "%d of %d rows within %.2f um of a macro %s" [llength $intruders] [llength [$block getRows]] $halo [lrange $intruders 0 2]]

# macro rows: banks along the south core edge, tables along the north one,
# each row two pairs whose pins face each other across the channel
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr sum [expr {$x > $middle ? 1 : -1}]
            incr count
        }
    }
    return [expr {$sum == $count ? "east" : ($sum == -$count ? "west" : "mixed")}]
}
set rows [dict create south {} north {}]
set row_faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set row [expr {[string match *hist* [$macro getName]] ? "south" : "north"}]
    dict lappend rows $row $macro
    if {$row eq "south" && [$box yMin] != [$core yMin]} {
        lappend row_faults "[$macro getName] is not on the south core edge"
    }
    if {$row eq "north" && [$core yMax] - [$box yMax] > round(2.16 * $dbu)} {
        lappend row_faults "[$macro getName] is not on the north core edge"
    }
}
dict for {row members} $rows {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    if {[llength $members] != 4} {
        lappend row_faults "$row row holds [llength $members] macros"
        continue
    }
    set line {}
    foreach {west east} $members {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
            lappend row_faults "[$west getName] and [$east getName] do not face each other"
        }
        if {$gap < $channel} {
            lappend row_faults [format "%s and %s are %.2f um apart" [$west getName] [$east getName] $gap]
        }
        lappend line "[$west getOrient]/[$east getOrient] [format %.2f $gap] um"
    }
    dict set rows $row $line
}
result macro_rows [expr {[llength $row_faults] == 0}] \
    [expr {[llength $row_faults] ? [join $row_faults {; }] : "pairs facing, south [dict get $rows south], north [dict get $rows north]"}]

# reserved bands: two M6 blockages across the die, a third of the tracks,
# each one strap pitch in from the core, at the same heights when the slice
# is flipped north to south, and free of every M6 shape of the slice
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
set band_faults {}
set reserved 0
foreach band $bands {
    lassign $band low high left right
    set reserved [expr {$reserved + round([um [expr {$high - $low}]] / $band_pitch)}]
    if {$left > [$die xMin] || $right < [$die xMax]} {
        lappend band_faults "a band does not span the die"
    }
}
set tracks [expr {int([um [$die dy]] / $band_pitch)}]
if {[llength $bands] != 2} {
    lappend band_faults "[llength $bands] bands"
} else {
    lassign $bands south north
    if {abs(([lindex $south 0] - [$die yMin]) - ([$die yMax] - [lindex $north 1])) > 1 ||
        [lindex $south 1] - [lindex $south 0] != [lindex $north 1] - [lindex $north 0]} {
        lappend band_faults "the bands are not symmetric about the middle"
    }
    if {[um [expr {[lindex $south 0] - [$core yMin]}]] < $strap_pitch || [um [expr {[$core yMax] - [lindex $north 1]}]] < $strap_pitch} {
        lappend band_faults "a band starts less than $strap_pitch um inside the core"
    }
}
if {3 * $reserved < $tracks} {
    lappend band_faults "$reserved of $tracks M6 tracks reserved, under a third"
}
# layer and y range of each routed segment of a net
proc wire_segments {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $found }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend found [list [$shape getTechLayer] [$shape yMin] [$shape yMax]]
        }
    }
    return $found
}
proc in_band {box} {
    foreach band $::bands {
        lassign $band low high
        if {[$box yMax] > $low && [$box yMin] < $high} { return 1 }
    }
    return 0
}
set shapes 0
set straps_beside {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[in_band $box]} { incr shapes }
            foreach band $bands {
                lassign $band low high
                if {[$box yMax] <= $low} { dict set straps_beside "$low below" 1 }
                if {[$box yMin] >= $high} { dict set straps_beside "$high above" 1 }
            }
        }
    }
    foreach segment [wire_segments $net] {
        lassign $segment layer low high
        if {$layer ne $m6} continue
        foreach band $bands {
            if {$high > [lindex $band 0] && $low < [lindex $band 1]} { incr shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6 && [in_band $box]} { incr shapes }
        }
    }
}
if {$shapes} {
    lappend band_faults "$shapes M6 shapes inside the bands"
}
if {[dict size $straps_beside] != 2 * [llength $bands]} {
    lappend band_faults "a band lacks M6 straps on one side"
}
result reserved_bands [expr {[llength $band_faults] == 0}] \
    [expr {[llength $band_faults] ? [join $band_faults {; }] : [format "%d of %d M6 tracks in %s um, no M6 shape inside, straps on both sides" \
        $reserved $tracks [join [lmap band $bands { format "%.3f-%.3f" [um [lindex $band 0]] [um [lindex $band 1]] }] {, }]]}]

# pins: every signal pin on M4 at the east edge, the stream, command,
# status and test pins in the north band, the line pins in the south band
set pin_faults {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr counted
            if {[[$box getTechLayer] getName] ne "M4" || [$box xMax] != [$die xMax]} {
                lappend pin_faults "$name is off the east edge or M4"
            }
            set band ""
            if {[regexp {^(in_|cmd_|sts_|mbist_|scan_)} $name]} { set band [lindex $bands 1] }
            if {[regexp {^line_} $name]} { set band [lindex $bands 0] }
            if {$band ne "" && ([$box yMin] < [lindex $band 0] || [$box yMax] > [lindex $band 1])} {
                lappend pin_faults "$name lies outside its band"
            }
        }
    }
}
result pins [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 4] {; }]" : "$counted signal pins on M4 at the east edge, in their bands"}]

# scan chains, traced from scan_in to scan_out through buffers
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm PORT] }
        }
    }
    return $found
}
set scan_faults {}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    set tail ""
    set ended ""
    while {1} {
        set loads [loads_through_buffers $net]
        set next [lsearch -all -inline -index 1 -exact $loads SI]
        if {[llength $next] == 0} {
            set ended [lsearch -all -inline -index 1 -exact $loads PORT]
            break
        }
        if {[llength $next] > 1} {
            lappend scan_faults "chain $chain forks after $length flops"
            break
        }
        incr length
        set tail [lindex $next 0 0]
        set net [[$tail findITerm QN] getNet]
    }
    if {[llength $ended] != 1 || [[lindex $ended 0 0] getName] ne "scan_out\[$chain\]"} {
        lappend scan_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$tail ne "" && [regexp -nocase {sync} [$tail getName]]} {
        lappend scan_faults "chain $chain ends on [$tail getName], a synchronizer stage"
    }
    lappend lengths $length
    incr on_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr scan_flops }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend scan_faults "[$inst getName] is a flop without scan"
    }
}
if {[llength $lengths] != $chain_count} {
    lappend scan_faults "[llength $lengths] chains, not $chain_count"
} elseif {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths] > $chain_balance_pct} {
    lappend scan_faults "chains of $lengths flops differ by over $chain_balance_pct%"
}
if {$on_chains != $scan_flops} {
    lappend scan_faults "$on_chains flops on chains, $scan_flops scan flops"
}
result scan_chains [expr {[llength $scan_faults] == 0}] \
    [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 4] {; }] : "$chain_count chains of [join $lengths {, }] flops, all $scan_flops scan flops, none ending on a synchronizer"}]

# routing layers: the flow's scripts route up to M6, and no wire of a
# routed design lies above it
set layer_faults {}
foreach script [glob flow/slice/*.tcl] {
    set input [open $script r]
    foreach line [split [read $input] \n] {
        if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> high] && $high ne $top_layer} {
            lappend layer_faults "[file tail $script] routes signals to $high"
        }
        if {[regexp {set_routing_layers.*-clock\s+\S+-(\S+)} $line -> high] && $high ne $top_layer} {
            lappend layer_faults "[file tail $script] routes the clock to $high"
        }
        if {[regexp {detailed_route.*-top_routing_layer\s+(\S+)} $line -> high] && $high ne $top_layer} {
            lappend layer_faults "[file tail $script] routes in detail to $high"
        }
    }
    close $input
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach segment [wire_segments $net] {
        if {[[lindex $segment 0] getRoutingLevel] > $top_level} { incr above }
    }
}
if {$above} {
    lappend layer_faults "$above wire shapes above $top_layer"
}
result routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join $layer_faults {; }] : "signals and clock up to $top_layer, no wire above"}]

if {$misses} {
    error "check_floorplan: $misses targets missed"
}
