# Chains 0 to 35 run on clk, 36 on pclk and 37 on tck. Scan ports get a quarter of their clock's period each way.
foreach {clock chains} {clk {0 35} pclk {36 36} tck {37 37}} {
    set outside [at_mean_arrival $clock]
    set share [expr {0.25 * [get_property [get_clocks $clock] period]}]
    lassign $chains first last
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend scan_outputs [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$outside -max $share $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max $share $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}

# The enable is timed on clk. Each mode bounds its paths to pclk and tck registers apart, because it is held
# steady while the tester's clocks run.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.25 * [get_property [get_clocks clk] period]}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
