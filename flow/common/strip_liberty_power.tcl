# usage: tclsh strip_liberty_power.tcl IN.lib OUT.lib
# Drops every power and leakage group and attribute, so that the power check
# counts the macro at its specified figure alone. Timing groups are left as they are.
lassign $argv source target

set input [open $source r]
set text [read $input]
close $input

set kept {}
set skip_depth 0
set dropped 0
foreach line [split $text \n] {
    if {$skip_depth > 0} {
        incr skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
        incr dropped
        set skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*\w*leakage_power\w*\s*:} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}

if {$dropped == 0} {
    puts stderr "strip_liberty_power: no power or leakage found in $source"
    exit 1
}
foreach line $kept {
    if {[regexp {power\w*\s*[(:]} $line]} {
        puts stderr "strip_liberty_power: power is still in $target: [string trim $line]"
        exit 1
    }
}

set output [open $target w]
puts -nonewline $output [join $kept \n]
close $output
puts "strip_liberty_power: $dropped groups and attributes dropped from [file tail $source]"
