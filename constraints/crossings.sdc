# ------------------------------------------------------------------
# crossings.sdc   Clock domain crossings and asynchronous resets
# ------------------------------------------------------------------

set crossing_limit 7.5

# ------------------------------------------------------------------
# Ingest FIFO
# ------------------------------------------------------------------
# Gray pointers, flush flags and reset notices cross between clk_fe and
# clk_core through two-flop synchronizers, and FIFO words are read behind
# the synchronized pointer. The bound keeps the skew between pointer bits
# below one clk_core period.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Unrelated clocks, no hold relation (clk_fe to clk_core)
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Read pointer, flush flag and read-side reset back to the write side
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# Unrelated clocks, no hold relation (clk_core to clk_fe)
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# ------------------------------------------------------------------
# BIST control and status
# ------------------------------------------------------------------
# BIST select and start toggle enter clk_core through synchronizers.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Unrelated clocks, no hold relation (tck to clk_core)
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Done, running and fail flags return to the TAP through synchronizers.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Unrelated clocks, no hold relation (clk_core to tck)
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset is asserted at any time and released through its own
# synchronizer, so only a bound on the wire to the first stages applies.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input, no hold relation
set_false_path -hold -from [get_ports rst_core_n]
# Front-end reset, released by its own synchronizer
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports rst_fe_n]
# Asynchronous input, no hold relation
set_false_path -hold -from [get_ports rst_fe_n]
# JTAG reset, released by its own synchronizer
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports trst_n]
# Asynchronous input, no hold relation
set_false_path -hold -from [get_ports trst_n]
