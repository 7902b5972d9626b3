# ------------------------------------------------------------------
# clk_core_ports.sdc   Ports on the core clock
# ------------------------------------------------------------------

set symbol_inputs    [get_ports sym_ready]
set symbol_outputs   [get_ports {sym_valid sym_tag sym_first sym_last sym_data[*]}]
set residual_inputs  [get_ports res_ready]
set residual_outputs [get_ports {res_valid res_first res_last res_data[*]}]
set core_reset       [get_ports rst_core_n]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $symbol_inputs $residual_inputs $core_reset]
set_load 0.030 [concat $symbol_outputs $residual_outputs]

set outside [at_mean_arrival clk_core]

# Symbol stream
set_input_delay  {*}$outside -max $symbol_budget $symbol_inputs
set_input_delay  {*}$outside -min 0.0            $symbol_inputs
set_output_delay {*}$outside -max $symbol_budget $symbol_outputs
set_output_delay {*}$outside -min 0.0            $symbol_outputs

# Residual stream
set_input_delay  {*}$outside -max $residual_budget $residual_inputs
set_input_delay  {*}$outside -min 0.0              $residual_inputs
set_output_delay {*}$outside -max $residual_budget $residual_outputs
set_output_delay {*}$outside -min 0.0              $residual_outputs

# Core reset
# A zero input delay keeps the port clocked for the timing checks. The
# crossing limit is its real bound.
set_input_delay  {*}$outside 0.0 $core_reset
