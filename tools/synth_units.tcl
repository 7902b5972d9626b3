# ------------------------------------------------------------------
# synth_units.tcl   Synthesis with every module kept, for area by unit
# ------------------------------------------------------------------
# The same libraries, rules and constraints as synth.tcl, but every
# module stays a unit of its own, with logic optimised over the borders
# and the cells then grouped into the modules, so that the figures add
# up to those of the flat synthesis. Only the reports are written.

lassign $argv out_dir sdc_file threads lanes
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

source [file join [file dirname [info script]] synth_libraries.tcl]

set_keep_hierarchy -all -across

if {$lanes eq "-"} {
    read_rtl -top sic $rtl_files
} else {
    read_rtl -top sic -parameter LANES=$lanes $rtl_files
}
link_design sic

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_cell_usage        > $out_dir/units.txt
report_cell_usage -flat  > $out_dir/flat.txt
