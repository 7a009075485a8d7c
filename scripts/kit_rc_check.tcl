# Late kit update check: cells of each Liberty file, or routed nets extracted with one set of rules

set step $::env(KIT_CHECK_STEP)
set out_path $::env(KIT_CHECK_OUT)

# Cells of every Liberty file in a folder, one "file cell" line each
if {$step eq "liberty"} {
  set out [open $out_path.new w]
  set files [lsort [glob -directory $::env(KIT_CHECK_LIB_DIR) *.lib *.lib.gz]]
  foreach path $files {
    # A link names a file that is read under its own name.
    if {[file type $path] eq "link"} {
      continue
    }
    set before [get_libs *]
    if {[catch {read_liberty $path} message]} {
      puts "kit_rc_check: cannot read $path: $message"
      exit 1
    }
    set added 0
    foreach lib [get_libs *] {
      if {$lib in $before} {
        continue
      }
      incr added
      set cells [get_lib_cells -quiet [get_name $lib]/*]
      puts $out "file [file tail $path] [llength $cells]"
      foreach cell $cells {
        puts $out "cell [file tail $path] [get_name $cell]"
      }
    }
    if {$added != 1} {
      puts "kit_rc_check: $path gave $added libraries"
      exit 1
    }
  }
  close $out
  file rename -force $out_path.new $out_path
  puts "kit_rc_check: [llength $files] Liberty files listed"
  exit 0
}

if {$step ne "extract"} {
  puts "kit_rc_check: unknown step $step"
  exit 1
}

set_thread_count $::env(KIT_CHECK_THREADS)
read_lef $::env(KIT_CHECK_TECH_LEF)
if {[info exists ::env(KIT_CHECK_LEFS)]} {
  foreach lef $::env(KIT_CHECK_LEFS) {
    read_lef $lef
  }
}
set tech [[ord::get_db] getTech]

# Test block: for each layer from M1 to M7, parallel nets at the layer's pitch in its
# own direction, once alone with no metal above or below (nine nets) and once in a
# stack where every layer covers the same 10 um square and crosses the layers next to
# it, with two tracks used and one left free. Each net has a block pin at both ends.
proc add_net {block name layer x0 y0 x1 y1} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set half [expr {[$layer getWidth] / 2}]
  foreach end {a b} x [list $x0 $x1] y [list $y0 $y1] {
    set bterm [odb::dbBTerm_create $net ${name}_$end]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

proc add_bundle {block prefix layer center_x center_y tracks length every} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
  for {set index 0} {$index < $tracks} {incr index} {
    if {$every > 0 && $index % $every == $every - 1} {
      continue
    }
    set offset [expr {($index - $tracks / 2) * $pitch}]
    set name ${prefix}_[$layer getName]_$index
    if {$vertical} {
      set x [expr {$center_x + $offset}]
      add_net $block $name $layer $x [expr {$center_y - $length / 2}] $x [expr {$center_y + $length / 2}]
    } else {
      set y [expr {$center_y + $offset}]
      add_net $block $name $layer [expr {$center_x - $length / 2}] $y [expr {$center_x + $length / 2}] $y
    }
  }
}

if {[info exists ::env(KIT_CHECK_DEF)] && $::env(KIT_CHECK_DEF) ne ""} {
  read_def $::env(KIT_CHECK_DEF)
  set block [ord::get_db_block]
} else {
  set chip [odb::dbChip_create [ord::get_db] $tech]
  set block [odb::dbBlock_create $chip kit_rc_block]
  set micron [$tech getDbUnitsPerMicron]
  set size [expr {10 * $micron}]
  set spacing [expr {20 * $micron}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  $block setDieArea [odb::new_Rect 0 0 [expr {([llength $layers] + 1) * $spacing}] [expr {3 * $spacing}]]
  set column 0
  foreach layer $layers {
    incr column
    set pitch [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
    add_bundle $block alone $layer [expr {$column * $spacing}] $spacing 9 $size 0
    add_bundle $block stack $layer [expr {([llength $layers] + 1) * $spacing / 2}] [expr {2 * $spacing}] \
      [expr {$size / $pitch}] $size 3
  }
  write_def [file rootname $out_path].def
}

# Layers of each signal net, before extraction, which drops the router's patches: the
# routing layers that its wires and patches lie on, with the wire length on each in um
proc wire_layers {wire micron} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($micron)}]
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $length}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set patch [[$decoder getLayer] getName]
      if {![dict exists $lengths $patch]} {
        dict set lengths $patch 0.0
      }
    }
  }
  return $lengths
}

set micron [$tech getDbUnitsPerMicron]
set net_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set lengths [wire_layers [$net getWire] $micron]
  if {[dict size $lengths] > 0} {
    lappend net_layers $net $lengths
  }
}

# Extraction
extract_parasitics -ext_model_file $::env(KIT_CHECK_RULES)

# Each net: layers, wire length by layer, total capacitance (to ground and coupling) and
# coupling capacitance, in fF
set out [open $out_path.new w]
foreach {net lengths} $net_layers {
  set layers [lsort [dict keys $lengths]]
  set by_layer {}
  foreach layer $layers {
    lappend by_layer [format "%s:%.3f" $layer [dict get $lengths $layer]]
  }
  set coupling [$net getTotalCouplingCap]
  puts $out [format "%s\t%s\t%s\t%.6f\t%.6f" [$net getName] [join $layers ,] [join $by_layer ,] \
    [expr {[$net getTotalCapacitance] + $coupling}] $coupling]
}
close $out
file rename -force $out_path.new $out_path
puts "kit_rc_check: [expr {[llength $net_layers] / 2}] nets written to $out_path"
