# ------------------------------------------------------------------
# port_timing_engine.tcl   Port timing in sign-off's timing engine
# ------------------------------------------------------------------
# The engine runs port_timing.tcl sourced from here. Given as its main
# script, the engine stops in the constraints' first port bound
# ("list element in braces followed by "$args"", func.sdc line 43).
source $::env(FLOW_DIR)/port_timing.tcl
