# ------------------------------------------------------------------
# extraction.tcl   Technology LEF resistances back before extraction
# ------------------------------------------------------------------

# The platform's wire values overwrite the layers' resistances in the
# database, with a tenth of the LEF's cut resistance. Sign-off extracts
# with the LEF's, so they are restored before every extraction.
set text [read [open $::env(TECH_LEF)]]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[regexp "\\nLAYER\\s+$name\\s*\\n((?:(?!\\nEND\\s+$name).)*)" $text -> body] &&
      [regexp {\n\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;} $body -> ohms]} {
    $layer setResistance $ohms
  }
}
