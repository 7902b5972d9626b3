# ------------------------------------------------------------------
# handoff.tcl   Abstract, netlist and supply grid of the block
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/final.odb
set block  [ord::get_db_block]
set design $::env(DESIGN)
set folder $::env(VIEWS_DIR)

write_abstract_lef $folder/$design.lef

# Fill cells have no function, so the netlist leaves them out.
write_verilog -remove_cells $::env(FILL_CELLS) $folder/$design.v

# ------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------
# The supply nets with their pins and wires alone. Everything else is
# taken out of this session's copy, which is not saved, the clock trunk
# too once its dont_touch is lifted.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
write_def $folder/${design}_grid.def
