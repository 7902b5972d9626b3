# ------------------------------------------------------------------
# views.tcl   Timing views, wire values and cell restrictions
# ------------------------------------------------------------------

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
