# ECO routing

source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set stage $::env(IFD_ECO)
set reports $build/reports
set step_file $reports/${stage}_steps.txt

read_db $build/${stage}_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Drop the wires of the changed nets
# Nets whose pins an earlier attempt could not reach (DRT-1231 in its log)
# lose their wires too, so that the router works out access to them afresh.
set names [split [string trim [exec cat $reports/${stage}_nets.txt]] \n]
set attempt $::env(IFD_ECO_ATTEMPT)
for {set earlier 1} {$earlier < $attempt} {incr earlier} {
  set log [exec cat $build/${stage}_route_$earlier.log]
  set pins [regexp -all -inline {DRT-1231\] (?:Inst pin |Pin )?(\S+?)(?: \(\S+\))? does not have} $log]
  if {![llength $pins]} {
    error "attempt $earlier stopped without a DRT-1231 to act on"
  }
  foreach {match pin_name} $pins {
    set parts [split $pin_name /]
    set inst_name [join [lrange $parts 0 end-1] /]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm [lindex $parts end]] eq "NULL"} {
      error "DRT-1231 of attempt $earlier names $pin_name, which is not in the block"
    }
    set net [[$inst findITerm [lindex $parts end]] getNet]
    lappend names [$net getName]
    step_report "ECO route: attempt $earlier stopped on DRT-1231 at $pin_name, net [$net getName] added"
  }
}
set dropped 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $stage"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
step_report "ECO route: attempt $attempt drops the wires of $dropped nets ([llength [lsort -unique $names]] listed)"

# Keep the routes when nothing changed
if {![llength $names]} {
  step_report "ECO route: no net changed, routes kept"
  write_db $build/$stage.odb
  exit
}

# Drop every signal wire on the third attempt
# Two stops on DRT-1231 in a row leave the route from the guides, which
# works out access to every pin afresh, as the first detailed route did.
if {$attempt >= 3} {
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  step_report "ECO route: attempt $attempt drops every signal wire ($dropped more nets) and routes from the guides"
}

# Route the open nets
# A stop on DRT-1231 exits with 3, and the next attempt starts from a fresh
# session with the named pins' nets added.
set start [clock seconds]
if {[catch {detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  step_report "ECO route: attempt $attempt stopped after [expr {[clock seconds] - $start}] s: $message"
  exit 3
}
step_report "ECO route: detailed route took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/${stage}_antennas.rpt

# Count what is left
set violations 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/${stage}_drc.rpt]]
}
step_report "Detailed route: $violations violations"

write_db $build/$stage.odb
puts "Wrote $build/$stage.odb"
