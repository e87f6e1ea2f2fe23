# ECO routing

source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set stage $::env(IFD_ECO)
set reports $build/reports
set step_file $reports/${stage}_steps.txt

read_db $build/${stage}_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the routes when nothing changed
set names [lsort -unique [split [string trim [exec cat $reports/${stage}_nets.txt]] \n]]
if {![llength $names]} {
  step_report "ECO route: no net changed, routes kept"
  write_db $build/$stage.odb
  exit
}

# Drop every signal wire, the changed nets' first
# The route then starts from the guides and works out access to every pin
# afresh, as the first detailed route did. Routes of only the changed nets
# stopped on DRT-1231 at pins that the pass had not touched.
set dropped 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $stage"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
step_report "ECO route: the wires of $dropped of the [llength $names] changed nets dropped"
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
step_report "ECO route: every other signal wire dropped ($dropped nets), route from the guides"

# Route
set start [clock seconds]
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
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
