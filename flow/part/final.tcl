# Final database, DEF and netlist, then parasitics and routed timing at SS and FF

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $build/[expr {$routed_eco ? {8_eco} : {8_route}}].odb

# The DEF and database go out before extraction, which drops the router's patches.
set final $build/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def

# Netlist without fill and taps
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final/$design.v

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef

# Routed timing
read_repair_constraints
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_tree $reports/route_clock.rpt
report_cell_mix $reports/route_cells.rpt
report_slack_table $reports/route_slack.rpt
