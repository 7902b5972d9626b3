# ------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints
# ------------------------------------------------------------------

set core_period      40.0
set fe_period        40.0
set tck_period       40.0

set ingest_budget    10.0
set symbol_budget    10.0
set residual_budget  10.0
set jtag_budget      12.0
set scan_budget      10.0

source constraints/clocks.sdc

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Test mode bypasses the reset synchronizers, so the reset pins reach the
# flops directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/clk_core_ports.sdc
source constraints/clk_fe_ports.sdc
source constraints/tck_ports.sdc
source constraints/scan_ports.sdc

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
source constraints/crossings.sdc
