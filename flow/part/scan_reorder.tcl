# Scan chains of shs_part stitched again on the clock tree

source [file dirname [info script]]/../scan_order.tcl
set block [ord::get_db_block]
set scan_order::block $block

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Chain ends, then every link cut
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [scan_order::head_net "scan_in\[$chain\]"]
  lappend tails [scan_order::tail_sink "scan_out\[$chain\]"]
}
scan_order::cut_links $flops

# New order from the first scan input's pin
set start [[[$block findBTerm "scan_in\[0\]"] getBBox] ll]
set order [scan_order::order_flops $flops $start]
if {[llength $order] != [llength $flops]} {
  error "scan_reorder: [llength $order] of [llength $flops] flops ordered"
}
set chains [scan_order::cut $order $scan_chains]

# Stitch
set report [open $build/scan_chains_cts.txt w]
puts $report "# Written by flow/part/scan_reorder.tcl: chain, length, flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  set previous [lindex $heads $index]
  foreach flop $chain {
    scan_order::attach [$flop findITerm SI] $previous
    set previous [scan_order::output_net [$flop findITerm QN] [$flop getName]_scan_qn]
  }
  scan_order::attach [lindex $tails $index] $previous
  puts $report "$index [llength $chain] [lmap flop $chain {$flop getName}]"
  incr index
}
close $report

lassign [scan_order::crossings $chains] leaf_changes branch_changes
set lengths [lmap chain $chains {llength $chain}]
puts "scan_reorder: [llength $flops] flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], $leaf_changes links change leaf and $branch_changes change gate branch"
