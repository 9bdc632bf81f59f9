set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and pins, with the grid's straps left out so that the placement shows
save_image -width 1200 -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE_FILE)
