# Global route of shs_top after the tree, with repair on the routed wires

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set stage_corners $repair_corners
read_stage 6_cts
read_repair_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route
global_route -allow_congestion -verbose -congestion_report_file $build/reports/7_groute_congestion_first.rpt
estimate_parasitics -global_routing
report_slack_table $build/reports/7_groute_before_repair.rpt

# Repair on the routed wires, then the route again where cells moved
# No repair_design here: on the routed estimate it buffers every net that runs into or
# over a partition for sharper edges, which no limit asks for, and put 27,000 buffers
# into the band. The tree stage has already repaired slew and load.
repair_timing -setup -setup_margin $groute_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $groute_hold_margin
set_dont_use $dont_use
global_connect
detailed_placement
check_placement -verbose
global_route -allow_congestion -verbose \
  -guide_file $build/7_groute.guide \
  -congestion_report_file $build/reports/7_groute_congestion.rpt
save_stage 7_groute

estimate_parasitics -global_routing
report_stage_timing $build/reports/7_groute_timing.rpt
report_tree $build/reports/7_groute_clock.rpt
