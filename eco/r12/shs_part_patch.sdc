# Arrivals at the patch's inputs: the registers' outputs early, the old next states late

create_clock -name patch -period 1000
set_input_delay 450 -clock patch [all_inputs]
set_input_delay 985 -clock patch [get_ports {grid_high[*] grid_low[*] inexact[*] pass_source_*}]
set_output_delay 0 -clock patch [all_outputs]
