set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)

# cells and macros only, or with IMAGE_ROUTED the signal wires without the supply nets
set options {}
if {[info exists ::env(IMAGE_ROUTED)]} {
  lappend options -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image {*}$options -resolution 0.1 $::env(IMAGE)
