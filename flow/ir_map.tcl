# ------------------------------------------------------------------
# ir_map.tcl   Static drop maps of the routed supply grid
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IR_MAP_SOURCE)

set block [ord::get_db_block]
file mkdir $::env(IR_MAP_DIR)

# ------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------
# Power of every instance over one loaded window, as sign-off's power
# check lists it. The listing drops the escapes of the DEF names.
set watts [dict create]
set file [open $::env(IR_MAP_POWER)]
set header [split [gets $file] \t]
set name_column  [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "$::env(IR_MAP_POWER) lacks the columns instance and total_w"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file

set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    incr missing
    continue
  }
  set power [dict get $watts $name]
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
if {$missing} {
  error "$missing instances have no power in $::env(IR_MAP_POWER)"
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# The tap points of sign-off's configuration, so that both analyses
# feed the grid at the same places.
set file [open $::env(IR_MAP_SOURCES)]
set text [read $file]
close $file
set sources [dict create]
foreach net {VDD VSS} {
  set pattern [format {sources\.%s\s*=\s*\[((?:[^][]|\[[^]]*\])*)\]} $net]
  if {![regexp $pattern $text -> body]} {
    error "$::env(IR_MAP_SOURCES) gives no sources for $net"
  }
  dict set sources $net [regexp -all -inline {\[\s*"\w+"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $body]
  if {[llength [dict get $sources $net]] != 15} {
    error "$::env(IR_MAP_SOURCES) gives [expr {[llength [dict get $sources $net]] / 3}] sources for $net, not 5"
  }
}

# ------------------------------------------------------------------
# Analysis and maps
# ------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $::env(PDN_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0

set report [open $::env(IR_MAP_DIR)/ir_map.rpt w]
puts $report [format "workload power %.2f mW over %d instances" [expr {$total * 1000}] [llength [$block getInsts]]]
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? $::env(PDN_VOLTAGE) : 0.0}]

  # Each source is a 12 um square, as sign-off draws it.
  set vsrc $::env(IR_MAP_DIR)/$net.vsrc
  set file [open $vsrc w]
  foreach {match x y} [dict get $sources $net] {
    puts $file [format "%.3f, %.3f, %.3f, %.2f" $x $y 12.0 $supply]
  }
  close $file

  set voltages $::env(IR_MAP_DIR)/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  # Worst pin of the net, with its place. Filler pins share the rail
  # nodes of their neighbours, so a tie goes to a cell that draws power.
  set worst -1
  set worst_drawing 0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - $supply)}]
    set name [string map {\\ {}} $inst]
    set drawing [expr {[dict exists $watts $name] && [dict get $watts $name] > 0}]
    if {$drop > $worst || ($drop == $worst && $drawing && !$worst_drawing)} {
      set worst $drop
      set worst_drawing $drawing
      set place [list $inst $layer $x $y]
    }
  }
  close $file
  if {$worst < 0} {
    error "$voltages holds no pin voltage"
  }
  lassign $place inst layer x y
  puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V, at %.2f %.2f um on %s (%s)" \
    $net [expr {$worst * 1000}] [expr {100 * $worst / $::env(PDN_VOLTAGE)}] $::env(PDN_VOLTAGE) $x $y $layer $inst]

  # Drop on the first-metal rails, where it is largest, with cells,
  # nets and layers hidden.
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  save_image -width 400 \
    -display_option [list "Heat Maps/IR Drop" true] \
    -display_option {Instances/* false} \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    $::env(IR_MAP_DIR)/$net.png
}
close $report

set file [open $::env(IR_MAP_DIR)/ir_map.rpt]
puts [read $file]
close $file
