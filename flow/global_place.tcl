# ------------------------------------------------------------------
# global_place.tcl   First global placement
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/5_grid.odb
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# ------------------------------------------------------------------
# Read registers at the memories
# ------------------------------------------------------------------
# A memory's read data has 1.7 ns for its wire at the slow corner, and
# DOUT drives 0.064 pF at most, so each read register stands in the
# first rows past the pin-side keep-out, below its DOUT pin. It stays
# locked there for the whole flow, since the placer and the repairs
# would draw it towards its loads in the band. A read register takes
# DOUT through buffers and at most one other cell.
proc read_registers {macro} {
  set found [dict create]
  set front {}
  foreach iterm [$macro getITerms] {
    if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] ok x y
      lappend front [list [$iterm getNet] 0 $x]
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front next]
    lassign $next net cost x
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D" && ![dict exists $found $inst]} { dict set found $inst $x }
        continue
      }
      set step [expr {$cost + ([regexp {_(buf|inv)_} [[$inst getMaster] getName]] ? 0 : 1)}]
      if {$step > 1} continue
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend front [list [$term getNet] $step $x] }
      }
    }
  }
  return $found
}

# Row spans and orientation by line, to find free sites.
set row_spans  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend row_spans $line [list [$box xMin] [$box xMax]]
  dict set row_orient $line [$row getOrient]
}

proc on_row {line x width} {
  global row_spans
  if {![dict exists $row_spans $line]} { return 0 }
  foreach span [dict get $row_spans $line] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# Each register takes the nearest free sites in the first rows, within
# the reach along the row. Rows are shared by facing memories.
set halo  [ord::microns_to_dbu $::env(MACRO_PIN_HALO)]
set reach [ord::microns_to_dbu $::env(READ_REGISTER_REACH)]
set rows  [expr {int($::env(READ_REGISTER_BAND) * [ord::microns_to_dbu 1] / $row_height)}]
set taken [dict create]

proc is_taken {line x width} {
  global taken
  if {![dict exists $taken $line]} { return 0 }
  foreach span [dict get $taken $line] {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { return 1 }
  }
  return 0
}

if {$::env(READ_REGISTERS_AT_PINS)} {
  set done [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
      set first [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
      set way 1
    } else {
      set first [expr {int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - 1}]
      set way -1
    }
    set placed 0
    set registers [read_registers $macro]
    foreach {inst x} [lsort -integer -stride 2 -index 1 $registers] {
      if {[dict exists $done $inst]} continue
      set width [[$inst getMaster] getWidth]
      set want  [expr {$x - $width / 2}]
      set want  [expr {[$core xMin] + int(round(double($want - [$core xMin]) / $site_width)) * $site_width}]
      set spot  {}
      for {set shift 0} {$shift <= $reach && $spot eq ""} {incr shift $site_width} {
        for {set k 0} {$k < $rows && $spot eq ""} {incr k} {
          set line [expr {$first + $way * $k}]
          foreach at [list [expr {$want + $shift}] [expr {$want - $shift}]] {
            if {[on_row $line $at $width] && ![is_taken $line $at $width]} {
              set spot [list $line $at]
              break
            }
          }
        }
      }
      if {$spot eq ""} continue
      lassign $spot line at
      $inst setOrient [dict get $row_orient $line]
      $inst setLocation $at [expr {[$core yMin] + $line * $row_height}]
      $inst setPlacementStatus LOCKED
      dict lappend taken $line [list $at [expr {$at + $width}]]
      dict set done $inst 1
      incr placed
    }
    puts [format "global place: %3d of %3d read registers at %s" $placed [expr {[llength $registers] / 2}] [$macro getName]]
  }
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

report_design_area
write_db $::env(RESULTS_DIR)/6_global_place.odb
