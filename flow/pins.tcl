# ------------------------------------------------------------------
# pins.tcl   Ports on the west, east and south edges
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/2_macros.odb
source $::env(FLOW_DIR)/views.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------
# Test ports sit at fixed places. Scan ports of chains 0 to 7 bound
# eight equal stripes of the core, where the stitching runs its chains
# up and back down, so each chain starts and ends near its own ports.
set core_width [expr {$core_right - $core_left}]
set wanted {}
lappend wanted clk_core   [expr {$core_left + 5}]
lappend wanted rst_core_n [expr {$core_left + 15}]
set x [expr {$core_left + 40}]
foreach name {tck tms tdi tdo trst_n} {
  lappend wanted $name $x
  set x [expr {$x + $::env(PIN_PITCH_SOUTH)}]
}
foreach chain {8 9} {
  lappend wanted $::env(SCAN_IN)\[$chain\] $x
  lappend wanted $::env(SCAN_OUT)\[$chain\] [expr {$x + $::env(PIN_PITCH_SOUTH)}]
  set x [expr {$x + 2 * $::env(PIN_PITCH_SOUTH)}]
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend wanted $::env(SCAN_IN)\[$chain\]  [expr {$core_left + ($chain + 0.25) * $core_width / 8}]
  lappend wanted $::env(SCAN_OUT)\[$chain\] [expr {$core_left + ($chain + 0.75) * $core_width / 8}]
}
lappend wanted $::env(SCAN_ENABLE) [expr {$die_width / 2 - 5}]
lappend wanted test_mode           [expr {$die_width / 2 + 5}]

# Keep the pitch where wanted places crowd, in order along the edge.
set last -1e9
foreach {name x} [lsort -real -stride 2 -index 1 $wanted] {
  set x [expr {max($x, $last + $::env(PIN_PITCH_SOUTH))}]
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
  set last $x
}

# ------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------
# The west edge beside the user-state pair stays closed, since the pair
# lies flush with the core there.
set west [concat [port_names in_*] clk_fe rst_fe_n]
set east [concat [port_names sym_*] [port_names res_*]]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

set closed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_USTATE)} continue
  set box [$inst getBBox]
  lappend closed [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set closed [lsort -real $closed]
set exclude [format "left:%.0f-%.0f" [expr {[lindex $closed 0] - 20}] [expr {[lindex $closed end] + 20}]]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_MIN_DISTANCE) -corner_avoidance 50 -exclude $exclude \
  -exclude top:* -exclude bottom:*

write_db $::env(RESULTS_DIR)/3_pins.odb
