# Flat timing takes the mean clock arrival over every register of the block,
# the slices' own included, and at FF that lies about 21 ps after the mean
# of the top's registers, which is all that the top's stages and its
# sign-off see. The top's repairs therefore hold the AXI outputs against a
# minimum output delay lowered by FLAT_OUTPUT_HOLD, so that flat timing
# meets the budget too. Sign-off reads the constraints as written.
proc hold_outputs_for_flat_timing {} {
    source /opt/signoff/sdc.tcl
    set outputs [get_ports -filter "direction == output" axi_*]
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$::env(FLAT_OUTPUT_HOLD)}] $outputs
}
