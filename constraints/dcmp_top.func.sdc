# core, apb and test clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ocv
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Memories that come with a typical view alone get twice the derate. They sit inside the slices, so this
# matches only where the slices are read flat.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# axi read and write masters
set outside [at_mean_arrival clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 530 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 590 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# apb slave and interrupt
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# test access port
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 5000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# scan ports, on each chain's clock
source [file join [file dirname [info script]] dcmp_top.scan.sdc]

# scan_en stays at 0 in functional operation and switches only in test, where the clocks run at the 10 ns shift
# period (timed in the shift mode). Its paths, into the slices too, get eight core periods (9.4 ns).
set_multicycle_path -setup 8 -from [get_ports scan_en]
# The hold check of the scan_en paths stays at the launch edge.
set_multicycle_path -hold 7 -from [get_ports scan_en]
# Its paths into the pclk and tck chains' flops get the same eight core periods. Without this they would fall
# under the one-period bound between the clocks below, which is meant for the synchronized crossings.
set_max_delay 9408 -from [get_ports scan_en] -to [get_clocks {pclk tck}]

# Gray-coded queue pointers and the request and acknowledge levels cross between the core and apb clocks. Bound
# them by the faster period, so that at most one bit of a pointer is in flight when the far side samples it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The mbist request and its status cross between the test and core clocks as levels through synchronizers. One
# core period keeps each crossing inside a single sampling edge.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Resets are asserted asynchronously and released through synchronizers. One core period bounds the spread of
# the release over the synchronizer stages, and there is no hold relation to an outside clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
