# High-fanout and slow nets, one corner a session
#
# Lists every signal net with more than 32 loads, and every net whose
# slowest load pin passes 85% of the 320 ps data slew limit (272 ps), with
# its driver, its fanout and that pin's slew. A routed stage (5_2, 5_3, 6_*)
# is read with the SPEF in IFD_SPEF; earlier stages with their estimates.
# The report goes to reports/<stage>_slew_<corner>.txt.

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set stage $::env(IFD_STAGE)
set corner $::env(IFD_CORNER)
set reports $build/reports
set fanout_limit 32
set slew_limit 320.0
set slew_watch [expr {0.85 * $slew_limit}]

read_corner_libraries [list $corner]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {[regexp {^(5_2|5_3|6_)} $stage]} {
  set spef $::env(IFD_SPEF)/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} {
    error "no SPEF $spef for the routed stage $stage"
  }
  read_spef $spef
  set source "SPEF $spef"
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
  set source "global-route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Nets with a slow load pin
# The watch level is set as the slew limit, so that the violator list holds
# every pin above it. The SDC and Liberty times here are in ps.
set_max_transition $slew_watch [current_design]
set listing $reports/${stage}_slew_${corner}_pins.rpt
report_check_types -max_slew -violators -digits 1 > $listing
set slow_pins [dict create]
foreach line [split [exec cat $listing] \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} {
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $slow_pins $net] || $slew > [lindex [dict get $slow_pins $net] 0]} {
      dict set slow_pins $net [list $slew $pin_name]
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "unparsed violator line: $line"
  }
}

# Nets with many loads
set block [ord::get_db_block]
set listed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL SCAN RESET}} {
    continue
  }
  set loads [llength [signal_loads $net]]
  if {$loads > $fanout_limit || [dict exists $slow_pins $net]} {
    dict set listed $net $loads
  }
}

# Slowest load of each listed net
set rows {}
dict for {net loads} $listed {
  if {[dict exists $slow_pins $net]} {
    lassign [dict get $slow_pins $net] slew pin_name
  } else {
    set slew 0.0
    set pin_name -
    foreach iterm [signal_loads $net] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set pin_name [get_full_name $pin]
      }
    }
  }
  set driver [driver_of $net]
  set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
  lappend rows [list $slew $loads [$net getName] $driver_name $pin_name]
}

set file [open $reports/${stage}_slew_${corner}.txt w]
puts $file "# $stage at $corner, $source"
puts $file [format "# nets with more than %d loads or a load pin above %.0f ps (85%% of %.0f ps)" \
  $fanout_limit $slew_watch $slew_limit]
puts $file [format "%-9s %-6s %-40s %-45s %s" slew_ps loads net driver slowest_pin]
set worst 0.0
set over 0
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew loads net driver pin_name
  puts $file [format "%-9.1f %-6d %-40s %-45s %s" $slew $loads $net $driver $pin_name]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_watch} {
    incr over
  }
}
close $file
puts [format "Slew survey %s %s: %d nets listed, %d above %.0f ps, worst %.1f ps" \
  $stage $corner [llength $rows] $over $slew_watch $worst]
