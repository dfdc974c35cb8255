# Picture of a routed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die at a width that keeps the file small
save_image -width 480 $::env(PICTURE_PNG)
