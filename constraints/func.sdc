# CORE CLOCK
create_clock -name clk -period 1250 [get_ports clk]

# REGISTER CLOCK
# clk_reg is clk gated by reg_clken, which is high in every other cycle, so it
# rises on edges 1 and 5 of clk and falls on edge 2. The gate is found by its
# instance and cell, which keep their names from synthesis to layout.
set register_gate [get_cells -filter "ref_name =~ ICG*" *u_regs*u_clock_gate*u_icg]
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $register_gate -filter "direction == output"]

# SENSOR CLOCK
create_clock -name clk_sensor -period 40000 [get_ports clk_sensor]

# ALL CLOCKS
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# FUNCTIONAL MODE
# Scan enable is low outside shift, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low outside test, so resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

proc budget {direction reference latest ports} {
  set_${direction}_delay {*}$reference -max $latest $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

# Ingress
budget input $core 500 [get_ports {ing_valid ing_data[*]}]
budget output $core 500 [get_ports ing_ready]

# CHI SNP
budget input $core 812 [get_ports {snp_flitv snp_flit[*]}]
budget output $core 560 [get_ports snp_lcrdv]

# CHI RSP out
budget output $core 812 [get_ports {rspout_flitv rspout_flit[*]}]
budget input $core 560 [get_ports rspout_lcrdv]

# CHI REQ
budget output $core 560 [get_ports {req_flitv req_flit[*]}]
budget input $core 560 [get_ports req_lcrdv]

# CHI RSP in
budget input $core 560 [get_ports {rspin_flitv rspin_flit[*]}]
budget output $core 560 [get_ports rspin_lcrdv]

# CHI DAT in
budget input $core 560 [get_ports {datin_flitv datin_flit[*]}]
budget output $core 560 [get_ports datin_lcrdv]

# CHI DAT out
budget output $core 560 [get_ports {datout_flitv datout_flit[*]}]
budget input $core 560 [get_ports datout_lcrdv]

# CHI link activation
budget output $core 560 [get_ports {link_tx_activereq link_rx_activeack}]
budget input $core 560 [get_ports {link_tx_activeack link_rx_activereq}]

# Notification
budget output $core 625 [get_ports {ntf_valid ntf_data[*]}]
budget input $core 625 [get_ports ntf_ready]

# Power controller
budget output $core 500 [get_ports {pmc_temp_code[*] pmc_temp_valid pmc_alarm}]

# Register clock phase
budget input $core 500 [get_ports reg_clken]

# AXI4-Lite
budget input $register 1000 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                                        axi_bready axi_arvalid axi_araddr[*] axi_rready}]
budget output $register 1000 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                                         axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# Scan
# Once the chains are stitched, scan_out is driven by functional flops in
# every cycle, so the scan ports keep the block's default budget here too.
budget input $core 500 [get_ports scan_in[*]]
budget output $core 500 [get_ports scan_out[*]]

# RESET
# rst_n is asserted asynchronously and reaches only the asynchronous clears of
# the reset synchronizers. Its release is bounded to one core period, and its
# hold is left to the synchronizers, which resolve a release near an edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SENSOR CROSSINGS
set sensor [get_full_name [get_cells -filter "ref_name == thermal_sensor" *]]

# valid changes on the sensor clock and enters the first stage of its own
# synchronizer. The bound of one core period keeps the wire short so that the
# synchronizer gets most of a cycle to resolve.
set_max_delay -ignore_clock_latency 1250 -through [get_pins $sensor/valid]
set_false_path -hold -through [get_pins $sensor/valid]

# alarm can change at any time and enters the first stage of its own
# synchronizer. The sensor's clk arc on alarm only gives the pin a start point,
# so the bound is on the wire through it. The synchronous clear of that stage
# keeps its ordinary setup and hold checks.
set_max_delay -ignore_clock_latency 1250 -through [get_pins $sensor/alarm]
set_false_path -hold -through [get_pins $sensor/alarm]

# code holds for at least 16 sensor cycles after valid and is loaded only on
# the synchronized rising edge of valid, two core cycles later at the earliest.
# One core period bounds the skew between its bits.
set_max_delay -ignore_clock_latency 1250 -through [get_pins $sensor/code[*]]
set_false_path -hold -through [get_pins $sensor/code[*]]
