# ------------------------------------------------------------------
# global_route.tcl   Global route, antenna repair and routed timing
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/11_post_cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------
# Any gcell edge short of tracks stops the flow, after the congestion
# report is written. Edges over the adjusted capacity that still have
# free tracks pass, since the adjustment is a reserve.
set congestion $::env(REPORTS_DIR)/global_route_congestion.rpt
proc route {args} {
  if {[catch {global_route {*}$args} message]} {
    error "global route overflows ($message); see $::congestion"
  }
}
route -congestion_report_file $congestion

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
estimate_parasitics -global_routing
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# ------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------
# A small repair keeps what the wires took from setup and hold. The
# edits reroute incrementally, and overflow is checked again after it.
estimate_parasitics -global_routing
timing_summary 12_groute_in
if {$::env(GRT_REPAIR)} {
  global_route -start_incremental
  repair_design -max_utilization $::env(MAX_UTILIZATION) \
  -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  detailed_placement
  route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
check_placement
timing_summary 12_groute
report_wire_length -global_route -summary

write_db $::env(RESULTS_DIR)/12_groute.odb
