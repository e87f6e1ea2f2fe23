# Clock tree report, one corner a session

source flow/scripts/libraries.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set stage $::env(IFD_STAGE)
set corner $::env(IFD_CORNER)

# Read the stage's database at one corner
# A generated or propagated latency mixes corners when several are loaded,
# so each corner is reported from a session of its own.
read_corner_libraries [list $corner]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[string match 6_* $stage]} {
  read_spef $::env(IFD_SPEF)/[dict get {slow SS typical TT fast FF} $corner].spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

source flow/scripts/port_paths.tcl
set crossing_inputs {rst_n presetn}

# Report insertion delay, spread and the port registers against the mean
# Arrivals are the port budgets' own measure, from the helper that the SDC
# sources: the midpoint of the early and late latency of each register,
# macros left out, and the mean over them.
set file [open $build/reports/${stage}_clock_$corner.txt w]
puts $file [format "%-6s %-6s %7s %8s %8s %8s %9s" clock corner sinks min_ps mean_ps max_ps spread_ps]
set period_ps [dict create clk 888.889 pclk 5000.0]
set port_lines {}
set macros {}
set failures {}
set latencies [::clock_arrival::latencies]
foreach clock {clk pclk} {
  set arrivals {}
  dict for {pin corners} [dict get $latencies $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals [[$iterm getInst] getName] [expr {1e12 * [dict get $corners $corner]}]
  }
  set values [dict values $arrivals]
  if {![llength $values]} {
    error "clock $clock has no register sinks"
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [mean_clock_arrival $clock]
  puts $file [format "%-6s %-6s %7d %8.1f %8.1f %8.1f %9.1f" $clock $corner [llength $values] \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]

  # Port registers
  set limit [expr {max(0.05 * [dict get $period_ps $clock], 30.0)}]
  set worst 0.0
  set worst_name none
  set count 0
  set over 0
  dict for {name port} [port_path_registers $clock $crossing_inputs] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    incr count
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > $limit} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name "$name ($port)"
    }
  }
  set verdict [expr {$count && !$over ? "PASS" : "FAIL"}]
  lappend port_lines [format "%s  %-6s %-6s %5d port registers, worst %+7.1f ps from the mean (limit %.1f), %d over, at %s" \
    $verdict $clock $corner $count $worst $limit $over $worst_name]
  if {!$count} {
    lappend failures "$clock has no port registers"
  } elseif {$over} {
    lappend failures [format "%d port registers of %s over %.1f ps" $over $clock $limit]
  }

  # SRAM clock pins
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros [list $clock $name $arrival [expr {$arrival - $mean}]]
    }
  }
}

# Clock pin slew
# The 60 ps limit holds at the typical corner only, so the other corners
# report their worst pin without a verdict. The SRAM clock pins are left
# out, as in sign-off's count, and their slew is listed with their arrival.
set slew_limit_ps 60.0
set worst_slew 0.0
set worst_pin none
set slew_pins 0
set slew_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set macro_slews([[[sta::sta_to_db_pin $pin] getInst] getName]) $slew
    continue
  }
  incr slew_pins
  if {$slew > $slew_limit_ps} {
    incr slew_over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$corner eq "typical"} {
  set verdict [expr {$slew_pins && !$slew_over ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures "$slew_over of $slew_pins clock pins over $slew_limit_ps ps"
  }
} else {
  set verdict "INFO"
}
set slew_line [format "%s  clock pin slew %-6s worst %.1f ps at %s, %d of %d pins over %.0f ps (limit at typical only)" \
  $verdict $corner $worst_slew $worst_pin $slew_over $slew_pins $slew_limit_ps]

# Write the report
set macro_lines {}
foreach macro $macros {
  lassign $macro clock name arrival offset
  set slew [expr {[info exists macro_slews($name)] ? [format %.1f $macro_slews($name)] : "none"}]
  lappend macro_lines [format "%-6s %-6s SRAM %-40s %7.1f ps, %+7.1f from the mean, slew %s ps" \
    $clock $corner $name $arrival $offset $slew]
}
puts $file ""
puts $file [join $port_lines \n]
puts $file $slew_line
puts $file ""
puts $file [join $macro_lines \n]
puts $file ""
close $file
report_clock_skew -setup -digits 1 >> $build/reports/${stage}_clock_$corner.txt
puts [exec cat $build/reports/${stage}_clock_$corner.txt]

# Fail on a missed limit
if {[llength $failures]} {
  puts "clock report: FAIL, [join $failures {, }]"
  exit 1
}
puts "clock report: PASS at $corner"
