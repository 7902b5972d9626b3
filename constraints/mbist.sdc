# ------------------------------------------------------------------
# mbist.sdc   Memory BIST mode constraints
# ------------------------------------------------------------------

set core_period      7.5
set fe_period        16.276
set tck_period       40.0

set ingest_budget    7.3
set symbol_budget    3.0
set residual_budget  3.75
set jtag_budget      12.0
set scan_budget      10.0

source constraints/clocks.sdc

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# The BIST runs at speed with test mode off and the synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan enable low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The BIST select register is set for a BIST run, so the memories see
# only the address and data paths of the BIST engine.
set_case_analysis 1 [get_pins {u_mbist.u_sel_sync.q*/Q}]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/clk_core_ports.sdc
source constraints/clk_fe_ports.sdc
source constraints/tck_ports.sdc
source constraints/scan_ports.sdc

# Scan data loads only while scan enable is high, which this mode holds low.
set_false_path -from [get_ports {scan_in[*]}]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
source constraints/crossings.sdc
