# Picture of a placed level from its DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply nets would hide the placement
set options {}
foreach option {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names} {
  lappend options -display_option [list $option false]
}
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
