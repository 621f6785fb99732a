# LOOKUP AND POOLED LANES
# The dispatcher and the tensor cluster take 470 ps of the cycle on either side.
set west_inputs [get_ports -filter "direction == input" {lookup_* pooled_*}]
set west_outputs [get_ports -filter "direction == output" {lookup_* pooled_*}]
set_input_delay {*}$outside -max 470 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 470 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
