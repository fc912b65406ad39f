read_db $::env(STAGE_DIR)/pdn.odb
source flow/top/bump_array.tcl

# Feed points lie on the M9 straps of the bump's net under its 16 um pad, 4 um apart along each strap.
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set half_pad 8.0
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
set bump_points {VDD {} VSS {}}
foreach site [bump_sites] {
    lassign $site net x y
    set landed 0
    set here {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set left [ord::dbu_to_microns [$box xMin]]
            set right [ord::dbu_to_microns [$box xMax]]
            set bottom [ord::dbu_to_microns [$box yMin]]
            set top [ord::dbu_to_microns [$box yMax]]
            if {$right <= $x - $half_pad || $left >= $x + $half_pad} continue
            if {$top <= $y - $half_pad || $bottom >= $y + $half_pad} continue
            set center [expr {($left + $right) / 2.0}]
            foreach step {-6.0 -2.0 2.0 6.0} {
                set along [expr {$y + $step}]
                if {$along < $bottom || $along > $top} continue
                dict lappend points $net [list $center $along]
                lappend here [list $center $along]
                incr landed
            }
        }
    }
    if {!$landed} {
        error [format "bump %s at (%.3f, %.3f) has no M9 strap of its net under it" $net $x $y]
    }
    dict incr pads $net
    dict lappend bump_points $net $here
}

# sources for the sign-off configuration, a bump to a line
set toml [open $::env(STAGE_DIR)/bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set lines [lmap bump [dict get $bump_points $net] {
        join [lmap point $bump { format {["M9", %.3f, %.3f]} {*}$point }] ", "
    }]
    puts $toml "sources.$net = \[\n    [join $lines ",\n    "],\n\]"
}
close $toml

# the same points for the grid analysis, as x, y, size and volts
foreach net {VDD VSS} volts {0.70 0.0} {
    set vsrc [open $::env(STAGE_DIR)/bumps_$net.csv w]
    foreach point [dict get $points $net] {
        puts $vsrc [format "%.3f, %.3f, 1.6, %.2f" {*}$point $volts]
    }
    close $vsrc
}

set report [open $::env(STAGE_DIR)/bumps.txt w]
foreach net {VDD VSS} {
    puts $report [format "%s: %d bumps, %d feed points" $net [dict get $pads $net] [llength [dict get $points $net]]]
}
close $report
