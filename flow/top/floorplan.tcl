# Floorplan of shs_top: L outline, partitions, SRAMs, pins and taps

source [file dirname [info script]]/common.tcl
source $::env(TOP_GEOMETRY)

read_libraries
read_verilog $::env(TOP_NETLIST)
link_design $design
read_timing_setup

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Outline
initialize_floorplan -die_area $die_area -core_area $die_area -site $placement_site
source $platform/openRoad/make_tracks.tcl

# Notch
# OpenROAD dies are rectangles, so the notch is cut out of the rows and covered by
# a placement blockage and by routing blockages on every layer. The row just below
# the notch stops at the notch too: its upper rail lies on the notch edge, half
# inside the rail layers' blockages, so the grid builder leaves that rail out, and
# the cells of that row between two SRAMs had no ground (one open net in LVS).
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [dbu $notch_y0] || [$box xMax] <= [dbu $notch_x0]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([dbu $notch_x0] - [$box xMin]) / [$site getWidth]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    set bottom [expr {[$layer getName] in $notch_pin_layers ? $notch_y0 + $notch_space : $notch_y0 - $notch_edge_keepout}]
    odb::dbObstruction_create $block $layer [dbu $notch_x0] [dbu $bottom] [dbu $notch_x1] [dbu $notch_y1]
  }
}

# Partitions
foreach {name place} $partition_places {
  lassign $place x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Metadata SRAMs
# Bank and way come from the instance path, so the query fails loudly if the
# metadata cache is renamed. place_macro moves each SRAM by less than a track so
# that its M4 pins lie on tracks, where the router can reach them.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_libraries} {
    continue
  }
  set kind [expr {$master eq "fakeram7_64x256" ? "data" : "tag"}]
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp $sram_pattern $path -> bank way]} {
    error "SRAM $path does not match the bank and way pattern"
  }
  set key [list $kind $bank $way]
  if {![dict exists $sram_places $key] || [info exists placed($key)]} {
    error "SRAM $path has no free place as $key"
  }
  set placed($key) $path
  lassign [dict get $sram_places $key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
if {[array size placed] != [dict size $sram_places]} {
  error "placed [array size placed] of [dict size $sram_places] SRAMs"
}

# West port
lassign $west_port_region x0 y0 x1 y1
set region [odb::dbRegion_create $block west_port]
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_port_cells]
set members 0
foreach inst [$block getInsts] {
  set path [string map {\\ {}} [$inst getName]]
  foreach pattern $west_port_cells {
    if {[string match $pattern $path]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {!$members} {
  error "no cells match $west_port_cells"
}
puts "west port region: $members cells in ($x0 $y0) ($x1 $y1)"

# Channels and margins
# Soft blockages keep logic out of the channels between partitions and out of the
# die margins around them, while repair may still put repeaters there.
foreach channel [concat $channels $margins] {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Pins
foreach {port place} $pin_places {
  lassign $place layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage 1_floorplan

# Where the macros stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-28s %-16s %-4s (%.3f %.3f) (%.3f %.3f)" [string map {\\ {}} [$inst getName]] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
report_design_area
