# ------------------------------------------------------------------
# tck_ports.sdc   Ports on the JTAG clock
# ------------------------------------------------------------------

set jtag_inputs  [get_ports {tms tdi}]
set jtag_outputs [get_ports tdo]
set jtag_reset   [get_ports trst_n]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $jtag_inputs $jtag_reset]
set_load 0.030 $jtag_outputs

set outside [at_mean_arrival tck]

# Test access port
# The tester drives tms and tdi and samples tdo on the rising edge of tck.
# tdo leaves on the falling edge, so its path has half a period.
set_input_delay  {*}$outside -max $jtag_budget $jtag_inputs
set_input_delay  {*}$outside -min 0.0          $jtag_inputs
set_output_delay {*}$outside -max $jtag_budget $jtag_outputs
set_output_delay {*}$outside -min 0.0          $jtag_outputs

# JTAG reset
# A zero input delay keeps the port clocked for the timing checks. The
# crossing limit is its real bound.
set_input_delay  {*}$outside 0.0 $jtag_reset
