# ------------------------------------------------------------------
# scan_swap.tcl   Replace flip-flops with their scan twins
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_pins.odb
source $::env(FLOW_DIR)/views.tcl

# The scan twin has the same pins plus SCD and SCE, so each flop is
# built anew under its own name and its nets are joined again. The
# swap stays ahead of the power grid, where the stock command failed.
set db    [ord::get_db]
set block [ord::get_db_block]
set twins [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  if {[$db findMaster $scan] eq "NULL"} {
    error "scan cell $scan is not in the library"
  }
  dict set twins $plain [$db findMaster $scan]
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  dict incr swapped $plain
}

dict for {plain count} $swapped {
  puts [format "scan swap: %6d %s to %s" $count $plain [[dict get $twins $plain] getName]]
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  error "$left flip-flops were not swapped"
}

write_db $::env(RESULTS_DIR)/4_scan_swap.odb
