# Picture of the routed block
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $results_dir/final.def

# Signal wiring without the grid
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} \
  $results_dir/ksb_routed.png
