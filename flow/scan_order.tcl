# Scan chains reordered on the clock tree, shared by both levels
#
# The chains are first stitched by location, before the tree exists, so neighbours in a
# chain often hang on different leaf buffers or clock-gate branches, and each such link
# needs hold cells for the skew between them. Once the tree is built we cut every link
# and stitch again: a chain visits one gate branch at a time, and within the branch one
# leaf buffer at a time, so that almost every link has its launch and capture flop on
# the same leaf. Port buffers and the chain ends' pins stay as they were.

namespace eval scan_order {
  variable block
  variable dbu
}

proc scan_order::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Placement's repair may have put buffers or pairs of inverters on a link. A chain end
# is followed through buffers only, so that it never stops between two inverters.
proc scan_order::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_order::is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc scan_order::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_order::sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_order::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_order: [$inst getName] has no output"
}

proc scan_order::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "scan_order: [$inst getName] has no input"
}

# Leaf buffer and gate branch of a flop: the driver of its clock pin, and the first clock
# gate above it (or the clock port, for flops on no gate)
proc scan_order::clock_place {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_order: [$flop getName] has no clock"
  }
  set leaf [driver $net]
  if {$leaf eq "NULL"} {
    return [list port port]
  }
  set leaf [$leaf getInst]
  set inst $leaf
  while {![is_gate $inst]} {
    set input [[input_iterm $inst] getNet]
    set up [driver $input]
    if {$up eq "NULL"} {
      return [list [$leaf getName] port]
    }
    set inst [$up getInst]
  }
  return [list [$leaf getName] [$inst getName]]
}

proc scan_order::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy nearest-neighbour walk through ITEMS, each {key x y}, from point FROM
proc scan_order::walk {items from} {
  set left $items
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set d [distance [lrange $item 1 2] $from]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $left $best]
    lappend ordered [lindex $item 0]
    set from [lrange $item 1 2]
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Open path through ITEMS, each {key x y}, shortened by reversing stretches of it while
# that gains length (2-opt). The first item stays first.
proc scan_order::untangle {items} {
  set count [llength $items]
  set points [lmap item $items {lrange $item 1 2}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set before [distance $a $b]
        set after [distance $a $c]
        if {$j + 1 < $count} {
          set d [lindex $points [expr {$j + 1}]]
          set before [expr {$before + [distance $c $d]}]
          set after [expr {$after + [distance $b $d]}]
        }
        if {$after < $before} {
          set first [expr {$i + 1}]
          set items [lreplace $items $first $j {*}[lreverse [lrange $items $first $j]]]
          set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $items
}

# Nearest-neighbour walk through ITEMS from point FROM, then untangled, as items
proc scan_order::route {items from} {
  set by_key [dict create]
  foreach item $items {
    dict set by_key [lindex $item 0] $item
  }
  return [untangle [lmap key [walk $items $from] {dict get $by_key $key}]]
}

proc scan_order::centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Flops in the order of their branches, leaves and places, starting near point FROM
proc scan_order::order_flops {flops from} {
  set by_branch [dict create]
  foreach flop $flops {
    lassign [clock_place $flop] leaf branch
    dict lappend by_branch $branch $leaf $flop
  }
  set branch_items {}
  dict for {branch pairs} $by_branch {
    set members {}
    foreach {leaf flop} $pairs {
      lappend members $flop
    }
    lappend branch_items [list $branch {*}[centroid $members]]
  }
  set order {}
  foreach branch_item [route $branch_items $from] {
    set branch [lindex $branch_item 0]
    set by_leaf [dict create]
    foreach {leaf flop} [dict get $by_branch $branch] {
      dict lappend by_leaf $leaf $flop
    }
    set leaf_items {}
    dict for {leaf members} $by_leaf {
      lappend leaf_items [list $leaf {*}[centroid $members]]
    }
    foreach leaf_item [route $leaf_items $from] {
      set flop_items {}
      foreach flop [dict get $by_leaf [lindex $leaf_item 0]] {
        lappend flop_items [list $flop {*}[center $flop]]
      }
      foreach flop_item [route $flop_items $from] {
        lappend order [lindex $flop_item 0]
        set from [lrange $flop_item 1 2]
      }
    }
  }
  return $order
}

# Links of CHAINS that change leaf, and those that change branch
proc scan_order::crossings {chains} {
  set leaves 0
  set branches 0
  foreach chain $chains {
    set previous {}
    foreach flop $chain {
      set place [clock_place $flop]
      if {[llength $previous]} {
        if {[lindex $place 0] ne [lindex $previous 0]} {
          incr leaves
        }
        if {[lindex $place 1] ne [lindex $previous 1]} {
          incr branches
        }
      }
      set previous $place
    }
  }
  return [list $leaves $branches]
}

# A net that lost its last load: its repair buffers and inverters go, back to the flop
# or latch that drives it, whose output is then left open
proc scan_order::prune {net} {
  variable block
  while {$net ne "NULL" && ![llength [sinks $net]] && ![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$source getInst]
    if {[is_repeater $inst] && ![string match port_buffer* [$inst getName]]} {
      set input [[input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    } else {
      $source disconnect
      odb::dbNet_destroy $net
      return
    }
  }
}

# Net that an output pin drives, made if the pin is open
proc scan_order::output_net {iterm name} {
  variable block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Head of a chain: the net from scan_in through its port buffers that feeds the chain
proc scan_order::head_net {port} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: no net on $port"
  }
  set net [$bterm getNet]
  while 1 {
    set loads [sinks $net]
    if {[llength $loads] != 1} {
      error "scan_order: $port reaches [llength $loads] pins at [$net getName], not one"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![is_buffer $inst]} {
      $load disconnect
      return $net
    }
    set net [[output_iterm $inst] getNet]
  }
}

# Tail of a chain: the pin that takes the last element's output toward scan_out, through
# any buffers that serve the port alone. It is cut from the old last element and returned.
# A buffer whose output also reaches logic stays where it is, since the flop's output
# feeds that logic too.
proc scan_order::tail_sink {port} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: no net on $port"
  }
  set sink $bterm
  set net [$bterm getNet]
  while {[llength [sinks $net]] + [llength [$net getBTerms]] == 1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "scan_order: nothing drives $port"
    }
    set inst [$source getInst]
    if {![is_buffer $inst]} {
      break
    }
    set sink [input_iterm $inst]
    set net [$sink getNet]
  }
  $sink disconnect
  prune $net
  return $sink
}

proc scan_order::attach {sink net} {
  if {[$sink getNet] ne "NULL"} {
    error "scan_order: a chain pin is still connected"
  }
  $sink connect $net
}

# Cut ORDER into COUNT chains whose lengths differ by at most one
proc scan_order::cut {order count} {
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  return $chains
}

# Every scan flop's scan input cut from its net, with the nets left without loads pruned
proc scan_order::cut_links {flops} {
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    set net [$scan_in getNet]
    if {$net ne "NULL"} {
      $scan_in disconnect
      prune $net
    }
  }
}
