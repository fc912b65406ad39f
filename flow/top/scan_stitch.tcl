set stage_input global_place
source flow/common/open_stage.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flops at their global placement, by clock
set domains [dict create clk {} pclk {} tck {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chains 32 to 35 take the core flops, 36 the apb flops and 37 the test
# access flops. Chains 0 to 31 are the slices' own.
set plan {clk {32 33 34 35} pclk {36} tck {37}}

# Chains by location. The flops of a clock are cut into horizontal strips of
# equal count, one a chain, and each strip is walked in rows of 5 um, east
# and west in turn, so the chains of a clock differ by one flop at most.
set row_height 5.0
set chains [dict create]
dict for {clock numbers} $plan {
    set flops [lsort -real -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    set count [llength $numbers]
    if {$total < $count} {
        error "scan_stitch: $total scan flops on $clock for $count chains"
    }
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set low [lindex $strip 0 2]
        set order {}
        set rows [dict create]
        foreach flop $strip {
            dict lappend rows [expr {int(([lindex $flop 2] - $low) / $row_height)}] $flop
        }
        foreach row [lsort -integer [dict keys $rows]] {
            set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
            foreach flop [lsort -real $direction -index 1 [dict get $rows $row]] {
                lappend order [lindex $flop 0]
            }
        }

        # A chain must not end on a synchronizer stage, whose output would
        # then reach a port beside its next stage.
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [regexp {\.stage\\?\[} [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
        }
        dict set chains [lindex $numbers $part] $order
    }
}

# stitch: scan_in to the first SI, QN to the next SI, the last QN to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {chain order} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set scan_in [$port getNet]
    if {$scan_in eq "NULL" || $scan_in eq ""} {
        set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $scan_in
    }
    [[lindex $order 0] findITerm SI] connect $scan_in
    for {set i 1} {$i < [llength $order]} {incr i} {
        [[lindex $order $i] findITerm SI] connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    }

    # The RTL ties scan_out low, behind a port buffer and a tie cell that
    # ports may share. The port leaves the tie cell, which goes once nothing
    # else reads it, and the last flop drives the port through a buffer.
    set tail [lindex $order end]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    while {1} {
        set drivers [lsearch -all -inline -exact -not [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
        if {[llength $drivers] != 1} {
            error "scan_stitch: [$net getName] has [llength $drivers] drivers"
        }
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            if {$buffer eq ""} {
                set port [$block findBTerm "scan_out\[$chain\]"]
                $port disconnect
                $port connect [odb::dbNet_create $block "scan_out_$chain"]
            } else {
                [$buffer findITerm A] disconnect
            }
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
            break
        }
        if {![string match BUF* $master]} {
            error "scan_stitch: scan_out\[$chain\] is driven by $master, not a tie cell"
        }
        set buffer $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
        [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
}
global_connect

foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    puts [format "scan_stitch: chain %d has %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# scan_en and the new loads get their buffer trees
estimate_parasitics -placement
repair_design

set stage_output stitch
source flow/common/save_stage.tcl
write_verilog $::env(STAGE_DIR)/stitch.v

# a copy without the scan outputs, for the equivalence check with scan_en at 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(STAGE_DIR)/stitch.func.v
