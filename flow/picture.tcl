# ------------------------------------------------------------------
# picture.tcl   Picture of a placed or routed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_SOURCE)

# The supply grid would hide the cells and wires, so it is left out.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_TARGET)
