# Patch points of the top: patch port bit, then the base point it stands for

set patch_inputs [list hsel {port ahb_hsel} htrans_1 {port ahb_htrans[1]} hready {port ahb_hready} \
  hwrite {port ahb_hwrite} reset_synced_n {qn u_reset.u_sync_hclk.stage2} running_n {qn u_reset.hclk_running}]
for {set i 0} {$i < 3} {incr i} {
  lappend patch_inputs hsize\[$i\] [list port ahb_hsize\[$i\]]
}
for {set i 0} {$i < 12} {incr i} {
  lappend patch_inputs haddr\[$i\] [list port ahb_haddr\[$i\]]
}
for {set i 0} {$i < 2} {incr i} {
  lappend patch_inputs state_n\[$i\] [list qn u_ahb.state\[$i\]]
  lappend patch_inputs rdata\[$i\] [list d u_ahb.ahb_hrdata\[$i\]]
}

set patch_outputs {}
for {set i 0} {$i < 2} {incr i} {
  lappend patch_outputs rdata_next\[$i\] [list d u_ahb.ahb_hrdata\[$i\]]
}
