# ------------------------------------------------------------------
# grid.tcl   Supply grid, macro grids and tap pins
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/4_scan_swap.odb
source $::env(FLOW_DIR)/views.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left  [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
# The chip feeds each rail at fixed points on the north and south
# edges, VDD west and VSS east of each point.
proc fraction {text} {
  lassign [split $text /] top bottom
  expr {double($top) / ($bottom eq "" ? 1 : $bottom)}
}

# Common denominator of the tap fractions
set tap_parts 1
foreach point [concat $::env(TAPS_NORTH) $::env(TAPS_SOUTH)] {
  set bottom [lindex [split $point /] 1]
  if {$bottom eq ""} continue
  set multiple $tap_parts
  while {$multiple % $bottom} {
    incr multiple $tap_parts
  }
  set tap_parts $multiple
}

set taps {}
foreach {edge points} [list north $::env(TAPS_NORTH) south $::env(TAPS_SOUTH)] {
  foreach point $points {
    set x [expr {[fraction $point] * $die_width}]
    lappend taps $edge VDD [expr {round(($x - $::env(TAP_PIN_OFFSET)) / 0.01) * 0.01}]
    lappend taps $edge VSS [expr {round(($x + $::env(TAP_PIN_OFFSET)) / 0.01) * 0.01}]
  }
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# Metal1 rails, Metal5 straps across and TopMetal1 straps up. Buses on
# Metal5 along the north and south edges spread the tap current to the
# straps, and TopMetal2 stays free.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_ring -grid core -layers {Metal5 TopMetal1} \
  -widths [list $::env(PDN_BUS_WIDTH) $::env(PDN_TM1_WIDTH)] \
  -spacings $::env(PDN_BUS_SPACING) -core_offsets $::env(PDN_BUS_OFFSET)

add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins -extend_to_core_ring

# Metal5 straps run along the middle of a row, between two rails: one
# over a rail would cut that rail off from every via stack. Offsets give
# the centre of the first strap from the core's edge.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set first_row  [expr {int($::env(PDN_M5_PITCH) / $row_height * $::env(PDN_M5_OFFSET_SHARE))}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {($first_row + 0.5) * $row_height}] \
  -spacing [expr {$::env(PDN_M5_PITCH) / 2 - $::env(PDN_M5_WIDTH)}] -extend_to_core_ring

# A strap pair stands at every division of the die, VDD west and VSS
# east of it. The die is divided in a multiple of the taps' common
# denominator near the strap pitch, so that every tap falls on a wider
# strap that runs out to the die edge. The rails between two straps of
# a net set most of the local drop. TopMetal1 keeps the kit's wide-metal
# spacing to the tap pins and their straps, so a strap of the other net
# too close to one moves away.
# Pairs closer than twice the tap offset and one strap would interleave.
set least     [expr {2 * $::env(TAP_PIN_OFFSET) + $::env(PDN_TM1_WIDTH) + $::env(PDN_WIDE_SPACING)}]
set divisions [expr {$tap_parts * max(1, round($die_width / $::env(PDN_STRAP_PITCH) / $tap_parts))}]
while {$divisions > $tap_parts && $die_width / $divisions < $least} {
  incr divisions -$tap_parts
}
set wide_gap  [expr {$::env(TAP_PIN_WIDTH) / 2.0 + $::env(PDN_TM1_WIDTH) / 2.0 + $::env(PDN_WIDE_SPACING)}]
set straps {}
for {set k 1} {$k < $divisions} {incr k} {
  set x [expr {double($k) * $die_width / $divisions}]
  foreach {net side} {VDD -1 VSS 1} {
    set centre [expr {round(($x + $side * $::env(TAP_PIN_OFFSET)) / 0.01) * 0.01}]
    set tap 0
    foreach {edge tap_net tap_x} $taps {
      if {abs($tap_x - $centre) < 0.1} { set tap 1 }
      if {$tap_net ne $net && abs($tap_x - $centre) < $wide_gap} {
        set centre [expr {$tap_x + ($centre < $tap_x ? -$wide_gap : $wide_gap)}]
      }
    }
    if {$centre < $core_left + $wide_gap || $centre > $core_right - $wide_gap} continue
    lappend straps [list $net $centre $tap]
  }
}

# The rows east of the user-state pair start at its keep-out, far from
# the next straps, so a narrow pair feeds their western ends. Each of
# its straps steps east until it clears every strap of either net by a
# strap and the wide-metal spacing. The grid generator drops a strap
# closer to one of its own net, and one closer to the other net breaks
# the wide-metal spacing.
set pair_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_USTATE)} {
    set pair_east [expr {max($pair_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set step [expr {$::env(PDN_TM1_WIDTH) + $::env(PDN_WIDE_SPACING)}]
set x [expr {$pair_east + $::env(MACRO_HALO) + $::env(PDN_TM1_WIDTH) / 2.0 + $::env(PDN_PAIR_STEP)}]
foreach net {VDD VSS} {
  while {[llength [lmap strap $straps {expr {abs([lindex $strap 1] - $x) < $step - 0.005 ? 1 : [continue]}}]]} {
    set x [expr {$x + $::env(PDN_PAIR_STEP)}]
  }
  set x [expr {round($x / 0.01) * 0.01}]
  puts [format "grid: narrow %s strap at x %.2f um" $net $x]
  lappend straps [list $net $x 0]
  set x [expr {$x + $step}]
}

foreach strap $straps {
  lassign $strap net centre tap
  if {$tap} {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $::env(PDN_TAP_STRAP_WIDTH) \
      -pitch $die_width -number_of_straps 1 -extend_to_boundary -offset [expr {$centre - $core_left}]
  } else {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $::env(PDN_TM1_WIDTH) \
      -pitch $die_width -number_of_straps 1 -extend_to_core_ring -offset [expr {$centre - $core_left}]
  }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------
# Metal5 straps cross every memory and meet its VDD!, VDDARRAY! and
# VSS! pins on Metal4, and the TopMetal1 straps above.
define_pdn_grid -name memories -macro -grid_over_boundary \
  -cells [list $::env(MACRO_BANK) $::env(MACRO_SYMBOL) $::env(MACRO_USTATE)]
add_pdn_stripe -grid memories -layer Metal5 -width $::env(PDN_MACRO_WIDTH) \
  -pitch $::env(PDN_MACRO_PITCH) -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------
# Tap pins
# ------------------------------------------------------------------
# Block pins on TopMetal1 at the die edge, each on its own metal over
# the end of the strap below it.
set layer [$tech findLayer TopMetal1]
set half  [expr {$::env(TAP_PIN_WIDTH) / 2.0}]
foreach {edge net x} $taps {
  set supply [$block findNet $net]
  set bterm  [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setIoType INOUT
    $bterm setSigType [$supply getSigType]
    $bterm setSpecial
  }
  set y1 [expr {$edge eq "north" ? $die_height - $::env(TAP_PIN_DEPTH) : 0}]
  set y2 [expr {$y1 + $::env(TAP_PIN_DEPTH)}]
  set box [lmap value [list [expr {$x - $half}] $y1 [expr {$x + $half}] $y2] {ord::microns_to_dbu $value}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
  odb::dbSBox_create [lindex [$supply getSWires] 0] $layer {*}$box STRIPE
}

# ------------------------------------------------------------------
# Floorplan figures
# ------------------------------------------------------------------
set core [$block getCoreArea]
set lines {}
foreach {edge net x} $taps {
  set y [expr {$edge eq "north" ? $die_height - $::env(TAP_PIN_DEPTH) / 2.0 : $::env(TAP_PIN_DEPTH) / 2.0}]
  lappend lines [format {    {"net": "%s", "layer": "TopMetal1", "edge": "%s", "x": %.2f, "y": %.2f, "width": %.2f}} \
    $net $edge $x $y $::env(TAP_PIN_WIDTH)]
}
set file [open $::env(RESULTS_DIR)/floorplan.json w]
puts $file "\{"
puts $file [format {  "die": [0, 0, %.2f, %.2f],} $die_width $die_height]
puts $file [format {  "core": [%.2f, %.2f, %.2f, %.2f],} \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
puts $file "  \"taps\": \["
puts $file [join $lines ",\n"]
puts $file "  \]"
puts $file "\}"
close $file

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/5_grid.odb
