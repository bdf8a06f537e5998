# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# SENSOR CLOCK
create_clock -name clk_sensor -period 40000 [get_ports clk_sensor]

# ALL CLOCKS
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE
# Scan enable is high in shift. Every flop takes its scan input and every
# clock gate is forced on, so clk_reg is clk itself.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in shift, so the reset synchronizers are bypassed and a
# shift never resets the chains.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
# Every port, the scan ports and rst_n included, is timed against the shift clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# SENSOR CROSSINGS
set sensor [get_full_name [get_cells -filter "ref_name == thermal_sensor" *]]

# valid changes on the sensor clock and enters the first stage of its own
# synchronizer. The bound of one core period keeps the wire short so that the
# synchronizer gets most of a cycle to resolve.
set_max_delay -ignore_clock_latency 1250 -through [get_pins $sensor/valid]
set_false_path -hold -through [get_pins $sensor/valid]

# alarm can change at any time and enters the first stage of its own
# synchronizer. The sensor's clk arc on alarm only gives the pin a start point,
# so the bound is on the wire through it.
set_max_delay -ignore_clock_latency 1250 -through [get_pins $sensor/alarm]
set_false_path -hold -through [get_pins $sensor/alarm]

# code holds for at least 16 sensor cycles after valid and is loaded only on
# the synchronized rising edge of valid, two core cycles later at the earliest.
# One core period bounds the skew between its bits.
set_max_delay -ignore_clock_latency 1250 -through [get_pins $sensor/code[*]]
set_false_path -hold -through [get_pins $sensor/code[*]]
