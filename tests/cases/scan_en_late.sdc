# scan_en arrives 9.9 ns into the 10 ns shift period, which no scan enable tree can meet
set_input_delay {*}[at_mean_arrival clk] -max 9900 [get_ports scan_en]
