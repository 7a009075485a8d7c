# Picture of the placed shs_top, from its DEF

source $::env(TOP_SETTINGS)
set platform $::env(PLATFORM_DIR)
set lef_tags {LVT L RVT R SLVT SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
}
foreach macro $macro_libraries {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# Cells, macros, pins and the notch, without the grid
save_image -width 2400 \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
