# TAP PINS
# The tester owns 40% of the TCK period on each side (16 ns of 40 ns).
set_input_delay {*}$tap_outside -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 16000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]
