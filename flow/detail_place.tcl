# ------------------------------------------------------------------
# detail_place.tcl   Legal placement and placed timing
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/8_repair.odb
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
read_sdc $::env(SDC)

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Placed timing, slow corner, func mode
# ------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_worst_slack -max
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/9_detail_place.odb
