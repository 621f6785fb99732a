# SCAN PINS
# The tester owns 40% of the core period on each side, 4 ns at the 10 ns shift period. scan_en and
# test_mode are held by case analysis in every mode, and their delays serve the flow, which leaves
# them free.
set scan_budget [expr {round(0.4 * $clk_period)}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
