# Scan chains of shs_top stitched again on the clock trees, hclk flops at the head of chain 0

source [file dirname [info script]]/../scan_order.tcl
set block [ord::get_db_block]
set scan_order::block $block

# Flops by clock
set domains {}
foreach clock {hclk sclk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}
set lockup [$block findInst scan_lockup_0]
if {$lockup eq "NULL"} {
  error "scan_reorder: no lockup latch scan_lockup_0"
}

# Chain ends, then every link cut, the lockup latch's too
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [scan_order::head_net "scan_in\[$chain\]"]
  lappend tails [scan_order::tail_sink "scan_out\[$chain\]"]
}
set all_flops [concat [dict get $domains hclk] [dict get $domains sclk]]
scan_order::cut_links $all_flops
set latch_in [$lockup findITerm D]
set net [$latch_in getNet]
if {$net ne "NULL"} {
  $latch_in disconnect
  scan_order::prune $net
}
scan_order::prune [[$lockup findITerm Q] getNet]

# New order: the hclk flops from the first scan input's pin, then the sclk flops from there
set start [[[$block findBTerm "scan_in\[0\]"] getBBox] ll]
set hclk_order [scan_order::order_flops [dict get $domains hclk] $start]
set sclk_order [scan_order::order_flops [dict get $domains sclk] [scan_order::center [lindex $hclk_order end]]]
set order [concat $hclk_order $sclk_order]
set hclk_count [llength $hclk_order]
if {[llength $order] != [llength $all_flops]} {
  error "scan_reorder: [llength $order] of [llength $all_flops] flops ordered"
}

# The last hclk flop feeds the lockup latch, and a synchronizer's first stage must feed
# nothing but its second, so such a flop trades places with the one before it.
set last [expr {$hclk_count - 1}]
if {$hclk_count > 1 && [string match $scan_no_end [string map {\\ {}} [[lindex $order $last] getName]]]} {
  set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
}
set chains [scan_order::cut $order $scan_chains]
if {$hclk_count >= [llength [lindex $chains 0]]} {
  error "scan_reorder: $hclk_count hclk flops do not fit the head of chain 0"
}
set fixed {}
foreach flops $chains {
  if {[string match $scan_no_end [string map {\\ {}} [[lindex $flops end] getName]]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  lappend fixed $flops
}
set chains $fixed

# Stitch
# The lockup latch is clocked by the last hclk flop's clock and placed beside it.
set report [open $build/reports/scan_chains_cts.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [lindex $heads $chain]
  set position 0
  foreach flop $flops {
    if {$chain == 0 && $position == $hclk_count} {
      set launch [lindex $flops [expr {$position - 1}]]
      [$lockup findITerm CLK] disconnect
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      $lockup setLocation {*}[$launch getLocation]
      $lockup setPlacementStatus PLACED
      scan_order::attach $latch_in $previous
      set previous [scan_order::output_net [$lockup findITerm Q] "scan_[$lockup getId]_Q"]
      puts $report "chain $chain lockup [$lockup getName]"
    }
    scan_order::attach [$flop findITerm SI] $previous
    set previous [scan_order::output_net [$flop findITerm QN] "scan_[$flop getId]_QN"]
    incr position
  }
  scan_order::attach [lindex $tails $chain] $previous
  puts $report "chain $chain length [llength $flops] scan_in\[$chain\] [join [lmap flop $flops {$flop getName}] { }] scan_out\[$chain\]"
}
close $report

lassign [scan_order::crossings $chains] leaf_changes branch_changes
set lengths [lmap flops $chains {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_reorder: [llength $order] flops ($hclk_count on hclk) in $scan_chains chains of $shortest to $longest,\
  $leaf_changes links change leaf and $branch_changes change gate branch"
if {$longest - $shortest > $scan_balance * $longest} {
  error "scan chain lengths differ by over 10%"
}
