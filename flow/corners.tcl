# ------------------------------------------------------------------
# corners.tcl   Slow, fast and typical timing views
# ------------------------------------------------------------------

define_corners slow fast typ
foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
