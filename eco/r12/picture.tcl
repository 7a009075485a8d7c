# Picture of an ECO layout: the spares that the ECO took and the nets it routed

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc read_list {path column} {
  set in [open $path]
  set names {}
  while {[gets $in line] >= 0} {
    set word [lindex $line $column]
    if {$word ne "" && $word ne "spare"} {
      lappend names $word
    }
  }
  close $in
  return $names
}

# The viewer draws offscreen here, so the picture is taken once it is up.
proc draw_eco {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  set block [ord::get_db_block]
  foreach name [read_list $::env(PICTURE_NETS) 0] {
    if {[$block findNet $name] ne "NULL"} {
      gui::highlight_net $name 1
    }
  }
  foreach name [read_list $::env(PICTURE_MAP) 2] {
    if {[$block findInst $name] ne "NULL"} {
      gui::highlight_inst $name 0
    }
  }
  save_image -width 2000 $::env(PICTURE_PNG)
  gui::hide
}

gui::show draw_eco false
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
