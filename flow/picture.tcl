foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply mesh above M7 hides the placement
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(PICTURE_FILE)
