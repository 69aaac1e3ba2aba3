set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# cells and macros, without the supply grid
save_image -resolution 0.4 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
