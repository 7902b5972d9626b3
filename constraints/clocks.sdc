# ------------------------------------------------------------------
# clocks.sdc   Clocks, uncertainty and derates
# ------------------------------------------------------------------

# Clock tree state
# The flow reads these files again after clock tree synthesis with
# ::clock_tree_built set to 1. Clocks are then propagated, and the port
# budgets count from the measured mean arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe   -period $fe_period   [get_ports clk_fe]
create_clock -name tck      -period $tck_period  [get_ports tck]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# Clock drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fe tck}]
