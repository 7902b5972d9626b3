# ------------------------------------------------------------------
# synth_libraries.tcl   Libraries and register rules of synthesis
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   slow_1p08V_125C
set memories {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells kept for layout
# Scan flops are swapped in after the floorplan, and the delay cells are
# left to hold repair. Clock gates come only from the RTL wrapper.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_sighold
}

# ------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, also constant and
# equal ones, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
