# ------------------------------------------------------------------
# macros.tcl   Memory rows, user-state pair and keep-outs
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/views.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set site        [[lindex [$block getRows] 0] getSite]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]

# Snap to the site grid in x and the row grid in y, both from the core.
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$origin + $steps * $step}]
}

# ------------------------------------------------------------------
# Memories by master and hierarchy
# ------------------------------------------------------------------
# Banks are numbered by their u_bank index, the symbol and user-state
# memories by the first index below u_symstore and u_ustate.
proc macro_index {name scope} {
  if {![regexp "${scope}(.*)" $name -> rest] || ![regexp {(\d+)} $rest -> index]} {
    error "macro $name has no index below $scope"
  }
  return $index
}

proc find_macros {master scope count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {[string first $scope $name] < 0} {
      error "macro $name of $master lies outside $scope"
    }
    lappend found [list [macro_index $name $scope] $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != $count || [llength [lsort -unique -index 0 $found]] != $count} {
    error "expected $count macros of $master below $scope, found [llength $found]"
  }
  return [lmap entry $found {lindex $entry 1}]
}

set banks   [find_macros $::env(MACRO_BANK)   u_bank     8]
set symbols [find_macros $::env(MACRO_SYMBOL) u_symstore 4]
set ustates [find_macros $::env(MACRO_USTATE) u_ustate   2]

