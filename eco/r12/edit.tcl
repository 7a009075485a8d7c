# Metal-only ECO, first step: the patch's gates are mapped onto free spare cells by
# distance and wired in. Cells, places and fill stay as they are.

source [file dirname [info script]]/common.tcl
read_views
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# Registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z]+_[A-Z]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the base layout"
  }
  return [dict get $::registers $name]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Base points: the net that a patch input reads, and the pins that a patch output drives
proc point_net {kind name} {
  switch $kind {
    qn {
      set net [[pin_of [register $name] QN] getNet]
    }
    d {
      set net [[pin_of [register $name] D] getNet]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "net $name is not in the base layout"
      }
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "port $name is not in the base layout"
      }
      set net [$bterm getNet]
      # A port with a buffer of its own at its pin is read after that buffer.
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    default {
      error "unknown point kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "$kind point $name has no net"
  }
  return $net
}

set absorbed_drivers {}
foreach points $::env(ECO_POINTS) {
  source $points
}

# Patch netlist
proc read_patch {path} {
  set in [open $path]
  set text [read $in]
  close $in
  if {[regexp {\massign\M} $text]} {
    error "the patch netlist has an assign, which no spare cell can make"
  }
  set cells {}
  foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      dict set pins $pin [string trim $net]
    }
    lappend cells [list $name $master $pins]
  }
  return $cells
}
set patch [read_patch $::env(ECO_PATCH)]
puts "patch: [llength $patch] cells"

# Spares, free where every input is on a tie net and the output is open
proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]]}]
}
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] || $kind eq "dff"} {
    continue
  }
  incr spare_count
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      set open 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
puts "spares: $spare_count gates, [llength [concat {*}[dict values $free]]] free"

