# Power at TT of a level in func, the top flat with its partitions, under one fixed
# input activity, so that two kits and extractions compare on the same assumption

set design $::env(K1_DESIGN)
set platform $::env(K1_PLATFORM)
set_thread_count $::env(K1_THREADS)

# Views and Liberty at TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macros {fakeram7_64x256}
if {$design eq "shs_top"} {
  lappend macros fakeram7_64x28
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt TT library, found: $found"
    }
    read_liberty $found
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists and parasitics
if {$design eq "shs_top"} {
  read_verilog $::env(K1_TOP_NETLIST)
}
read_verilog $::env(K1_PART_NETLIST)
# The partitions stay modules, so that each copy can read the partition's SPEF by its path.
link_design {*}[expr {$design eq "shs_top" ? "-hier" : ""}] $design
if {$design eq "shs_top"} {
  read_spef $::env(K1_TOP_SPEF)
  foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(K1_PART_SPEF)
  }
} else {
  read_spef $::env(K1_PART_SPEF)
}

# Clocks of func, and the activity at the inputs
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(K1_SDC)
set_propagated_clock [all_clocks]
set_power_activity -input -activity $::env(K1_ACTIVITY) -duty 0.5
report_power

# Groups in W: internal, switching, leakage, total
set handle [open $::env(K1_OUT) w]
puts $handle "design $design activity $::env(K1_ACTIVITY)"
set values [sta::design_power [sta::cmd_corner]]
foreach group {total sequential combinational clock macro pad} {
  puts $handle "group $group [join [lrange $values 0 3] { }]"
  set values [lrange $values 4 end]
}
foreach macro $macros {
  puts $handle "macro $macro [llength [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]]"
}
close $handle
puts [exec cat $::env(K1_OUT)]
