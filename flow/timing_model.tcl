# ------------------------------------------------------------------
# timing_model.tcl   Liberty model of one mode at one corner
# ------------------------------------------------------------------

# Only this corner's libraries are read: with several, every model takes
# the slow corner's clock-to-output, which hides hold at the chip.
set corner $::env(MODEL_CORNER)
read_db $::env(RESULTS_DIR)/final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(RC_TCL)
read_spef $::env(RESULTS_DIR)/final_$corner.spef

# The model would count the ports' driving cells into every arc, so the
# constraints are read without them.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Inputs of a gate that one signal reaches twice, such as a port that
# fans out and meets itself again, are timed one by one, as the block's
# own timing times them. Timed as switching together, the setup and
# hold arcs of sym_ready on layout 009c came out up to 41 ps more
# pessimistic than the block's own timing of the same paths.
source $::env(PNR_HOOKS)
inputs_one_by_one

write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(DESIGN) \
  $::env(VIEWS_DIR)/$::env(MODEL_NAME).lib