# Patch nets: each port bit stands for a base net or for the pins of the registers it drives
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Each patch port's fixed places, weighted: the old next-state nets and the registers'
# D pins arrive late, so the gates between them go close to the register.
set fixed_places [dict create]
set late_ports {}
set source_ports {}
foreach {port point} $patch_inputs {
  set net [point_net {*}[lrange $point 0 1]]
  dict set input_nets $port $net
  set driver [$net getFirstOutput]
  set places {}
  if {[llength $point] > 2} {
    lappend places [center [$block findInst [lindex $point 2]]]
  } elseif {$driver ne "NULL"} {
    lappend places [center [$driver getInst]]
  } else {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set fixed_places $port $places
  if {[lindex $point 0] eq "d"} {
    lappend late_ports $port
  } elseif {[lindex $point 0] eq "qn"} {
    lappend source_ports $port
  }
}
foreach {port point} $patch_outputs {
  lassign $point kind name
  if {$kind ne "d"} {
    error "patch output $port drives a $kind point; only register D pins are allowed"
  }
  dict set output_pins $port [pin_of [register $name] D]
  dict set fixed_places $port [list [center [register $name]]]
  lappend late_ports $port
}
set late_weight 4
set source_weight 6

# Late gates: those that an old next-state net reaches, and those that drive a register
set late_nets $late_ports
set late_cells [dict create]
for {set round 0} {$round <= [llength $patch]} {incr round} {
  set grown 0
  foreach cell $patch {
    lassign $cell name master pins
    if {[dict exists $late_cells $name]} {
      continue
    }
    foreach {pin net} $pins {
      if {($pin ne "Y" && $net in $late_nets) || ($pin eq "Y" && [dict exists $output_pins $net])} {
        dict set late_cells $name 1
        lappend late_nets [dict get $pins Y]
        set grown 1
        break
      }
    }
  }
  if {!$grown} {
    break
  }
}

# Forms: a gate may also take a wider spare of its kind, or an inverter any NAND or NOR,
# with the spare's extra inputs on the same net as its last input
set forms {
  INVx1_ASAP7_75t_R {INVx1_ASAP7_75t_R {A A} NAND2x1_ASAP7_75t_R {A {A B}} NOR2x1_ASAP7_75t_R {A {A B}}
    NAND3x1_ASAP7_75t_R {A {A B C}} NOR3x1_ASAP7_75t_R {A {A B C}}}
  NAND2x1_ASAP7_75t_R {NAND2x1_ASAP7_75t_R {A A B B} NAND3x1_ASAP7_75t_R {A A B {B C}} NAND4xp75_ASAP7_75t_R {A A B {B C D}}}
  NOR2x1_ASAP7_75t_R {NOR2x1_ASAP7_75t_R {A A B B} NOR3x1_ASAP7_75t_R {A A B {B C}} NOR4xp75_ASAP7_75t_R {A A B {B C D}}}
  NAND3x1_ASAP7_75t_R {NAND3x1_ASAP7_75t_R {A A B B C C} NAND4xp75_ASAP7_75t_R {A A B B C {C D}}}
  NOR3x1_ASAP7_75t_R {NOR3x1_ASAP7_75t_R {A A B B C C} NOR4xp75_ASAP7_75t_R {A A B B C {C D}}}
}
set form_penalty 3000

proc candidate_forms {master} {
  if {[dict exists $::forms $master]} {
    return [dict get $::forms $master]
  }
  return [list $master {}]
}

# Spares by distance, from the registers back to the inputs: each gate takes the free
# spare nearest to the weighted middle of its loads' spares and registers and of the
# flops and ports that drive it, so that a cone stays together on its way to the register.
# Late gates weigh more and go first within a level.
set driver_of [dict create]
foreach cell $patch {
  lassign $cell name master pins
  foreach {pin net} $pins {
    if {$pin in {Y}} {
      dict set driver_of $net $name
    }
  }
}
set level [dict create]
foreach cell $patch {
  dict set level [lindex $cell 0] 0
}
for {set round 0} {$round < [llength $patch]} {incr round} {
  set moved 0
  foreach cell $patch {
    lassign $cell name master pins
    foreach {pin net} $pins {
      if {$pin ne "Y" && [dict exists $driver_of $net]} {
        set from [dict get $level [dict get $driver_of $net]]
        if {$from + 1 > [dict get $level $name]} {
          dict set level $name [expr {$from + 1}]
          set moved 1
        }
      }
    }
  }
  if {!$moved} {
    break
  }
}
set order [lsort -command {apply {{a b} {
  set by_level [expr {[dict get $::level [lindex $b 0]] - [dict get $::level [lindex $a 0]]}]
  if {$by_level != 0} {
    return $by_level
  }
  return [expr {[dict exists $::late_cells [lindex $b 0]] - [dict exists $::late_cells [lindex $a 0]]}]
}}} $patch]

set mapping [dict create]
set placed [dict create]
foreach cell $order {
  lassign $cell name master pins
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0.0
  foreach {pin net} $pins {
    # A register output also feeds the base's own logic, often on a critical path, so
    # the gate that reads it sits close to the register and adds little wire to it.
    # A late gate follows its late nets alone.
    set weight [expr {$net in $late_ports ? $late_weight : ($net in $source_ports && ![dict exists $late_cells $name] ? $source_weight : 1)}]
    set places {}
    if {[dict exists $fixed_places $net]} {
      set places [dict get $fixed_places $net]
      if {$pin eq "Y"} {
        set weight [expr {2 * $weight}]
      }
    }
    if {$pin eq "Y"} {
      foreach other $patch {
        lassign $other other_name other_master other_pins
        if {[dict exists $placed $other_name] && $net in [dict values $other_pins]} {
          lappend places [dict get $placed $other_name]
          set weight [expr {max($weight, 2)}]
        }
      }
    }
    foreach place $places {
      set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
      set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
      set sum_weight [expr {$sum_weight + $weight}]
    }
  }
  if {$sum_weight == 0} {
    error "patch cell $name connects to nothing placed"
  }
  set x [expr {$sum_x / $sum_weight}]
  set y [expr {$sum_y / $sum_weight}]
  set best {}
  foreach {form form_pins} [candidate_forms $master] {
    if {![dict exists $free $form]} {
      continue
    }
    # A wider form loads its inputs more, which a late gate can least afford.
    set penalty [expr {$form eq $master ? 0 : ([dict exists $late_cells $name] ? 6 : 1) * $form_penalty}]
    foreach inst [dict get $free $form] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y) + $penalty}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst $form_pins]
      }
    }
  }
  if {![llength $best]} {
    error "no free spare left for patch cell $name ($master)"
  }
  lassign $best distance inst form_pins
  dict set mapping $name [list $inst $distance $form_pins]
  dict set placed $name [center $inst]
  set form [[$inst getMaster] getName]
  dict set free $form [lsearch -all -inline -not -exact [dict get $free $form] $inst]
}

