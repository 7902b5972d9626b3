# ------------------------------------------------------------------
# check_place.tcl   Constraint, macro and supply checks of a placement
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/views.tcl

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------
# While the constraints are read, an object query that finds nothing is
# noted, unless it was asked to be quiet.
set unmatched {}
foreach command {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------
# Scan data has a false path outside shift, which would leave the first
# flop of each chain unconstrained here; its budget is the shift mode's.
unset_path_exceptions -from [get_ports $::env(SCAN_IN)*]
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend failures "unconstrained endpoints or unclocked registers, listed above"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Each lies inside the core on the site and row grid, R0 or MX, firm,
# and overlaps no other.
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend failures "macro $name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and each net
# reaches all its instances through the grid from its block pins.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 20} {
  lappend failures "[expr {$open - 20}] more supply pins are not on a supply net"
}
# Before legalization the cells stand off their rows, so only the grid
# itself and its macros are traced.
set mode [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$mode} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed on $::env(CHECK_DB)"
}
puts "placement checks passed on $::env(CHECK_DB)"
