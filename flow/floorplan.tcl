# ------------------------------------------------------------------
# floorplan.tcl   Die, core, rows and tracks
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(FLOW_DIR)/views.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Height is three quarters of the width. The core snaps to whole sites
# and rows, so its margins grow by less than one site or row.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width   [ord::dbu_to_microns [$site getWidth]]
set row_height   [ord::dbu_to_microns [$site getHeight]]

set die_width    [expr {round($::env(DIE_WIDTH) / 0.01) * 0.01}]
set die_height   [expr {round($die_width * 3 / 4 / 0.01) * 0.01}]
set core_left    [expr {ceil($::env(CORE_MARGIN_X) / $site_width) * $site_width}]
set core_bottom  [expr {ceil($::env(CORE_MARGIN_Y) / $row_height) * $row_height}]
set sites        [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set rows         [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_right   [expr {$core_left + $sites * $site_width}]
set core_top     [expr {$core_bottom + $rows * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------
# Metal1 to Metal5 follow the cells' grid. TopMetal1 keeps its width
# and spacing of 1.64 um apart, a pitch of 3.28 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f, %d rows of %d sites" \
  $die_width $die_height $core_left $core_bottom $core_right $core_top $rows $sites]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
