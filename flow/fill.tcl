# ------------------------------------------------------------------
# fill.tcl   Fill cells and the final database
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/13b_eco.odb

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/final.odb
