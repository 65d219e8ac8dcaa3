set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $build/final.def

# routed partition without fill, about 430 pixels wide
save_image -resolution 0.2 -display_option {Instances/Physical/* false} $build/final.png