# Wiring
# Patch wires get nets of their own. A spare input leaves its tie net, and a register's
# D pin leaves its old net for the patch output.
set changed [dict create]
proc mark_changed {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::changed [$net getName] $net
  }
}
set new_nets [dict create]
proc patch_net {net} {
  if {[dict exists $::input_nets $net]} {
    return [dict get $::input_nets $net]
  }
  if {![dict exists $::new_nets $net]} {
    regsub -all {[^A-Za-z0-9_]} $net _ name
    set created [odb::dbNet_create $::block eco_r2_[string trim $name _]]
    if {$created eq "NULL"} {
      error "could not create the net for patch wire $net"
    }
    dict set ::new_nets $net $created
  }
  return [dict get $::new_nets $net]
}

dict for {port iterm} $output_pins {
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $port]
}
dict for {name entry} $mapping {
  lassign $entry inst distance pins
  set cell [lsearch -inline -exact -index 0 $patch $name]
  dict for {pin net} [lindex $cell 2] {
    set spare_pins [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : $pin}]
    foreach spare_pin $spare_pins {
      set iterm [pin_of $inst $spare_pin]
      mark_changed [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set target [patch_net $net]
      mark_changed $target
      $iterm connect $target
    }
  }
  # Every input of the spare must now be on a patch net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_tie_net [$iterm getNet]]} {
      error "spare [$inst getName] for patch cell $name ([lindex $cell 1], [lindex $cell 2]) keeps input [[$iterm getMTerm] getName] on its tie net"
    }
  }
}
foreach net [dict values $new_nets] {
  mark_changed $net
}

# Drive of long patch nets
# A spare gate of the x1 class that drives loads spread far over the clusters (a mark
# that clears four compare bits, for one) gets a spare BUFx4 beside it for those loads.
set drive_reach 20000
set buffered_nets {}
foreach net [dict values $new_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [center [$driver getInst]] dx dy
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set reach 0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] lx ly
    set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
  }
  if {[llength $loads] < 2 || $reach <= $drive_reach} {
    continue
  }
  set best {}
  foreach master {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      lassign [center $inst] bx by
      set distance [expr {abs($bx - $dx) + abs($by - $dy)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst $master]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    error "no free spare buffer left for net [$net getName]"
  }
  lassign $best distance buffer master
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $buffer]
  set driven [odb::dbNet_create $block [$net getName]_drive]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      mark_changed [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $driven
    }
  }
  mark_changed $driven
  lappend buffered_nets "[$net getName] [$buffer getName] [llength $loads] loads [format %.1f [expr {$reach / 1000.0}]] um"
  dict set mapping buffer_[llength $buffered_nets] [list $buffer $distance {}]
}
puts "long nets given a spare buffer: [llength $buffered_nets]"
foreach line $buffered_nets {
  puts "  $line"
}

# Gates whose inputs the patch now reads are cut off: their inputs go to the nearest
# cluster's low tie, and their outputs drive nothing.
set tie_cells [lmap inst [$block getInsts] {
  expr {[regexp {^spare_c[0-9]+_tielo$} [$inst getName]] ? $inst : [continue]}
}]
foreach name $absorbed_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "absorbed gate $name is not in the base layout"
  }
  lassign [center $inst] x y
  set nearest {}
  foreach tie $tie_cells {
    lassign [center $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $tie]
    }
  }
  set tie_net [[[lindex $nearest 1] findITerm L] getNet]
  if {$tie_net eq "NULL"} {
    error "tie [[lindex $nearest 1] getName] drives no net"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    mark_changed [$iterm getNet]
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
  mark_changed $tie_net
}
puts "absorbed gates cut off: [llength $absorbed_drivers]"

foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Records
set report [open $out/eco_map.rpt w]
puts $report [format "%-10s %-24s %-28s %8s" cell master spare distance_um]
set total 0.0
dict for {name entry} $mapping {
  lassign $entry inst distance pins
  set cell [lsearch -inline -exact -index 0 $patch $name]
  puts $report [format "%-10s %-24s %-28s %8.2f" $name [lindex $cell 1] [$inst getName] [expr {$distance / 1000.0}]]
  set total [expr {$total + $distance / 1000.0}]
}
close $report
set list [open $out/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "mapped [dict size $mapping] cells onto spares, [format %.1f $total] um of summed distance"
puts "changed nets: [dict size $changed], new nets: [dict size $new_nets]"
write_def $out/patched.def
