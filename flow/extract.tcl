# ------------------------------------------------------------------
# extract.tcl   Extracted wires of the final layout by corner
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/final.odb
source $::env(FLOW_DIR)/extraction.tcl

# The kit's rules are nominal. Slow and fast scale every capacitance
# by the spread of the kit's other rule sets, as sign-off does, through
# the unit of the file.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set nominal $::env(RESULTS_DIR)/final_typ.spef
write_spef $nominal

set text [read [open $nominal]]
foreach {corner scale} [list slow $::env(EXTRACTION_MAX_SCALE) fast $::env(EXTRACTION_MIN_SCALE)] {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "$nominal has no capacitance unit of 1 PF to scale"
  }
  set file [open $::env(RESULTS_DIR)/final_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
