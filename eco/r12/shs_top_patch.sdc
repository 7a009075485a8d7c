# Arrivals at the patch's inputs: ports and registers early, the old next state late

create_clock -name patch -period 2000
set_input_delay 1200 -clock patch [all_inputs]
set_input_delay 1985 -clock patch [get_ports {rdata[*]}]
set_output_delay 0 -clock patch [all_outputs]
