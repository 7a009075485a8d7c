# Global route, then repair on the routes' parasitics

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $build/6_cts.odb
read_repair_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use

set reports $build/reports
file mkdir $reports

# Route
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_slack_table $reports/groute_before_repair_slack.rpt

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $groute_hold_margin
set_dont_use $dont_use
connect_supplies
detailed_placement
global_route -end_incremental
check_placement -verbose
check_macros

# ASAP7 has no antenna rules, so nothing is repaired here, and any finding stops the stage.
set antenna_violations [check_antennas -report_file $reports/groute_antenna.rpt]
if {$antenna_violations > 0} {
  error "global route: $antenna_violations antenna violations, see $reports/groute_antenna.rpt"
}

save_stage 7_groute

# Timing on the routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_clock_tree $reports/groute_clock.rpt
report_cell_mix $reports/groute_cells.rpt
report_slack_table $reports/groute_slack.rpt
