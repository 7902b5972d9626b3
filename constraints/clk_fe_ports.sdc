# ------------------------------------------------------------------
# clk_fe_ports.sdc   Ports on the front-end clock
# ------------------------------------------------------------------

set ingest_inputs  [get_ports {in_valid in_tag in_first in_last in_data[*]}]
set ingest_outputs [get_ports in_ready]
set fe_reset       [get_ports rst_fe_n]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $ingest_inputs $fe_reset]
set_load 0.030 $ingest_outputs

set outside [at_mean_arrival clk_fe]

# Ingest stream
set_input_delay  {*}$outside -max $ingest_budget $ingest_inputs
set_input_delay  {*}$outside -min 0.0            $ingest_inputs
set_output_delay {*}$outside -max $ingest_budget $ingest_outputs
set_output_delay {*}$outside -min 0.0            $ingest_outputs

# Front-end reset
# A zero input delay keeps the port clocked for the timing checks. The
# crossing limit is its real bound.
set_input_delay  {*}$outside 0.0 $fe_reset
