# One export-port register clocked 50 ps late, past the release target of 30 ps from the mean at SS.
set late_pin [get_pins {u_intake.capture_data[5]$_DFFE_PP_/CLK}]
set clock_net [get_nets -of_objects $late_pin]
set driver [get_pins -of_objects $clock_net -filter "direction == output"]
set_assigned_delay -net -rise -from $driver -to $late_pin 50
set_assigned_delay -net -fall -from $driver -to $late_pin 50
