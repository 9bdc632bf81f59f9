set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# signal wires on M2 to M6 over the cells, with the rails left out
save_image -width 1400 -display_option {Layers/M1 false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
