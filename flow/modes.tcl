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
