# PORT BUDGET
# Each port meets a register of the top one cycle away. Outside the slice are that register, the wire
# across the channel and its buffers, so they take 60% of the period (706 ps at 1176 ps). The other 40%
# is left for the slice's own port register or output register and the wire to its pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.6 * $clk_period)}]

# LOOKUP AND POOLED LANES
set lane_inputs [get_ports -filter "direction == input" {lookup_* pooled_*}]
set lane_outputs [get_ports -filter "direction == output" {lookup_* pooled_*}]
set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $port_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# REQUESTS AND RETURNED ROWS
set remote_inputs [get_ports -filter "direction == input" {request_* row_*}]
set remote_outputs [get_ports -filter "direction == output" {request_*}]
set_input_delay {*}$outside -max $port_budget $remote_inputs
set_input_delay {*}$outside -min 0 $remote_inputs
set_output_delay {*}$outside -max $port_budget $remote_outputs
set_output_delay {*}$outside -min 0 $remote_outputs

# CROSSBAR
set hub_inputs [get_ports -filter "direction == input" {xbar_*}]
set hub_outputs [get_ports -filter "direction == output" {xbar_*}]
set_input_delay {*}$outside -max $port_budget $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs
set_output_delay {*}$outside -max $port_budget $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# CONFIGURATION, BIST AND RESET
set control_inputs [get_ports -filter "direction == input" {cfg_* bist_* rst_n slice_id*}]
set control_outputs [get_ports -filter "direction == output" {cfg_* bist_*}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# SCAN
# The chains leave through lockup latches in the top, and scan_en and test_mode come from its pins.
# They keep the same share, 6 ns outside at the 10 ns shift period.
set scan_inputs [get_ports -filter "direction == input" {scan_* test_mode}]
set scan_outputs [get_ports -filter "direction == output" {scan_*}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
