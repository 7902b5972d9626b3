# ------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ------------------------------------------------------------------
# Sign-off extracts its slow corner with 12% more capacitance than the
# kit's nominal rules, which the routed repair reads. Behind weak drivers
# on long wires that costs far more than the repair's margin: the whole
# sign-off run of layout 005b missed setup by 0.048 ns from
# u_sched.write_slot[0] to the data pins of user-state memory 0, which
# the flow timed at +0.280 ns (an inverter drives 243 fF there, 264 fF
# in sign-off's extraction). This stage times the slow scene of every
# mode on the flow's extraction with sign-off's capacitance factor,
# repairs what misses, and routes what it changed.

read_db $::env(RESULTS_DIR)/13_droute.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/extraction.tcl

proc read_eco_parasitics {} {
  set nominal $::env(RESULTS_DIR)/13b_eco.spef
  set slow    $::env(RESULTS_DIR)/13b_eco_slow.spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $nominal
  exec python3 $::env(FLOW_DIR)/scale_spef.py $nominal $slow $::env(ECO_CAP_FACTOR) >@ stdout
  # Every scene first, then the slow scene of each mode: a scene left
  # without parasitics times its wires as zero, and a slow scene left on
  # nominal wires shows more setup slack than sign-off finds.
  read_spef $nominal
  foreach scene [slow_scenes] {
    read_spef -corner $scene $slow
  }
}

proc slow_scenes {} {
  set names [list slow]
  foreach entry $::env(OTHER_MODES) {
    lappend names [lindex [split $entry :] 0]_slow
  }
  set scenes [lmap scene [get_scenes] {$scene name}]
  foreach name $names {
    if {$name ni $scenes} {
      error "scene $name is not defined, so its wires cannot be scaled"
    }
  }
  return $names
}

read_eco_parasitics
timing_summary 13b_eco_in

# Setup repair can leave a small driver on a wide net, so slew and
# capacitance, the scan enable tree's as well, are repaired on the same
# wires before setup is looked at again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_design -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)
repair_test_controls -cap_margin $::env(LIMIT_MARGIN) -slew_margin $::env(LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_violations.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
eco_route

# Sign-off counts antenna ratios up to 11% above the router's (208.9
# against 187.5 on a bank address net of layout 013b), so the routed
# nets are held a wider margin below the rules, and what the repair
# adds is routed.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ROUTED_ANTENNA_MARGIN)
eco_route

set count [detailed_route_num_drvs]
puts "eco: $count router violations left"
check_antennas -report_file $::env(REPORTS_DIR)/antennas.rpt

write_db $::env(RESULTS_DIR)/13b_eco.odb

read_eco_parasitics
timing_summary 13b_eco
