# Partition layout constraints of the 1.1 GHz grade: the grade's constraints, with room
# kept for metal-only changes at the compare register and the inexact flags

source [file join [file dirname [info script]] shs_part_1100.sdc]

# ECO reserve
# Release 1.2 kept 70 ps more setup than sign-off asks at these endpoints, where a change
# of revision 2's size lands when it is made on spare cells (two spare gates and their
# wires in front of each compare register bit, and a gate and the reference bits' added
# loads at the inexact flags). The grade keeps a reserve there, by a larger setup
# uncertainty at their clock pins. Its size comes from the trial that makes revision 2
# by release 1.2's metal-only ECO on the grade's layout of revision 1's netlists
# (make r13-trial). With release 1.2's 70 ps the trial's ECO took 130 ps from the
# compare register (119.4 ps of setup to -11.0 ps at SS) and 110 ps from the inexact
# flags, so the reserve is that cost with 10 ps to spare. Sign-off reads the grade's
# constraints without it.
set eco_reserve 140
set_clock_uncertainty -setup [expr {30 + $eco_reserve}] [get_pins {u_compare.pass*/CLK}]
set_clock_uncertainty -setup [expr {30 + $eco_reserve}] [get_pins {u_data.inexact*/CLK}]
