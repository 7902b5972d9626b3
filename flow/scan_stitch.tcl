# ------------------------------------------------------------------
# scan_stitch.tcl   Scan chains by clock and location
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_global_place.odb
source $::env(FLOW_DIR)/views.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]

set scan_masters {}
foreach pair $::env(SCAN_CELL_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------
# Every scan flop belongs to exactly one clock. Falling-edge flops lead
# their chain, so that each half cycle passes data forward.
set domain [dict create]
set edge   [dict create]
foreach {clock chains} [string map {: " "} $::env(SCAN_CLOCKS)] {
  foreach side {rise fall} {
    foreach cell [all_registers -${side}_clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] getName] ni $scan_masters} continue
      if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
        error "[$inst getName] is clocked by both [dict get $domain $inst] and $clock"
      }
      dict set domain $inst $clock
      dict set edge $inst $side
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain $inst]} {
    error "scan flop [$inst getName] has no clock of $::env(SCAN_CLOCKS)"
  }
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------
# A first stage takes its D from another clock, a port or a tie cell,
# through buffers at most, and drives just the D of one flop of its own
# clock. No chain may end on one.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc d_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return port }
    set from [driver $net]
    if {$from eq ""} { return none }
    set source [$from getInst]
    if {![is_buffer $source]} { return $source }
    set net NULL
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
  return none
}

proc is_first_stage {inst} {
  upvar #0 domain domain
  set clock [dict get $domain $inst]
  set loads [lmap term [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}
  }]
  if {[llength $loads] != 1} { return 0 }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $domain $next]} { return 0 }
  if {[dict get $domain $next] ne $clock} { return 0 }
  set source [d_source $inst]
  if {$source eq "port"} { return 1 }
  if {$source eq "none"} { return 0 }
  if {[regexp {_tie} [[$source getMaster] getName]]} { return 1 }
  expr {[dict exists $domain $source] && [dict get $domain $source] ne $clock}
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# Flops of a clock are split into stripes of equal count by x, one per
# chain. A chain runs up and down columns of its stripe, an even number
# of them, so it starts and ends near the south edge and its ports.
proc snake {flops width} {
  set flops [lsort -integer -index 1 $flops]
  set span [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]
  set columns [expr {max(2, 2 * round($span / (2.0 * $width)))}]
  set per [expr {double([llength $flops]) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $flops [expr {round($column * $per)}] [expr {round(($column + 1) * $per) - 1}]]
    set part [lsort -integer -index 2 $part]
    if {$column % 2} { set part [lreverse $part] }
    lappend order {*}$part
  }
  return $order
}

set column_width [ord::microns_to_dbu $::env(SCAN_COLUMN)]
set chains {}
foreach {clock count} [string map {: " "} $::env(SCAN_CLOCKS)] {
  set flops {}
  dict for {inst clk} $domain {
    if {$clk eq $clock} { lappend flops [list $inst {*}[centre $inst]] }
  }
  set flops [lsort -integer -index 1 $flops]
  set per [expr {double([llength $flops]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set stripe [lrange $flops [expr {round($part * $per)}] [expr {round(($part + 1) * $per) - 1}]]
    set falling [lmap flop $stripe { expr {[dict get $edge [lindex $flop 0]] eq "fall" ? $flop : [continue]} }]
    set rising  [lmap flop $stripe { expr {[dict get $edge [lindex $flop 0]] eq "rise" ? $flop : [continue]} }]
    set order {}
    if {[llength $falling]} { lappend order {*}[snake $falling $column_width] }
    if {[llength $rising]}  { lappend order {*}[snake $rising $column_width] }
    set order [lmap flop $order {lindex $flop 0}]

    # Move a first stage off the end, behind the nearest other flop.
    set last [expr {[llength $order] - 1}]
    for {set at $last} {$at > 0 && [is_first_stage [lindex $order $at]]} {incr at -1} {}
    if {$at != $last} {
      set order [concat [lrange $order 0 $at-1] [lrange $order $at+1 end] [list [lindex $order $at]]]
    }
    lappend chains [list $clock $order]
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

# Removes what drove a scan output before: its buffers and tie cells.
proc clear_drivers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set first_stages [llength [lmap inst [dict keys $domain] { expr {[is_first_stage $inst] ? 1 : [continue]} }]]
puts "scan stitch: $first_stages synchronizer first stages"

set enable [port_net $::env(SCAN_ENABLE)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net $::env(SCAN_IN)\[$index\]]
  foreach inst $order {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set out [[ord::get_db_block] findBTerm $::env(SCAN_OUT)\[$index\]]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    clear_drivers $old
  }

  # The last flop of a chain may hold no reset, so scan_out is gated by
  # scan_en: outside shift it is 0, as in the RTL, and never unknown.
  set last [lindex $order end]
  set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] \
    "scan_out_gate_$index"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  set gated [odb::dbNet_create [ord::get_db_block] "$::env(SCAN_OUT)_gated_$index"]
  [$gate findITerm X] connect $gated
  $out connect $gated

  set line [format "chain %d  clock %-8s  flops %5d  first %s  last %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan stitch: $line"
  puts $report $line
  incr index
}
close $report

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------
foreach {clock count} [string map {: " "} $::env(SCAN_CLOCKS)] {
  set lengths [lmap chain $chains { expr {[lindex $chain 0] eq $clock ? [llength [lindex $chain 1]] : [continue]} }]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > $shortest * (1 + $::env(SCAN_BALANCE))} {
    error "chains of $clock range from $shortest to $longest flops"
  }
}

global_connect
write_db $::env(RESULTS_DIR)/7_scan_stitch.odb
