# ------------------------------------------------------------------
# timing_summary.tcl   Setup and hold figures of a stage by corner
# ------------------------------------------------------------------

# One line a stage in its summary file, and the paths behind it in the
# stage's own report.
proc timing_summary {stage} {
  set setup_wns [worst_slack -max -scene slow]
  set setup_tns [total_negative_slack -max -scene slow]
  set hold_slow [worst_slack -min -scene slow]
  set hold_fast [worst_slack -min -scene fast]
  set line [format "%-12s setup WNS %7.3f  TNS %9.3f  hold WNS slow %7.3f  fast %7.3f" \
    $stage $setup_wns $setup_tns $hold_slow $hold_fast]

  # Other modes, at their own scenes.
  set others [lmap scene [get_scenes] { expr {[$scene name] in {slow fast typ} ? [continue] : [$scene name]} }]
  if {[llength $others]} {
    set setup [tcl::mathfunc::min {*}[lmap scene $others {worst_slack -max -scene $scene}]]
    set hold  [tcl::mathfunc::min {*}[lmap scene $others {worst_slack -min -scene $scene}]]
    append line [format "  other modes setup %7.3f  hold %7.3f" $setup $hold]
  }
  puts $line
  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $file $line
  close $file

  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
