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
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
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
    dict set port_pins [string map {\\ {}} [$inst getName]] [$bterm getName]
  }
}

# Report insertion delay, spread and the port registers against the mean
# The port budgets count from the mean arrival over all registers of the
# clock, so each port register is compared with that mean.
set file [open $build/reports/${stage}_clock_$corner.txt w]
puts $file [format "%-6s %-6s %7s %8s %8s %8s %9s" clock corner sinks min_ps mean_ps max_ps spread_ps]
set period_ps [dict create clk 888.889 pclk 5000.0]
set port_lines {}
set macro_lines {}
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_property $pin full_name]
    regsub {/[^/]+$} [string map {\\ {}} $instance] {} instance
    dict set arrivals $instance [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  if {![llength $values]} {
    error "clock $clock has no register sinks"
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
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
