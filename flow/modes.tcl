# ------------------------------------------------------------------
# modes.tcl   Constraints of every mode at the slow and fast corners
# ------------------------------------------------------------------

# The main mode keeps the three corners. Shift and BIST paths, which its
# case analysis turns off, need hold repair too, so each other mode is
# timed at the slow and fast corners. The main mode is named first, as a
# new mode would otherwise take over its constraints.
set_mode main
read_sdc $::env(SDC)
foreach entry $::env(OTHER_MODES) {
  lassign [split $entry :] mode file
  set_mode $mode
  read_sdc $file
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode main

# ------------------------------------------------------------------
# Scan enable and test mode trees
# ------------------------------------------------------------------
# Every mode holds scan_en and test_mode constant (0 in func and mbist,
# 1 in shift), so the repair sees no slew on their trees, and setup
# repair can take their buffers out: after the clock tree of layout 013b
# one inverter of size 1 drove 29 scan enables, 3.56 ns of slew in
# sign-off, which checks every net, and test_mode reached the reset
# bypass gates with 1.33 ns, which sign-off's engine adds to the reset
# arcs of the shift models. This repair lifts the case analysis on both
# in the main mode for one pass.
proc repair_test_controls {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
