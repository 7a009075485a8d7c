# Spare-cell clusters, inserted after global placement at either level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $build/spares
file mkdir $spare_dir

# Masters
# The updated kit's Liberty no longer has the cells that it bans, but its LEF still does.
set spare_kinds {}
foreach {kind count} $spare_mix {
  lappend spare_kinds $kind
}
set masters [dict create tielo $spare_tie_low tiehi $spare_tie_high]
foreach kind $spare_kinds {
  dict set masters $kind [dict get $spare_masters $kind]
}
set banned {}
if {[info exists ::env(KIT_DONT_USE)]} {
  source $::env(KIT_DONT_USE)
  set banned $kit_banned_cells
}
dict for {kind name} $masters {
  if {[$db findMaster $name] eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
    error "spares: $name ($kind) is not in the kit's LEF and Liberty"
  }
  foreach pattern $banned {
    if {[string match $pattern $name]} {
      error "spares: $name ($kind) is banned by the kit update"
    }
  }
}

# Placed cells of each region
set regions [dict keys $spare_region_cells]
set out [open $spare_dir/cells.csv w]
puts $out "region,x,y"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  foreach region $regions {
    set hit 0
    foreach pattern [dict get $spare_region_cells $region] {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      set box [$inst getBBox]
      puts $out [format "%s,%.3f,%.3f" $region \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      break
    }
  }
}
close $out

# Free sites
# A lattice on every fourth row, about 1 um apart, clear of macros with their halos,
# of placement blockages and of the keep-out around both.
set keepout [expr {round($spare_keepout * $dbu)}]
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow $keepout
    if {$halo ne "NULL"} {
      set grow [expr {$grow + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    lappend obstructions [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
set core [$block getCoreArea]
set step [expr {round(1.0 * $dbu)}]
set out [open $spare_dir/free.csv w]
puts $out "x,y"
set row_index 0
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
foreach row $rows {
  if {[incr row_index] % 4} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y - $keepout < [$core yMin] || $y + $keepout > [$core yMax]} {
    continue
  }
  for {set x [expr {[$box xMin] + $keepout}]} {$x <= [$box xMax] - $keepout} {incr x $step} {
    set clear 1
    foreach obstruction $obstructions {
      lassign $obstruction x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      puts $out [format "%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
close $out

# Cluster sites
exec python3 [file dirname [info script]]/../scripts/spare_plan.py --cells $spare_dir/cells.csv \
  --free $spare_dir/free.csv --clusters $spare_clusters --spacing $spare_spacing \
  --out $spare_dir/clusters.csv >@ stdout

# Cells
# Every input is tied low and every output left open. The tie-high cell waits for a
# change that needs a 1. Flops take the ungated clock root before the tree is built.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
set row_height [expr {[[[lindex $rows 0] getSite] getHeight]}]
set site_width [expr {[[[lindex $rows 0] getSite] getWidth]}]
set in [open $spare_dir/clusters.csv]
gets $in
set clusters {}
while {[gets $in line] >= 0} {
  lappend clusters [split $line ,]
}
close $in
set list [open $spare_dir/spares.csv w]
puts $list "instance,master,cluster,region,kind"
set created 0
foreach cluster $clusters {
  lassign $cluster name region x y
  set low [odb::dbNet_create $block spare_${name}_lo]
  set high [odb::dbNet_create $block spare_${name}_hi]
  set cells {}
  foreach {kind tie net} [list tielo $spare_tie_low $low tiehi $spare_tie_high $high] {
    set inst [odb::dbInst_create $block [$db findMaster $tie] spare_${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst $kind
    puts $list "spare_${name}_$kind,$tie,$name,$region,$kind"
  }
  foreach {kind count} $spare_mix {
    set master [dict get $spare_masters $kind]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst $kind
      puts $list "spare_${name}_${kind}_$index,$master,$name,$region,$kind"
    }
  }

  # Supplies
  foreach {inst kind} $cells {
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {$iterm connect $power}
        GROUND {$iterm connect $ground}
      }
    }
  }

  # A block of three rows around the site, for legalization to settle
  set width 0
  foreach {inst kind} $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + 4 * $site_width}]
  set near {}
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] <= $cx - $row_width && [$box xMax] >= $cx + $row_width} {
      lappend near [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] $row]
    }
  }
  set near [lmap item [lrange [lsort -integer -index 0 $near] 0 2] {lindex $item 1}]
  if {[llength $near] < 3} {
    error "spares: cluster $name at $x $y has no three rows around it"
  }
  set slot 0
  set left [expr {$cx - $row_width / 2}]
  set fill 0
  foreach {inst kind} $cells {
    set row [lindex $near $slot]
    set origin [[$row getBBox] xMin]
    set column [expr {$origin + (($left + $fill - $origin) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $column [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr fill [[$inst getMaster] getWidth]
    if {$fill >= $row_width - 2 * $site_width && $slot < 2} {
      incr slot
      set fill 0
    }
  }

  # Repair keeps the gates, ties and tie nets. Flops stay free for the tree builder,
  # which stops on a flop that is marked.
  foreach {inst kind} $cells {
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr created [expr {[llength $cells] / 2}]
}
close $list
puts "spares: $created cells in [llength $clusters] clusters"
