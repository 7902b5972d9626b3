# ------------------------------------------------------------------
# global_place.tcl   First global placement
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/5_grid.odb
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
read_sdc $::env(SDC)

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

report_design_area
write_db $::env(RESULTS_DIR)/6_global_place.odb
