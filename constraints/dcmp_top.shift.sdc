# every clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]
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

# The layout flow leaves scan_en free, so that registers behind clock gates keep their shift paths and get
# hold repair. Sign-off holds it at 1.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# functional ports, a fifth of the period each way
set outside [at_mean_arrival clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 2000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 2000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max 2000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 2000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# scan ports, on each chain's clock
source [file join [file dirname [info script]] dcmp_top.scan.sdc]

# Chains never cross clocks, but the top's own registers are not in the slices' chains and keep their functional
# paths in this mode. The queue pointers, request levels and status bits between the clocks go through
# synchronizers as in functional operation, so each crossing is bounded by one shift period.
foreach {launch capture} {clk pclk pclk clk tck clk clk tck} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Resets are asserted asynchronously and released through synchronizers, with no hold relation to a tester clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
