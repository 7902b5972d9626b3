# ------------------------------------------------------------------
# timing_summary.tcl   Setup and hold figures of a stage by mode
# ------------------------------------------------------------------

# One line a mode in the stage's summary file, and the paths behind them
# in the stage's own report. The main mode times at the scenes slow and
# fast, every other mode at its own scenes MODE_slow and MODE_fast.
proc timing_summary {stage} {
  set scenes [lmap scene [get_scenes] {$scene name}]
  set modes [list main slow fast]
  foreach entry $::env(OTHER_MODES) {
    set mode [lindex [split $entry :] 0]
    if {"${mode}_slow" in $scenes} {
      lappend modes $mode ${mode}_slow ${mode}_fast
    }
  }

  set lines {}
  foreach {mode slow fast} $modes {
    lappend lines [format "%-12s %-5s  setup WNS %7.3f  TNS %9.3f  hold WNS slow %7.3f  fast %7.3f" \
      $stage $mode [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow] \
      [worst_slack -min -scene $slow] [worst_slack -min -scene $fast]]
  }
  puts [join $lines \n]
  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $file [join $lines \n]
  close $file

  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  }
  foreach {mode slow fast} [lrange $modes 3 end] {
    report_checks -path_delay min_max -scenes $slow -format full_clock_expanded -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