proc width_of {inst}  { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# ------------------------------------------------------------------
# Rows of memories
# ------------------------------------------------------------------
# N1 lies along the north core edge and N2 below it, both R0 with the
# pins south. S1 lies along the south core edge and S2 above it, both
# MX with the pins north. Every row has the same order, so the gaps of
# the outer and inner rows line up.
set bank_height   [height_of [lindex $banks 0]]
set row_width     [expr {2 * $::env(MACRO_GAP_X)}]
foreach kind $::env(MACRO_ROW_ORDER) {
  set row_width [expr {$row_width + [width_of [lindex [expr {$kind eq "bank" ? $banks : $symbols}] 0]]}]
}
set row_left [snap [expr {($core_left + $core_right - $row_width) / 2}] $core_left $site_width down]

set n1_y [snap [expr {$core_top - $bank_height}] $core_bottom $row_height down]
set n2_y [snap [expr {$n1_y - $::env(MACRO_ROW_GAP) - $bank_height}] $core_bottom $row_height down]
set s1_y $core_bottom
set s2_y [snap [expr {$s1_y + $bank_height + $::env(MACRO_ROW_GAP)}] $core_bottom $row_height up]

set placed {}
foreach {row bank_list symbol y orient align} [list \
    N1 [lrange $banks 0 1] [lindex $symbols 0] $n1_y R0 top \
    N2 [lrange $banks 2 3] [lindex $symbols 1] $n2_y R0 bottom \
    S2 [lrange $banks 4 5] [lindex $symbols 2] $s2_y MX top \
    S1 [lrange $banks 6 7] [lindex $symbols 3] $s1_y MX bottom] {
  set x $row_left
  foreach kind $::env(MACRO_ROW_ORDER) {
    if {$kind eq "bank"} {
      set inst [lindex $bank_list 0]
      set bank_list [lrange $bank_list 1 end]
    } else {
      set inst $symbol
    }
    set inst_y $y
    if {$align eq "top"} {
      set inst_y [snap [expr {$y + $bank_height - [height_of $inst]}] $core_bottom $row_height down]
    }
    place_macro -macro_name [$inst getName] -location [list $x $inst_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "macros: %-3s %-40s %-3s at %.2f %.2f" $row [$inst getName] $orient $x $inst_y]
    set x [snap [expr {$x + [width_of $inst] + $::env(MACRO_GAP_X)}] $core_left $site_width up]
  }
}

# ------------------------------------------------------------------
# User-state pair
# ------------------------------------------------------------------
# Face to face at the west end of the central band: the upper one R0
# with its pins south, the lower one MX with its pins north.
set band_bottom [expr {$s2_y + $bank_height}]
set band_top    $n2_y
set pair_height [expr {[height_of [lindex $ustates 0]] + [height_of [lindex $ustates 1]] + $::env(USTATE_GAP)}]
set lower_y [snap [expr {($band_bottom + $band_top - $pair_height) / 2}] $core_bottom $row_height down]
set upper_y [snap [expr {$lower_y + [height_of [lindex $ustates 1]] + $::env(USTATE_GAP)}] $core_bottom $row_height up]

foreach {inst y orient} [list [lindex $ustates 0] $upper_y R0 [lindex $ustates 1] $lower_y MX] {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macros: UST %-40s %-3s at %.2f %.2f" [$inst getName] $orient $core_left $y]
}

# ------------------------------------------------------------------
# Keep-outs and channels
# ------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows in the gaps between the memories of a row would lie between two
# TopMetal1 straps with none over them, so the gaps carry routes only.
# The rows beside the memory rows stay, so the rows still span the core.
set gaps {}
foreach {low high} [list $n2_y [expr {$n1_y + $bank_height}] $s1_y [expr {$s2_y + $bank_height}]] {
  set x $row_left
  foreach kind [lrange $::env(MACRO_ROW_ORDER) 0 end-1] {
    set x [expr {$x + [width_of [lindex [expr {$kind eq "bank" ? $banks : $symbols}] 0]]}]
    lappend gaps [list $x $low [expr {$x + $::env(MACRO_GAP_X)}] $high]
    set x [snap [expr {$x + $::env(MACRO_GAP_X)}] $core_left $site_width up]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach gap $gaps {
    lassign [lmap value $gap {ord::microns_to_dbu $value}] x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# The pin side gets a wider keep-out for the pins' escape.
foreach inst $placed {
  set box [$inst getBBox]
  set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $::env(MACRO_HALO)}]
  set x2 [expr {[ord::dbu_to_microns [$box xMax]] + $::env(MACRO_HALO)}]
  set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $::env(MACRO_HALO)}]
  set y2 [expr {[ord::dbu_to_microns [$box yMax]] + $::env(MACRO_HALO)}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {$y1 + $::env(MACRO_HALO) - $::env(MACRO_PIN_HALO)}]
  } else {
    set y2 [expr {$y2 - $::env(MACRO_HALO) + $::env(MACRO_PIN_HALO)}]
  }
  set x1 [expr {max($x1, $core_left)}]
  set x2 [expr {min($x2, $core_right)}]
  set y1 [expr {max($y1, $core_bottom)}]
  set y2 [expr {min($y2, $core_top)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Signals cross the memories on Metal5 and TopMetal1 only. Metal1 and
# Metal3 are closed by the memories' own views, Metal2 and Metal4 are
# closed here, Metal2 short of the pins along the pin edge.
set tech [ord::get_db_tech]
set pin_band [ord::microns_to_dbu 1.0]
foreach inst $placed {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer Metal4] $x1 $y1 $x2 $y2
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block [$tech findLayer Metal2] $x1 [expr {$y1 + $pin_band}] $x2 $y2
  } else {
    odb::dbObstruction_create $block [$tech findLayer Metal2] $x1 $y1 $x2 [expr {$y2 - $pin_band}]
  }
}

# The channels between the outer and inner rows carry the wrapper
# logic at a low density, so that the placer leaves room for routes.
# The rows past the outer row's pin keep-out hold its read registers,
# which stay firm and may not lie under the density limit.
set density [expr {round($::env(CHANNEL_DENSITY) * 100)}]
set registers [expr {$::env(MACRO_PIN_HALO) + $::env(READ_REGISTER_BAND)}]
create_blockage -region [list $row_left [expr {$n2_y + $bank_height}] \
  [expr {$row_left + $row_width}] [expr {$n1_y - $registers}]] -max_density $density
create_blockage -region [list $row_left [expr {$s1_y + $bank_height + $registers}] \
  [expr {$row_left + $row_width}] $s2_y] -max_density $density

write_db $::env(RESULTS_DIR)/2_macros.odb
