# Picture of a routed level with its spare cells highlighted and their clusters named

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlights and labels need the viewer itself, which draws offscreen here, so the
# picture is taken in a script that the viewer runs once it is up.
proc draw_spares {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }

  set in [open $::env(PICTURE_CLUSTERS)]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] cluster region x y
    gui::add_label $x [expr {$y + $::env(PICTURE_LABEL_RISE)}] $cluster center white 12
  }
  close $in

  save_image -width 2000 $::env(PICTURE_PNG)
  gui::hide
}

gui::show draw_spares false
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
