# ------------------------------------------------------------------
# picture.tcl   Picture of the placed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/placed.def

# The supply grid would hide the cells, so it is left out.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/placed.png
