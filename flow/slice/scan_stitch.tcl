set stage_input global_place
source flow/common/open_stage.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set chain_count 4
if {[llength $flops] < $chain_count} {
    error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# Chains by location. The flops are cut into four horizontal strips of equal
# count, and each strip is walked in rows of 5 um, east and west in turn, so
# the chains differ in length by one flop at most.
set flops [lsort -real -index 2 $flops]
set total [llength $flops]
set row_height 5.0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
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

    # A chain must not end on the first stage of a synchronizer, whose output
    # would then reach a port.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match -nocase *sync* [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    lappend chains $order
}

# stitch: scan_in to the first SI, QN to the next SI, the last QN to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $order 0] findITerm SI] connect $scan_in
    for {set i 1} {$i < [llength $order]} {incr i} {
        [[lindex $order $i] findITerm SI] connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    }

    # The RTL ties scan_out low, maybe behind a port buffer. The port leaves its
    # tie cell, which goes once nothing else reads it, and the last flop of the
    # chain drives the port through a buffer.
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
                if {[llength [$net getITerms]] > 1} {
                    error "scan_stitch: the tie cell of scan_out\[$chain\] has other loads"
                }
                odb::dbInst_destroy $driver
            } else {
                [$buffer findITerm A] disconnect
                if {[llength [$net getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                }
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
    puts [format "scan_stitch: chain %d has %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [$tail getName]]
}
global_connect

# scan_en and the new loads get their buffer trees
estimate_parasitics -placement
repair_design

set stage_output stitch
source flow/common/save_stage.tcl
write_verilog $::env(STAGE_DIR)/stitch.v

# a copy without the scan outputs, for the equivalence check with scan_en at 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}
write_verilog $::env(STAGE_DIR)/stitch.func.v
