# ------------------------------------------------------------------
# repair.tcl   Electrical and setup repair after placement
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/7_scan_stitch.odb
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(PNR_HOOKS)
read_sdc $::env(SDC)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Sign-off wants a buffer at each port that switches, so that the chip
# sees one known driver and load.
keep_port_buffers
buffer_ports -inputs -outputs -max_utilization $::env(MAX_UTILIZATION)

# Inputs under case analysis, and outputs that case analysis holds
# constant (the gated scan outputs), get none from it, so every such port
# that still meets a cell other than a buffer gets one here. Clock ports
# are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getName] in $clock_ports || $net eq "NULL" ||
      [$net getSigType] in {POWER GROUND}} continue
  set bare [lmap iterm [$net getITerms] {
    expr {[regexp {_buf_} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {[llength $bare]} {
    set base [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name ${base}_buffer -net_name ${base}_buffered
    puts "repair: buffer at port [$bterm getName]"
  }
}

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
