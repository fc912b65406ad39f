set stage_input stitch
source flow/common/open_stage.tcl
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}

# every endpoint and port constrained
set report $::env(STAGE_DIR)/checks_setup.[file rootname [file tail $::env(SDC_FILE)]].txt
check_setup -verbose > $report
set file [open $report r]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    lappend faults "constraints leave gaps, see $report"
}

# macros placed legally: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} {
    lappend faults "no macro found"
}

# every supply pin on its net, every supply net whole; cells are not on
# their rows yet, so the grid is checked as at the floorplan
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 10} {
    lappend faults "[expr {$loose - 10}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(STAGE_DIR)/checks_$net.rpt} message]} {
        lappend faults "$net grid: $message"
    }
}

foreach fault $faults {
    puts "checks: $fault"
}
if {[llength $faults]} {
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies pass"
