# Partition constraints of release 1.1: those of release 1.0 with a minimum input delay

source [file join [file dirname [info script]] shs_part.sdc]

# Minimum input delay
# Release 1.0 gave the inputs no minimum delay outside, so every input register took
# hold cells inside each of the four partitions. Every input comes from a register of
# the top across the band, whose clock to output alone is over 25 ps at FF, through
# the band's wire and repeaters. The outside is now held to 50 ps at least. The top
# times that budget against the partition's timing model and repairs a short path on
# its own side, once for all four partitions where the net is broadcast.
set_input_delay {*}$outside -min 50 [all_inputs -no_clocks]
