# Top wires stay off the slices below M6, and on M6 they keep to the reserved
# bands, which the slice leaves free of its own M6.
proc slice_bands {master} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set taken {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m6} { lappend taken [list [$box yMin] [$box yMax]] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m6} { lappend taken [list [$box yMin] [$box yMax]] }
            }
        }
    }
    set bands {}
    set reached 0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low - $reached >= [ord::microns_to_dbu 20.0]} { lappend bands [list $reached $low] }
        set reached [expr {max($reached, $high)}]
    }
    if {[llength $bands] != 2} {
        error "expected two reserved M6 bands in [$master getName], found [llength $bands]"
    }
    return $bands
}

# Capacity is taken away in the global router, and obstructions over each
# slice's core keep the detailed router out. The slice's margin outside its
# core, where its pins lie, stays open. The obstructions are taken out again
# before the database is saved, because the top's supply vias land on the
# slice's M6 straps under them.
proc keep_off_slices {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set master [[ord::get_db] findMaster dcmp_slice]
    set bands [slice_bands $master]

    # core of the slice: the extent of its own M2 shapes
    set m2 [$tech findLayer M2]
    set core {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $m2} continue
        if {![llength $core]} {
            set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $core left bottom right top
        set core [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    lassign $core core_left core_bottom core_right core_top

    set keepouts {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set left [expr {[$box xMax] - $core_right}]
            set right [expr {[$box xMax] - $core_left}]
        } else {
            set left [expr {[$box xMin] + $core_left}]
            set right [expr {[$box xMin] + $core_right}]
        }
        set areas {}
        foreach layer {M2 M3 M4 M5} {
            lappend areas $layer [list $left [expr {[$box yMin] + $core_bottom}] $right [expr {[$box yMin] + $core_top}]]
        }
        set low [$box yMin]
        foreach band $bands {
            lassign $band band_low band_high
            lappend areas M6 [list [$box xMin] $low [$box xMax] [expr {[$box yMin] + $band_low}]]
            set low [expr {[$box yMin] + $band_high}]
        }
        lappend areas M6 [list [$box xMin] $low [$box xMax] [$box yMax]]
        foreach {layer area} $areas {
            set_global_routing_region_adjustment [lmap value $area {ord::dbu_to_microns $value}] -layer $layer -adjustment 1.0
            lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area]
        }
    }
    return $keepouts
}

# The router reaches most slice pins through M3 and M2 in the strip between
# the slice's own M2 and M3 and its pin edge, about 50 nm wide. Now and
# then a wire end there stands inside the end-of-line keep-out of the
# slice's obstruction, or two wires there meet, and the router gives up on
# it (two such markers, at line_data pins of slices 5 and 6, through four
# rounds). Keeping M2 off every slice's whole width took that strip from
# all pins and left hundreds of shorts, and so did a keep-out 1 um tall
# across the strip at a marker, which lay over the neighbouring pins'
# wires. So where a marker stays inside a slice's outline, the router is
# called once more, as it advises, going on from its wires; markers left
# after that get a keep-out on their layer just 60 nm round them, their
# nets lose their wires and are routed again, for up to two rounds.
proc slice_edge_markers {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster dcmp_slice]
    set input [open $report r]
    set text [read $input]
    close $input
    set found {}
    foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { lappend names $name }
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            set outline [$inst getBBox]
            if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
                lappend found [list $inst $box $layer $names]
            }
        }
    }
    return $found
}

# returns the markers left inside the slices' outlines
proc clear_slice_edge_markers {report label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round(0.06 * $dbu)}]
    set route_again [list detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1]
    set edge_blocks {}
    set markers [slice_edge_markers $report]
    if {[llength $markers]} {
        puts "$label: [llength $markers] router markers inside the slices' outlines; the router goes on from its wires"
        {*}$route_again
    }
    for {set round 1} {$round <= 2} {incr round} {
        set markers [slice_edge_markers $report]
        if {![llength $markers]} break
        global_route -start_incremental
        set rerouted {}
        foreach marker $markers {
            lassign $marker inst box layer names
            lassign $box x1 y1 x2 y2
            set outline [$inst getBBox]
            set keep [list [expr {max($x1 - $margin, [$outline xMin])}] [expr {$y1 - $margin}] \
                [expr {min($x2 + $margin, [$outline xMax])}] [expr {$y2 + $margin}]]
            lappend edge_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep]
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || $name in $rerouted} continue
                foreach iterm [$net getITerms] {
                    $iterm disconnect
                    $iterm connect $net
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                lappend rerouted $name
            }
            puts [format "%s: round %d, marker on %s in %s at %.3f %.3f um; kept off 60 nm round it" $label $round $layer \
                [$inst getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
        puts "$label: round $round, [llength $rerouted] nets routed again: [join $rerouted {, }]"
        global_route -end_incremental
        {*}$route_again
    }
    foreach edge_block $edge_blocks {
        odb::dbObstruction_destroy $edge_block
    }
    puts "$label: [llength $edge_blocks] local keep-outs used"
    return [llength [slice_edge_markers $report]]
}
