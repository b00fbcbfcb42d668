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

# Cell outlines only: supply nets and pin shapes would hide the placement
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} $::env(PICTURE)
