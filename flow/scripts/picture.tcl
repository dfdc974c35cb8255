# Picture of a routed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die at a width that keeps the file small
# The supply layers above the signals are left out, since the top's M8 and
# M9 straps cover most of the die and would hide the rest.
save_image -width $::env(PICTURE_WIDTH) -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} $::env(PICTURE_PNG)
