# ------------------------------------------------------------------
# repair.tcl   Electrical and setup repair after placement
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/7_scan_stitch.odb
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
read_sdc $::env(SDC)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------
# Also builds the buffer trees of scan_en and the long scan nets.
repair_design -max_utilization $::env(MAX_UTILIZATION)
detailed_placement

# ------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_utilization $::env(MAX_UTILIZATION)

report_worst_slack -max
report_tns
report_design_area
write_db $::env(RESULTS_DIR)/8_repair.odb
