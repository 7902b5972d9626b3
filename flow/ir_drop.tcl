# ------------------------------------------------------------------
# ir_drop.tcl   Static drop and current density of the supply grid
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/placed.odb
source $::env(FLOW_DIR)/views.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# Until the workload is measured, the cells' powers at a flat input
# activity give the shape of the load, and every drop and current is
# scaled to the sizing power. Static drop is linear in the currents.
set_power_activity -input -activity 0.1
set estimated [lindex [sta::design_power [lindex [sta::scenes] 0]] 3]
set scale     [expr {$::env(PDN_SIZING_POWER) / $estimated}]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
# DCCURRENTDENSITY of the technology LEF: mA per um of width on metal
# layers, mA per cut on via layers.
set limits [dict create]
set text [read [open $::env(TECH_LEF)]]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[regexp "LAYER\\s+$name\\s*\\n((?:(?!\\n\\s*END\\s+$name).)*)" $text -> body] &&
      [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)} $body -> limit]} {
    dict set limits $name $limit
  }
}

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/ir_drop.rpt w]
puts $report [format "estimated power %.1f mW, scaled to %.1f mW (factor %.3f)" \
  [expr {$estimated * 1000}] [expr {$::env(PDN_SIZING_POWER) * 1000}] $scale]
set worst_pct 0
set worst_density 0
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? $::env(PDN_VOLTAGE) : 0.0}]
  set sources $::env(RESULTS_DIR)/$net.vsrc
  set file [open $sources w]
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [format "%.3f, %.3f, %.3f, %.2f" \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [ord::dbu_to_microns [$box getDX]] $supply]
    }
  }
  close $file

  set voltages $::env(RESULTS_DIR)/$net.voltage.csv
  set currents $::env(RESULTS_DIR)/$net.current.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -enable_em -em_outfile $currents

  # Worst drop over all cell and macro pins.
  set worst 0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $supply)}]
    if {$drop > $worst} { set worst $drop }
  }
  close $file
  set drop_mv [expr {$worst * $scale * 1000}]
  set drop_pct [expr {$drop_mv / ($::env(PDN_VOLTAGE) * 10)}]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
  puts $report [format "%s worst static drop %.1f mV, %.2f%% of %.2f V" $net $drop_mv $drop_pct $::env(PDN_VOLTAGE)]

  # Density of each wire piece against the width of the shape it runs
  # in, and of each via against the cuts of its array.
  set bin    [ord::microns_to_dbu 20]
  set shapes [dict create]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set params [$via getViaParams]
        set layer [[$params getCutLayer] getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
      } else {
        set layer [[$box getTechLayer] getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
      for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
          dict lappend shapes $layer,$i,$j $shape
        }
      }
    }
  }

  set peak [dict create]
  set file [open $currents]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] from_layer x0 y0 to_layer x1 y1 current
    set current [expr {abs($current) * $scale * 1000}]
    set layer $from_layer
    if {$from_layer ne $to_layer} {
      set layer [[[$tech findLayer $from_layer] getUpperLayer] getName]
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set key $layer,[expr {($x0 + $x1) / 2 / $bin}],[expr {($y0 + $y1) / 2 / $bin}]
    set size 0
    foreach shape [expr {[dict exists $shapes $key] ? [dict get $shapes $key] : {}}] {
      lassign $shape left bottom right top count
      if {min($x0, $x1) >= $left && max($x0, $x1) <= $right && min($y0, $y1) >= $bottom && max($y0, $y1) <= $top} {
        set across [expr {$count ? $count : $y0 == $y1 ? $top - $bottom : $right - $left}]
        set size [expr {max($size, $across)}]
      }
    }
    if {!$size || ![dict exists $limits $layer]} continue
    set size [expr {$from_layer ne $to_layer ? $size : [ord::dbu_to_microns $size]}]
    set capacity [expr {[dict get $limits $layer] * $size}]
    set share [expr {100 * $current / $capacity}]
    if {![dict exists $peak $layer] || $share > [lindex [dict get $peak $layer] 0]} {
      dict set peak $layer [list $share $current $capacity]
    }
  }
  close $file

  dict for {layer figures} $peak {
    lassign $figures share current capacity
    set worst_density [expr {max($worst_density, $share)}]
    puts $report [format "%s %-9s peak %5.1f%% of the density limit (%.3f mA where %.3f mA is allowed)" \
      $net $layer $share $current $capacity]
  }
}

puts $report [format "worst drop %.2f%%, limit %.2f%%; worst current %.1f%% of the density limit, at most %.0f%%" \
  $worst_pct $::env(PDN_DROP_PCT) $worst_density $::env(PDN_DENSITY_PCT)]
close $report
puts [read [open $::env(REPORTS_DIR)/ir_drop.rpt]]

if {$worst_pct > $::env(PDN_DROP_PCT) || $worst_density > $::env(PDN_DENSITY_PCT)} {
  error "the supply grid misses its drop or current density limit"
}
