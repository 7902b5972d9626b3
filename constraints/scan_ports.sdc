# ------------------------------------------------------------------
# scan_ports.sdc   Scan chain port budgets
# ------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fe_scan_inputs    [get_ports {scan_in[8]}]
set fe_scan_outputs   [get_ports {scan_out[8]}]
set tck_scan_inputs   [get_ports {scan_in[9]}]
set tck_scan_outputs  [get_ports {scan_out[9]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*] scan_en test_mode}]
set_load 0.030 [get_ports {scan_out[*]}]

# Chains 0 to 7
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$outside -min 0.0          $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0          $core_scan_outputs

# Chain 8
set outside [at_mean_arrival clk_fe]
set_input_delay  {*}$outside -max $scan_budget $fe_scan_inputs
set_input_delay  {*}$outside -min 0.0          $fe_scan_inputs
set_output_delay {*}$outside -max $scan_budget $fe_scan_outputs
set_output_delay {*}$outside -min 0.0          $fe_scan_outputs

# Chain 9
set outside [at_mean_arrival tck]
set_input_delay  {*}$outside -max $scan_budget $tck_scan_inputs
set_input_delay  {*}$outside -min 0.0          $tck_scan_inputs
set_output_delay {*}$outside -max $scan_budget $tck_scan_outputs
set_output_delay {*}$outside -min 0.0          $tck_scan_outputs
