# ------------------------------------------------------------------
# port_timing.tcl   Port timing of the routed block at one corner
# ------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
if {[info exists ::env(CHECK_DEF)]} {
  # Sign-off's timing engine reads the routed DEF, since it cannot read
  # the router's database.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(RC_TCL)
read_spef $::env(CHECK_SPEF)

# Inputs of a gate that carry one signal are timed one by one, as in
# the session that writes the model. Sign-off's engine always times
# them so and has no such setting.
if {![info exists ::env(CHECK_DEF)]} {
  source $::env(PNR_HOOKS)
  inputs_one_by_one
}

# ------------------------------------------------------------------
# Constraints as the timing model reads them
# ------------------------------------------------------------------
# The model is written without the ports' driving cells, so they are
# dropped here too.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}

# Port delays count from the clock edge at the clock port, as the
# model's arcs do, not from a register near the mean arrival. The
# constraints source the helper that defines at_mean_arrival, so it is
# replaced each time a file has been sourced.
proc plain_port_delays {args} {
  proc ::at_mean_arrival {clock} { list -clock $clock }
}
trace add execution source leave plain_port_delays

# The model holds a bound from a port, such as a reset's, as a setup
# arc against the clock at the port, so the session drops such bounds
# and times these ports as ordinary clocked inputs.
rename set_max_delay ignored_set_max_delay
proc set_max_delay {args} {
  set at [lsearch -exact $args -from]
  if {$at >= 0} {
    set sources [lindex $args [expr {$at + 1}]]
    if {[llength $sources] && [sta::object_type [lindex $sources 0]] eq "Port"} {
      lappend ::dropped_bounds [lmap port $sources {get_full_name $port}]
      return
    }
  }
  ignored_set_max_delay {*}$args
}
set ::dropped_bounds {}

# Ports that the mode holds by case analysis get no delays below.
rename set_case_analysis applied_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    if {[sta::object_type $object] eq "Port"} {
      lappend ::held_ports [get_full_name $object]
    }
  }
  applied_set_case_analysis $value $objects
}
set ::held_ports {}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "bounds from ports left out: [join $::dropped_bounds]"
puts "ports held by case analysis: [join $::held_ports]"

# Uncertainty is the chip's to add, and the model leaves it out.
unset_clock_uncertainty -setup -hold [all_clocks]

# Transitions at the ports and loads on the outputs where the model's
# tables are read.
source $::env(CHECK_POINTS)

# ------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------
# report_required and report_arrival give one group per clock edge:
# (clock ^) r early:late f early:late, in ns. A missing side is ---.
proc clock_groups {text} {
  # Sign-off's engine gives a port that no clock constrains, such as
  # scan_en under case analysis, one group without a clock, all zero.
  regsub {^\s*r 0\.0+:0\.0+ f 0\.0+:0\.0+\s*$} $text "" text
  set pattern {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
  set found {}
  foreach {- clock mark rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
    lappend found $clock [expr {$mark eq "^" ? "rise" : "fall"}] \
      [dict create rise [list $rise_early $rise_late] fall [list $fall_early $fall_late]]
  }
  regsub -all $pattern $text "" rest
  if {[string trim $rest] ne ""} {
    error "unparsed timing report: $rest"
  }
  return $found
}

proc edge_time {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  expr {[lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]] * 1e9}
}

proc period {clock} {
  expr {[[lindex [get_clocks $clock] 0] period] * 1e9}
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# $corner, [file tail $::env(CHECK_SPEF)], ns"

# Setup counts back from the same edge a period later, hold from the
# launching one, with a zero input delay on the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The model relates an input to each clock edge that takes it in, at
# that edge, and leaves out paths from one clock or edge to another. So
# every input gets a zero delay from both edges of every clock, and such
# paths are false. In shift mode the resets reach registers of all three
# clocks past their synchronizers, and chain 9 starts on a falling edge.
set data_inputs [lmap pin [all_inputs] {
  expr {[get_full_name $pin] in [concat $clock_ports $::held_ports] ? [continue] : $pin}
}]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_input_delay 0 -clock $clock -clock_fall -add_delay $data_inputs
  foreach other [all_clocks] {
    if {[get_name $other] ne [get_name $clock]} {
      set_false_path -from $clock -to $other
    }
  }
  set_false_path -rise_from $clock -fall_to $clock
  set_false_path -fall_from $clock -rise_to $clock
}

foreach port [lsort -dictionary [lmap pin $data_inputs {get_full_name $pin}]] {
  with_output_to_variable text [list report_required -digits 6 $port]
  foreach {clock edge sides} [clock_groups $text] {
    foreach data {rise fall} {
      lassign [dict get $sides $data] early late
      if {$late ne "---"} {
        set value [expr {[edge_time $clock $edge] + [period $clock] - $late}]
        puts $report [format "setup %s %s %s %s %.6f" $port $clock $edge $data $value]
      }
      if {$early ne "---"} {
        set value [expr {$early - [edge_time $clock $edge]}]
        puts $report [format "hold %s %s %s %s %.6f" $port $clock $edge $data $value]
      }
    }
  }
}

# The model's output arcs are cell delays that the chip derates, so
# they are measured without the block's derates.
unset_timing_derate
foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
  with_output_to_variable text [list report_arrival -digits 6 $port]
  foreach {clock edge sides} [clock_groups $text] {
    foreach data {rise fall} {
      lassign [dict get $sides $data] early late
      foreach side {early late} value [list $early $late] {
        if {$value eq "---"} continue
        puts $report [format "output_%s %s %s %s %s %.6f" $side $port $clock $edge $data \
          [expr {$value - [edge_time $clock $edge]}]]
      }
    }
  }
}
close $report
