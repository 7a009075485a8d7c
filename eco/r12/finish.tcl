# Metal-only ECO, last step: database, netlist and parasitics of the spliced layout

source [file dirname [info script]]/common.tcl
read_views
read_def $::env(ECO_OUT)/final.def
set design $::env(ECO_DESIGN)
set final $::env(ECO_FINAL)
file mkdir $final

# The database goes out before extraction, which drops the router's patches.
write_db $final/$design.odb
file copy -force $::env(ECO_OUT)/final.def $final/$design.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/$design.v

extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $final/$design.spef
