# ------------------------------------------------------------------
# congestion.tcl   Trial global route of the placed design
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/placed.odb
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
read_sdc $::env(SDC)

global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
write_global_route_segments $::env(RESULTS_DIR)/route_segments.txt
report_wire_length -global_route -summary
