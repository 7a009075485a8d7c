# What the routed ECO's hold repair costs at another margin, on the routed shs_part
#
# A record, not a stage: it reads the routed database and the extracted wires that the
# routed ECO read, lists the hold endpoints under each margin of HOLD_WHATIF_MARGINS at
# each corner before repair, then repairs setup and hold as the routed ECO does at the
# margin HOLD_WHATIF_MARGIN and counts the hold cells that this puts in. It writes only
# its reports, under HOLD_WHATIF_DIR; no database, DEF or route.

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $build/8_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use

set margin $::env(HOLD_WHATIF_MARGIN)
set out_dir $::env(HOLD_WHATIF_DIR)
file mkdir $out_dir

# The wires that the routed ECO extracted from this database
if {![file exists $build/8_eco_routed.spef]} {
  error "no $build/8_eco_routed.spef: run the routed ECO first"
}
read_spef $build/8_eco_routed.spef
read_repair_constraints

set top_margin [tcl::mathfunc::max {*}[split $::env(HOLD_WHATIF_MARGINS) ,]]

# Hold endpoints under each margin before repair, at each corner, with their slack in ps
set ends [open $out_dir/endpoints_before.txt w]
puts $ends "# corner slack_ps endpoint (func, before the routed ECO's repair)"
foreach timing_corner [sta::corners] {
  set name [$timing_corner name]
  foreach {path_end} [find_timing_paths -path_delay min -corner $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $top_margin] {
    set slack [$path_end slack]
    set pin [get_full_name [$path_end pin]]
    puts $ends [format "%s %.2f %s" $name [sta::time_sta_ui $slack] $pin]
  }
}
close $ends

# The routed ECO's port buffers, so that the repair sees the same inputs
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] eq $clock_port || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set logic 1
    }
  }
  if {$logic} {
    set place [lmap value [lrange [[$port getBBox] ll] 0 1] {expr {$value / 1000.0}}]
    insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer -location $place -buffer_name port_buffer
  }
}
set_dont_touch [get_cells port_buffer*]

proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

repair_timing -setup -setup_margin $eco_setup_margin
set before [hold_cell_count]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $margin
set after [hold_cell_count]

set summary [open $out_dir/summary.txt w]
puts $summary "margin_ps $margin"
puts $summary "hold_cells_before $before"
puts $summary "hold_cells_inserted [expr {$after - $before}]"
close $summary
puts "hold what-if at $margin ps: [expr {$after - $before}] hold cells inserted"
