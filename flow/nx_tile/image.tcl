set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# cells and signal wires, without the supply grid
save_image -resolution 0.05 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
