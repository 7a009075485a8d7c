# Fill, then detailed route on the global route's guides

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $build/7_groute.odb
read_repair_constraints
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set reports $build/reports
file mkdir $reports

# Fill
# Fill goes in before the route, so that the router sees the decaps' M1 and no wire has
# to give way to them afterwards.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
connect_supplies

save_stage 8_route

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set in [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $in]]
  close $in
}
set out [open $reports/route_summary.rpt w]
puts $out "router_violations $violations"
close $out
if {$violations > 0} {
  error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
