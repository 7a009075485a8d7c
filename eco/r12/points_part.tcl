# Patch points of the partition: patch port bit, then the base point it stands for

set patch_inputs [list format_n {qn u_l0.tag_data[268]}]
for {set p 0} {$p < 4} {incr p} {
  for {set b 0} {$b < 31} {incr b} {
    lappend patch_inputs reference_n\[[expr {31 * $p + $b}]\] [list qn u_l0.tag_data\[[expr {48 + 32 * $p + $b}]\]]
  }
  lappend patch_inputs grid_high\[$p\] [list d u_data.grid\[[expr {32 * $p + 31}]\]]
  lappend patch_inputs grid_low\[$p\] [list d u_data.grid\[[expr {32 * $p}]\]]
  lappend patch_inputs inexact\[$p\] [list d u_data.inexact\[$p\]]
  lappend patch_inputs tap_grid_high_n\[$p\] [list qn u_compare.grid\[[expr {32 * $p + 31}]\]]
  lappend patch_inputs tap_grid_low_n\[$p\] [list qn u_compare.grid\[[expr {32 * $p}]\]]
  lappend patch_inputs tap_inexact_n\[$p\] [list qn u_compare.inexact\[$p\]]
}
for {set i 0} {$i < 3} {incr i} {
  lappend patch_inputs tap_func_n\[$i\] [list qn u_compare.func\[$i\]]
}
for {set i 0} {$i < 16} {incr i} {
  lappend patch_inputs pass\[$i\] [list d u_compare.pass\[$i\]]
}

set patch_outputs {}
for {set p 0} {$p < 4} {incr p} {
  lappend patch_outputs grid_high_next\[$p\] [list d u_data.grid\[[expr {32 * $p + 31}]\]]
  lappend patch_outputs grid_low_next\[$p\] [list d u_data.grid\[[expr {32 * $p}]\]]
  lappend patch_outputs inexact_next\[$p\] [list d u_data.inexact\[$p\]]
}
for {set i 0} {$i < 16} {incr i} {
  lappend patch_outputs pass_next\[$i\] [list d u_compare.pass\[$i\]]
}
