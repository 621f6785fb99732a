# REMOTE REQUESTS AND RETURNED ROWS
# The collective engine sits across the die: requests get 640 ps outside, returned rows and shard
# credits arrive 590 ps into the cycle.
set east_inputs [get_ports -filter "direction == input" {request_* row_*}]
set east_outputs [get_ports -filter "direction == output" {request_*}]
set_input_delay {*}$outside -max 590 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 640 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
