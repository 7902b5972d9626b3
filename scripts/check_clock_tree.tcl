# ------------------------------------------------------------------
# check_clock_tree.tcl   Insertion delay and skew of clk_core
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set clock       clk_core
set max_latency 3.0
set max_skew    0.6
set corners     {slow fast typ}

# Extracted wires where they are given, one file a corner; before
# routing the placement estimate stands in.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner $corners {
    set file [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    if {![file exists $file]} {
      error "parasitics $file are missing"
    }
    read_spef -corner $corner $file
  }
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated"
}

# ------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------
# Every register and memory pin that the rising edge of the clock
# reaches. Clock gates pass the clock on and are left out.
set pins {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} continue
  lappend pins $pin
}
if {![llength $pins]} {
  error "no clock pin of $clock was found"
}

# Read registers of each memory: those that take DOUT through buffers
# and at most one other cell. Their skew to the memory is reported.
proc read_registers {macro} {
  set found {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front next]
    lassign $next net cost
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D"} { lappend found "[string map {\\ {}} [$inst getName]]/CLK" }
        continue
      }
      set step [expr {$cost + ([regexp {_(buf|inv)_} [[$inst getMaster] getName]] ? 0 : 1)}]
      if {$step > 1} continue
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend front [list [$term getNet] $step] }
      }
    }
  }
  lsort -unique $found
}

set names [lmap pin $pins {get_full_name $pin}]
set memories {}
foreach pin $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} continue
  set registers [lmap name [read_registers $inst] { expr {$name in $names ? $name : [continue]} }]
  lappend memories [get_full_name $pin] $registers
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------
# Each pin's early and late arrival of the rising edge. Latency is the
# latest late arrival, skew the spread of the midpoints between early
# and late, as sign-off takes a pin's arrival.
set failures {}
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%s at %d clock pins, %s wires" $clock [llength $pins] $wires]
puts $report [format "%-6s %9s %9s %9s  %s" corner latency skew earliest "latest pin"]
set head "($clock ^) r "
foreach corner $corners {
  set arrival [dict create]
  set latest   -1e9
  set lowest   1e9
  set highest  -1e9
  foreach pin $pins {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $name]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
      error "no arrival of $clock at $name in $corner: $text"
    }
    set middle [expr {($early + $late) / 2}]
    dict set arrival $name $middle
    if {$late > $latest} { set latest $late; set latest_pin $name }
    if {$middle < $lowest} { set lowest $middle; set lowest_pin $name }
    if {$middle > $highest} { set highest $middle; set highest_pin $name }
  }
  set skew [expr {$highest - $lowest}]

  # Read registers against their memory's clock pin.
  set apart 0
  set apart_pin ""
  set counted 0
  foreach {memory registers} $memories {
    foreach register $registers {
      set gap [expr {[dict get $arrival $register] - [dict get $arrival $memory]}]
      incr counted
      if {abs($gap) > abs($apart)} { set apart $gap; set apart_pin "$register from $memory" }
    }
  }
  puts $report [format "%-6s %9.3f %9.3f %9.3f  %s" $corner $latest $skew $lowest $latest_pin]
  puts $report [format "%-6s %9s %9s %9s  earliest %s, latest midpoint %s" "" "" "" "" $lowest_pin $highest_pin]
  puts $report [format "%-6s %9s %9.3f %9s  read registers after their memory (%d), worst %s" "" "" $apart "" \
    $counted $apart_pin]
  if {$latest > $max_latency} {
    lappend failures [format "%s insertion delay %.3f ns over %.1f ns at %s" $corner $latest $max_latency $latest_pin]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns over %.1f ns, %s to %s" $corner $skew $max_skew $lowest_pin $highest_pin]
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [read [open $::env(CHECK_REPORT)]]
if {[llength $failures]} {
  error "[llength $failures] clock tree checks failed on $::env(CHECK_DB)"
}
puts "clock tree checks passed on $::env(CHECK_DB)"
