# ------------------------------------------------------------------
# write_def.tcl   Placed layout as DEF for the open tools
# ------------------------------------------------------------------

read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)
