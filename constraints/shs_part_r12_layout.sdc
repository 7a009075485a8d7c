# Partition layout constraints of release 1.2's base: release 1.1's, with room kept for
# metal-only changes at the compare register

source [file join [file dirname [info script]] shs_part_r11.sdc]

# ECO reserve
# A change of a lane's answer puts two spare gates and their wires in front of each bit
# of the compare register, and loads the tap register's outputs with one more gate,
# which took up to 80 ps in trial ECOs. The layout keeps 70 ps more setup at that
# register than sign-off asks, by a larger setup uncertainty at its clock pins.
# Sign-off reads release 1.1's constraints.
set_clock_uncertainty -setup 100 [get_pins {u_compare.pass*/CLK}]

# The data stage's inexact flags take a gate and the reference bits' added loads, which
# took up to 100 ps in the same trials, and get the same reserve.
set_clock_uncertainty -setup 100 [get_pins {u_data.inexact*/CLK}]
