# Synthesis of one level: [SYNTH_DEFINES='NAME ...'] gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES...

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
if {$level ni {shs_part shs_top} || $out_dir eq "" || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl shs_part|shs_top OUT_DIR RTL_FILES..."
}
set threads $::env(SYNTH_THREADS)
set vts $::env(SYNTH_VTS)

set_thread_count $threads

# Libraries at SS
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library, found: $found"
    }
    read_liberty $found
  }
}

# Macros last, since the first library sets the units
set macros {fakeram7_64x256}
if {$level eq "shs_top"} {
  lappend macros fakeram7_64x28
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Layout figures
set lef_tags {LVT L RVT R SLVT SL}
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef -library $kit/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# Cells kept out of the netlist
# The xp and x1p cells are barred as in the kit's flow setup. DFFHQx4 and DFFLQx4
# have no scan twin, and scan flops and clock gates come from the layout's scan
# step and the RTL wrapper only. The wrapper's gate stays usable, since synthesis
# infers no gates of its own here.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG*}
# Flops, latches and clock gates stay off SLVT, since the late kit update bans
# them and the swaps would count against its resize budget.
if {"SLVT" in $vts} {
  lappend barred DFF*_SL DHL*_SL DLL*_SL
}
set_dont_use $barred
unset_dont_use ICGx1_ASAP7_75t_R

# Registers as written, for the rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in name only, so cells count by unit
set_keep_hierarchy -all -across

# Sources, with the macros of SYNTH_DEFINES (a revision of the specification)
set blackboxes {}
if {$level eq "shs_top"} {
  set blackboxes {-blackbox shs_part}
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $level {*}$blackboxes {*}$defines {*}$rtl_files

# Constraints in the functional mode: the level's own, or SYNTH_SDC where a grade names
# another
set ::env(SIGNOFF_MODE) func
set sdc constraints/$level.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_count 20 > $out_dir/paths.txt
report_worst_slack > $out_dir/slack.txt
report_checks -from [get_cells -filter "ref_name =~ fakeram7_*" *] -path_count 8 > $out_dir/sram_paths.txt

write_netlist -flat -paths $out_dir/$level.v
