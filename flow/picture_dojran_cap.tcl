set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(PARTITION_DIR)/cap_lane.lef
read_def $build/final.def

# routed top without fill and supplies, about 1,600 pixels wide
# The signal wiring covers the whole die at this scale, so only the clock nets are drawn over the
# partitions, banks and cells.
save_image -resolution 0.5 -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock true} $build/final.png
