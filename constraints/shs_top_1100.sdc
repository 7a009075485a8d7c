# Top constraints of the 1.1 GHz grade in ps and fF, for the mode in SIGNOFF_MODE (func
# when unset): release 1.1's constraints with sclk at 909 ps. hclk, the shift clocks and
# every port budget's share of its clock's period are unchanged; the reset and
# crossing bounds are one sclk period.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set periods {func {sclk 909 hclk 2000} shift {sclk 10000 hclk 10000}}
if {![dict exists $periods $mode]} {
  error "shs_top_1100.sdc: unknown mode $mode"
}

set sclk_period [dict get $periods func sclk]

# sclk and hclk
# In shift the tester drives both clocks from one source in phase, so they are
# timed together as one related pair.
create_clock -name sclk -period [dict get $periods $mode sclk] [get_ports sclk]
create_clock -name hclk -period [dict get $periods $mode hclk] [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode select
# scan_en is 0 in func, which holds the scan muxes and the clock gates' test pins
# on their functional side, and 1 in shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The metadata SRAMs have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
# The flow sources this file again once the clock tree is built, with
# ::clock_tree_built set to 1. at_mean_arrival then propagates the clocks and
# counts each budget from the mean arrival at the port registers.
source /opt/signoff/sdc.tcl

proc port_budget {pattern clock share} {
  set outside [at_mean_arrival $clock]
  set delay [expr {$share * [get_property [get_clocks $clock] period]}]
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# West edge
port_budget qreq_* sclk 0.40

# South edge
port_budget qres_* sclk 0.50
port_budget ahb_* hclk 0.45
# The top's chain 0 starts on the AHB slave's flops, so scan_in[0] counts from hclk.
# Every other scan input and every scan output is on sclk.
set sclk_scan_ports [list scan_en scan_out*]
for {set bit 1} {$bit < 44} {incr bit} {
  lappend sclk_scan_ports "scan_in\[$bit\]"
}
port_budget $sclk_scan_ports sclk 0.40
port_budget [list "scan_in\[0\]"] hclk 0.40

# Notch edges
port_budget l1_* sclk 0.35
port_budget l2_* sclk 0.50

# Resets
# srst_n and hrst_n are asynchronous at the pins and enter two-flop synchronizers.
# Each gets a zero input delay on its own clock only so that the timer starts paths
# at the pin and the first synchronizer stage is a constrained endpoint. The bound
# below takes the place of a clocked budget.
set_input_delay 0 -clock sclk [get_ports srst_n]
set_input_delay 0 -clock hclk [get_ports hrst_n]
# The pin to the first stage is bounded by one sclk period, whatever the clock latency.
set_max_delay $sclk_period -ignore_clock_latency -from [get_ports {srst_n hrst_n}]
# No hold check on the reset pins, since they change with no relation to either clock.
set_false_path -hold -from [get_ports {srst_n hrst_n}]

# Register crossing between hclk and sclk
if {$mode eq "func"} {
  # The clocks are asynchronous in func. Address, data and write flag are held
  # stable under a four-phase handshake whose request and acknowledge pass
  # two-flop synchronizers, so a crossing path is bounded by one sclk period.
  set_max_delay $sclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sclk]
  # The same bound for read data and status going back to hclk.
  set_max_delay $sclk_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks hclk]
  # No hold check across the asynchronous crossing.
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks sclk]
  # No hold check across the asynchronous crossing, the other way.
  set_false_path -hold -from [get_clocks sclk] -to [get_clocks hclk]
}
