set platform $::env(LANE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LANE_DEF)

save_image -resolution 0.25 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M6 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LANE_PICTURE)
