# ECO patch onto the spare mix: gatesyn tools/eco_patch.tcl TOP OUT.v CELLS RTL
# CELLS is a comma-separated list of the spare masters that the patch may use.

lassign $argv top out cells rtl
if {$top eq "" || $out eq "" || $cells eq "" || $rtl eq ""} {
  error "usage: gatesyn tools/eco_patch.tcl TOP OUT.v CELL,CELL,... RTL"
}
set_thread_count 1

# Libraries at SS, the spare mix alone
set lib_dir $::env(ECO_KIT)/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use [split $cells ,]

read_rtl -top $top $rtl
synthesize -goal area
report_cell_usage -flat > [file rootname $out].cells.txt
write_netlist -flat -noattr $out
