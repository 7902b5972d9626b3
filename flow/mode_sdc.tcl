# ------------------------------------------------------------------
# mode_sdc.tcl   Constraints of one mode as the built tree resolves them
# ------------------------------------------------------------------

# The port budgets name a register clock pin near the mean arrival, so
# the constraints are read on the routed block with its slow wires.
read_db $::env(RESULTS_DIR)/final.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(RC_TCL)
read_spef $::env(RESULTS_DIR)/final_slow.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(MODE_NAME).sdc
