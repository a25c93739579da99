source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach vt $vt_tags { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

# LAYOUT
# Supply nets are hidden so that the cells and macros show through the grid.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)

