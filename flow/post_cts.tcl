# ------------------------------------------------------------------
# post_cts.tcl   Setup and hold repair behind the clock tree
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/10_cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/timing_summary.tcl

# The port budgets now count from the mean clock arrival at the
# registers, which the constraints take from the built tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
timing_summary 10_cts

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
repair_design -max_utilization $::env(MAX_UTILIZATION) \
  -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_utilization $::env(MAX_UTILIZATION)

# Hold into the memories needs about two delay cells an input at the
# slow corner. The margin covers what routing and sign-off's extraction
# take from hold later.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Hold cells stand at their loads, which can leave a weak driver with a
# long wire to them.
repair_design -max_utilization $::env(MAX_UTILIZATION) \
  -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)
repair_test_controls -max_utilization $::env(MAX_UTILIZATION) \
  -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)

detailed_placement
check_placement

estimate_parasitics -placement
timing_summary 11_post_cts
write_db $::env(RESULTS_DIR)/11_post_cts.odb
