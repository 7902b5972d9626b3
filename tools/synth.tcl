# ------------------------------------------------------------------
# synth.tcl   Synthesis of the sic block
# ------------------------------------------------------------------

# Arguments
# A lane count of "-" keeps the value of the RTL package.
lassign $argv out_dir sdc_file threads lanes
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

source [file join [file dirname [info script]] synth_libraries.tcl]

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
