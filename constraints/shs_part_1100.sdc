# Partition constraints of the 1.1 GHz grade in ps and fF, for the mode in SIGNOFF_MODE
# (func when unset): release 1.1's constraints at a period of 909 ps, with every port
# budget the same share of the period

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set periods {func 909 shift 10000}
if {![dict exists $periods $mode]} {
  error "shs_part_1100.sdc: unknown mode $mode"
}
set period [dict get $periods $mode]

# sclk
create_clock -name sclk -period $period [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Mode select
# scan_en is 0 in func, which holds the scan muxes and the clock gates' test pins
# on their functional side, and 1 in shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging SRAMs have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drive and load
# Timing views for the top are written with SHS_VIEWS set, because a driving cell on
# sclk would be counted into every arc of the view.
if {![info exists ::env(SHS_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# The flow sources this file again once the clock tree is built, with
# ::clock_tree_built set to 1. at_mean_arrival then propagates the clocks and
# counts each budget from the mean arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Every partition port runs from a flop to a flop across the edge. Outside lies the
# top's register and up to about 300 um of band wire to the farthest partition
# (the fill broadcast from the metadata banks to P0), roughly 55 ps of clock to
# output and 250 ps of repeated wire at SS. Inside lies only the pin wire and the
# register at the edge, about 150 ps. At 909 ps half the period on each side still
# covers both, so the outside gets 50% on inputs and on outputs, as at 1.0 GHz.
set budget [expr {0.50 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The top drives srst_n from a reset register beside the pin, so its outside share
# is a quarter of the period and the rest is left for the reset tree inside.
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports srst_n]

# Minimum input delay
# Every input comes from a register of the top across the band, whose clock to output
# alone is over 25 ps at FF. The outside is held to 5% of the period at least (45.45 ps
# in func, 50 ps in shift, where it is 0.5%), as in release 1.1. The top times that
# budget against the partition's timing model.
set min_shares {func 0.05 shift 0.005}
set_input_delay {*}$outside -min [expr {[dict get $min_shares $mode] * $period}] [all_inputs -no_clocks]
