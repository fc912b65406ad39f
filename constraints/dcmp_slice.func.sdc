# times in ps, loads in fF
source /opt/signoff/sdc.tcl

set period 1176.0
set port_share 0.7

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM Liberty is a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port environment
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 30 [all_outputs]

# Port paths keep 30% of the period inside the slice, counted from the
# mean clock arrival at the registers.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$port_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en stays at 0 in functional operation and switches only in test, where
# the clock runs at the 10 ns shift period (timed in the shift mode). Its
# paths get eight core periods (9.4 ns), no more than one shift period.
set_multicycle_path -setup 8 -from [get_ports scan_en]
# The hold check of the scan_en paths stays at the launch edge.
set_multicycle_path -hold 7 -from [get_ports scan_en]
