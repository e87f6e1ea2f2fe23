# Clock tree report, one corner a session

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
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
  read_spef $::env(IFD_SPEF)/[dict get {slow SS fast FF} $corner].spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Collect the port registers
set block [ord::get_db_block]
set port_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  foreach inst [port_registers $bterm] {
    dict set port_pins [$inst getName] [$bterm getName]
  }
}

# Report insertion delay, spread and the port registers against the mean
# Arrivals are the port budgets' own measure, from the helper that the SDC
# sources: the midpoint of the early and late latency of each register,
# macros left out, and the mean over them.
set file [open $build/reports/${stage}_clock_$corner.txt w]
puts $file [format "%-6s %-6s %7s %8s %8s %8s %9s" clock corner sinks min_ps mean_ps max_ps spread_ps]
set period_ps [dict create clk 888.889 pclk 5000.0]
set port_lines {}
set macro_lines {}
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
  set worst 0.0
  set worst_name none
  set count 0
  dict for {name port} $port_pins {
    if {![dict exists $arrivals $name]} {
      continue
    }
    incr count
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name "$name ($port)"
    }
  }
  set limit [expr {max(0.05 * [dict get $period_ps $clock], 30.0)}]
  lappend port_lines [format "%-6s %-6s %5d port registers, worst %+7.1f ps from the mean (limit %.1f) at %s" \
    $clock $corner $count $worst $limit $worst_name]

  # SRAM clock pins
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macro_lines [format "%-6s %-6s SRAM %-40s %7.1f ps, %+7.1f from the mean" \
        $clock $corner $name $arrival [expr {$arrival - $mean}]]
    }
  }
}
puts $file ""
puts $file [join $port_lines \n]
puts $file ""
puts $file [join $macro_lines \n]
puts $file ""
close $file
report_clock_skew -setup -digits 1 >> $build/reports/${stage}_clock_$corner.txt
puts [exec cat $build/reports/${stage}_clock_$corner.txt]
