# ------------------------------------------------------------------
# synth.tcl   Synthesis of the sic block
# ------------------------------------------------------------------

# Arguments
# A lane count of "-" keeps the value of the RTL package.
lassign $argv out_dir sdc_file threads lanes
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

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

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
if {$lanes eq "-"} {
    read_rtl -top sic $rtl_files
} else {
    read_rtl -top sic -parameter LANES=$lanes $rtl_files
}
link_design sic

# Clock gates
# An always-enabled gate would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------
report_results                     > $out_dir/results.txt
report_cell_usage                  > $out_dir/cells.txt
report_estimate -path_count 4      > $out_dir/estimate.txt
report_checks -path_count 20       > $out_dir/paths.txt
report_worst_slack -max -digits 3  > $out_dir/slack.txt
write_register_record                $out_dir/registers.tsv
write_netlist                        $out_dir/sic.v
