# ------------------------------------------------------------------
# detail_route.tcl   Detailed route and its violations
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/12_groute.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl

set violations $::env(REPORTS_DIR)/detail_route_violations.rpt
proc route {} {
  detailed_route -output_drc $::violations -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
route

# Extraction at sign-off's slow corner counts 12% more capacitance than
# the nominal rules used here, so setup keeps a margin.
source $::env(FLOW_DIR)/extraction.tcl
if {$::env(ROUTED_REPAIR)} {
  repair_routed $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(LIMIT_MARGIN) \
    $::env(EXTRACTION_RULES)
}

# The repair mends only limits that are broken on nominal wires, so one
# more round keeps the margin on slew and capacitance, and routes what
# it changed.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/13_droute.spef
read_spef $::env(RESULTS_DIR)/13_droute.spef
global_route -start_incremental
repair_design -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)
detailed_placement
global_route -end_incremental
route

set count [detailed_route_num_drvs]
puts "detailed route: $count violations left, listed in $violations"
check_antennas -report_file $::env(REPORTS_DIR)/antennas.rpt
report_wire_length -detailed_route -summary

write_db $::env(RESULTS_DIR)/13_droute.odb

# Routed timing on the kit's nominal rules, after the database is
# written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/13_droute.spef
read_spef $::env(RESULTS_DIR)/13_droute.spef
timing_summary 13_droute
