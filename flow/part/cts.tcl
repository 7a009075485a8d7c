# Clock tree, then setup and hold repair at SS and FF with the tree's own latencies

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $build/5_place.odb
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
connect_supplies
detailed_placement

# Chains on the tree
if {$scan_reorder} {
  source $::env(PART_FLOW)/scan_reorder.tcl
}

# Budgets from the mean arrival
read_repair_constraints
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_tree $reports/cts_clock.rpt
report_slack_table $reports/cts_tree_slack.rpt

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold
# The kit's delay cells are barred with the other weak cells, but hold repair may use
# them. Every input has a minimum delay of 0 outside, so each input register needs
# about 50 ps of its own, which one delay cell gives in place of three or four buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
connect_supplies
detailed_placement
check_placement -verbose
check_macros

save_stage 6_cts

# Timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cell_mix $reports/cts_cells.rpt
report_slack_table $reports/cts_slack.rpt
