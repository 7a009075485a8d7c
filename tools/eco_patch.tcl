# ECO patch onto the spare mix: gatesyn tools/eco_patch.tcl TOP OUT.v CELLS RTL...
# CELLS is a comma-separated list of the spare masters that the patch may use. With
# ECO_PATCH_SDC set, the patch is built against that file's arrivals.

set top [lindex $argv 0]
set out [lindex $argv 1]
set cells [lindex $argv 2]
set rtl [lrange $argv 3 end]
if {$top eq "" || $out eq "" || $cells eq "" || ![llength $rtl]} {
  error "usage: gatesyn tools/eco_patch.tcl TOP OUT.v CELL,CELL,... RTL..."
}
set_thread_count 1
set_keep_hierarchy -all

# Libraries at SS, the spare mix alone
set lib_dir $::env(ECO_KIT)/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use [split $cells ,]

read_rtl -top $top {*}$rtl
if {[info exists ::env(ECO_PATCH_SDC)] && $::env(ECO_PATCH_SDC) ne ""} {
  read_sdc $::env(ECO_PATCH_SDC)
  synthesize
} else {
  synthesize -goal area
}
report_cell_usage -flat > [file rootname $out].cells.txt
report_checks -path_count 5 > [file rootname $out].paths.txt
write_netlist -flat -noattr $out
