# Metal-only ECO, second step: only the changed nets are routed. Every other net, the
# clock nets included, is held as special wiring, since the router moves neighbouring
# wires and clock trunks even when they are marked fixed.

source [file dirname [info script]]/common.tcl
read_views
read_def $::env(ECO_OUT)/patched.def
set block [ord::get_db_block]

set in [open $::env(ECO_OUT)/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# Neighbours that an earlier try could not route beside are routed again with the
# changed nets. A clock net is never among them.
set released [dict create]
set released_file $::env(ECO_OUT)/released_nets.txt
if {[file exists $released_file]} {
  set in [open $released_file]
  foreach name [split [string trim [read $in]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "released net $name is not in the patched layout"
    }
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
      error "released net $name is a clock net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set released $name 1
    dict set changed $name 1
  }
  close $in
}
puts "released neighbours: [dict size $released]"

# Held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held as special wiring: $held nets"

# Route
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires"
  }
  incr unrouted
}
puts "nets to route: $unrouted"
# Held signal nets with wires inside any of the boxes (x0 y0 x1 y1 ... in database units)
proc held_nets_near {boxes {layers {}}} {
  set found {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] || [dict exists $::changed $name] || [$net getSigType] ne "SIGNAL" || [string match clknet_* $name]} {
      continue
    }
    set near 0
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[llength $layers]} {
          set layer [expr {[$box isVia] ? [[[$box getTechVia] getBottomLayer] getName] : [[$box getTechLayer] getName]}]
          if {$layer ni $layers} {
            continue
          }
        }
        foreach {x0 y0 x1 y1} $boxes {
          if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} {
      lappend found $name
    }
  }
  return $found
}

lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
# A spare pin that held wires shut in (DRT-0073) releases the held nets over its cell.
if {[catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-0073* $message]} {
    error $message
  }
  # The router names the pins in its log, not in the error it returns.
  set in [open $::env(ECO_LOG)]
  set log [read $in]
  close $in
  set boxes {}
  foreach {all inst_name} [regexp -all -inline {No access point for (\S+)/\S+} $log] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]
    }
  }
  set neighbours [expr {[llength $boxes] ? [held_nets_near $boxes {M1 M2 M3}] : {}}]
  if {![llength $neighbours]} {
    error $message
  }
  set out [open $released_file a]
  puts $out [join $neighbours \n]
  close $out
  puts "released for the next try: $neighbours"
  error "the router found no access to a pin shut in by [llength $neighbours] held nets, which the next try routes again"
}
write_def $::env(ECO_OUT)/routed.def
set list [open $::env(ECO_OUT)/routed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

# Violations against held nets release those nets for the next try. A violation
# between held wires and obstructions alone was there before the ECO and stays as the
# base has it, since no held wire moves.
set touching 0
set touching_report ""
set standing 0
set neighbours {}
set in [open $::env(ECO_OUT)/route_drc.rpt]
set report [read $in]
close $in
foreach entry [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
  set nets [lmap {all name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
  set ours [lmap name $nets {expr {[dict exists $changed $name] ? $name : [continue]}}]
  if {![llength $ours]} {
    incr standing
    continue
  }
  incr touching
  append touching_report $entry
  foreach name $nets {
    if {![dict exists $changed $name] && $name ni $neighbours} {
      lappend neighbours $name
    }
  }
}
puts "violations: $touching on the changed nets, $standing among held wires and obstructions"
if {$touching} {
  # Violations among the changed nets alone release the held nets whose wires lie
  # within a micron of them, to give the router room.
  if {![llength $neighbours]} {
    set boxes {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $touching_report] {
      lappend boxes [expr {round(($x0 - 1) * $dbu)}] [expr {round(($y0 - 1) * $dbu)}] \
        [expr {round(($x1 + 1) * $dbu)}] [expr {round(($y1 + 1) * $dbu)}]
    }
    set neighbours [held_nets_near $boxes]
  }
  if {![llength $neighbours]} {
    error "the route of the changed nets left violations among them, with no held net near, see $::env(ECO_OUT)/route_drc.rpt"
  }
  set out [open $released_file a]
  puts $out [join $neighbours \n]
  close $out
  puts "released for the next try: $neighbours"
  error "the route of the changed nets left violations beside [llength $neighbours] held nets, which the next try routes again"
}
