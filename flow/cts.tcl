# ------------------------------------------------------------------
# cts.tcl   Clock trunk and clock trees
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/9_detail_place.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(PNR_HOOKS)
read_sdc $::env(SDC)

# No repair from here on buffers against crosstalk, which is kept in the
# database for the later stages.
quiet_repairs

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ------------------------------------------------------------------
# Free places
# ------------------------------------------------------------------
# A clock cell goes on a row, outside every hard blockage, nearest to
# where it is wanted. Rows are kept by their line for a quick look-up.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_free {x y} {
  global row_spans hard_boxes core row_height
  set line [expr {($y - [$core yMin]) / $row_height}]
  if {![dict exists $row_spans $line]} { return 0 }
  set on_row 0
  foreach span [dict get $row_spans $line] {
    if {$x >= [lindex $span 0] + 4000 && $x <= [lindex $span 1] - 4000} { set on_row 1 }
  }
  if {!$on_row} { return 0 }
  foreach box $hard_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - 2000 && $x <= $x2 + 2000 && $y >= $y1 - 2000 && $y <= $y2 + 2000} { return 0 }
  }
  return 1
}

# Nearest free place in rings of 5 um, up to 400 um away.
proc free_place {x y} {
  set step 5000
  for {set ring 0} {$ring <= 80} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[is_free $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
        }
      }
    }
    if {$best ne ""} { return [lrange $best 1 2] }
  }
  error "no free place for a clock cell near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# A buffer at a free place near {x y}, driven by the net from.
proc add_buffer {name master from x y} {
  global block db core row_height site_width
  lassign [free_place $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------
# From the port at the southwest corner to the middle of the lane band,
# the core's centre, one buffer every trunk step. The last buffer is the
# tap, whose net takes every sink of the port.
set port       [$block findBTerm $::env(CTS_TRUNK_PORT)]
set root_net   [$port getNet]
set root_loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set start_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y  [$core yMin]
set end_x    [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y    [expr {([$core yMin] + [$core yMax]) / 2}]
set length   [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set steps    [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $::env(CTS_TRUNK_STEP)]))))}]

foreach iterm $root_loads {
  $iterm disconnect
}
set trunk {}
set net $root_net
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$start_x + ($end_x - $start_x) * $step / $steps}]
  set y [expr {$start_y + ($end_y - $start_y) * $step / $steps}]
  set net [add_buffer clock_trunk_$step $::env(CTS_TRUNK_CELL) $net $x $y]
  lappend trunk $net
}
set tap_net [lindex $trunk end]
foreach iterm $root_loads {
  $iterm connect $tap_net
}
detailed_placement

# The trunk keeps its cells and wires, and its nets keep to Metal5 and
# TopMetal1, which cross the memories.
set trunk_nets [lrange $trunk 0 end-1]
foreach net $trunk {
  set_dont_touch [[[$net getFirstOutput] getInst] getName]
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}
keep_to_layers [lmap net $trunk_nets {$net getName}] $::env(CTS_TRUNK_LAYERS)
foreach net $trunk {
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  puts [format "cts: trunk %-15s at %7.1f %7.1f" [$driver getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
# The tool's tree below the tap balances the gated branches and the
# memories against the rest. Given the tap with -clk_nets it leaves
# every gated branch unbalanced, 1.2 ns apart on the stand-in netlist,
# so the trunk is kept by dont_touch instead. Other clocks get trees
# from their ports.
estimate_parasitics -placement
clock_tree_synthesis {*}$::env(CTS_ARGS)
detailed_placement
check_placement

# ------------------------------------------------------------------
# Early memories
# ------------------------------------------------------------------
# The tree builder can hang a memory high in the tree, up to 0.16 ns
# ahead of the earliest register, which the skew target then pays for.
# Such a memory gets buffers in front of its clock pin, one at a time,
# until it is no longer ahead.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set clock_head "($::env(CTS_TRUNK_PORT) ^) r "

proc clock_arrival {pin} {
  global clock_head
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_full_name $pin]]
  set at [string first $clock_head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $clock_head]}] end] {%f:%f} early late] != 2} {
    error "cts: no arrival of the clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set memory_pins {}
set register_pins {}
foreach pin [all_registers -rise_clock $::env(CTS_TRUNK_PORT) -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    lappend memory_pins $pin
  } elseif {[$master findMTerm GCLK] eq "NULL"} {
    lappend register_pins $pin
  }
}

for {set round 1} {$round <= $::env(CTS_MEMORY_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set earliest [tcl::mathfunc::min {*}[lmap pin $register_pins {clock_arrival $pin}]]
  set delayed 0
  foreach pin $memory_pins {
    set arrival [clock_arrival $pin]
    if {$arrival >= $earliest - $::env(CTS_MEMORY_AHEAD)} continue
    set iterm [sta::sta_to_db_pin $pin]
    set base  [string map {[ _ ] _ . _ / _} [get_full_name $pin]]_delay$round
    insert_buffer -load_pins [get_full_name $pin] \
      -buffer_cell $::env(CTS_MEMORY_CELL) -buffer_name $base -net_name ${base}_clk
    [$iterm getNet] setSigType CLOCK
    puts [format "cts: %s at %.3f ns, %.3f ns ahead of the earliest register, one buffer more" \
      [get_full_name $pin] $arrival [expr {$earliest - $arrival}]]
    incr delayed
  }
  if {!$delayed} break
  detailed_placement
}
check_placement

# ------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/cts.rpt
report_cts -out_file $report
foreach corner {slow fast typ} {
  report_clock_latency -scenes $corner >> $report
}
report_clock_skew >> $report
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/10_cts.odb
