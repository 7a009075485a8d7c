# Clock trees of shs_top, then setup and hold repair at SS and FF

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set stage_corners $repair_corners
read_stage 5_place
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Trees
# sclk reaches the top's registers, the SRAMs and the four partition pins, and hclk the
# AHB slave. The partitions' models carry their own insertion delay
# (max_clock_tree_path), which the tree builder subtracts, so each partition pin is
# clocked that much early and the registers on both sides of its edge line up.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# hclk delay to the sclk tree
# In shift the tester drives sclk and hclk from one source in phase, so the short hclk
# tree gets delay cells at its root until its registers' mean arrival meets that of the
# sclk registers. Without them every path between the two trees misses hold in shift
# by the difference, about 450 ps at SS.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
estimate_parasitics -placement
set hclk_pin [[ord::get_db_block] findBTerm hclk]
set hclk_place [lmap value [lrange [[$hclk_pin getBBox] ll] 0 1] {expr {$value / 1000.0}}]
set gap [expr {[mean_register_arrival sclk] - [mean_register_arrival hclk]}]
set delay_cells 0
# Settings may name a smaller delay cell for the last gap, once it is under one step of
# the large cell, so that hclk does not end up a whole step late.
set step 0
while {$gap > $hclk_delay_tolerance} {
  if {[incr delay_cells] > $hclk_delay_cells_max} {
    error "hclk still $gap ps ahead of sclk after $hclk_delay_cells_max delay cells"
  }
  set cell $hclk_delay_cell
  if {[info exists hclk_delay_fine_cell] && $step > 0 && $gap < $step} {
    set cell $hclk_delay_fine_cell
  }
  insert_buffer -net hclk -buffer_cell $cell -location $hclk_place -buffer_name hclk_delay
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_register_arrival sclk] - [mean_register_arrival hclk]}]
  if {$cell eq $hclk_delay_cell} {
    set step [expr {$before - $gap}]
  }
}
puts "hclk delay: $delay_cells cells of $hclk_delay_cell, hclk registers [format %.1f $gap] ps ahead of sclk's"
detailed_placement

# Chains on the tree
if {$scan_reorder} {
  source [file dirname [info script]]/scan_reorder.tcl
}

# Budgets from the mean arrival
read_repair_constraints
estimate_parasitics -placement
report_tree $build/reports/6_cts_tree.rpt

# Repair
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $setup_margin

# Hold, in func and then in shift, where the two trees meet on the crossing paths
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set ::SIGNOFF_MODE shift
unset_path_exceptions -from [get_clocks hclk] -to [get_clocks sclk]
unset_path_exceptions -from [get_clocks sclk] -to [get_clocks hclk]
read_sdc $::env(TOP_SDC)
repair_timing -hold -hold_margin $hold_margin
unset ::SIGNOFF_MODE
read_repair_constraints
set_dont_use $dont_use
global_connect
detailed_placement
check_placement -verbose

save_stage 6_cts

estimate_parasitics -placement
report_stage_timing $build/reports/6_cts_timing.rpt
report_tree $build/reports/6_cts_clock.rpt
