# Timing and clock ECO on the routed block

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/fence_group.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set routed $::env(IFD_ECO_IN)
set stage $::env(IFD_ECO)
set reports $build/reports
set step_file $reports/${stage}_steps.txt

# Pick the mode
# The functional session runs first on the routes and writes the placed
# database. The shift session then repairs scan-shift hold on that
# database, whose paths from the tester's inputs and between the clk and
# pclk trees no functional check sees.
set mode func
if {[info exists ::env(IFD_ECO_MODE)]} {
  set mode $::env(IFD_ECO_MODE)
}
if {$mode ni {func shift}} {
  error "IFD_ECO_MODE must be func or shift, not '$mode'"
}
if {$mode eq "func"} {
  file delete {*}[glob -nocomplain $reports/${stage}_*]
  set input $build/$routed.odb
} else {
  set input $build/${stage}_placed.odb
}

# Read the block with sign-off's parasitics
# Extraction in a session with both corners loaded read 80 ps better setup
# and 47 ps worse hold than sign-off on the same routes, whereas sign-off's
# SPEF, read for each corner, gives its slack to the picosecond. The SDC
# picks the register nearest the mean clock arrival at every corner loaded
# as the port delays' reference, on the parasitics loaded when it is read.
# So the SPEF comes first, and the shift session loads FF alone, as
# sign-off does. With the SDC read first, main-8's shift hold from rst_n
# read +17.8 ps at FF where sign-off read -0.9 ps. Nets that the functional
# session changed have no parasitics in the shift session, which makes
# their hold pessimistic.
set corners [dict get {func {slow SS fast FF} shift {fast FF}} $mode]
read_corner_libraries [dict keys $corners]
read_db $input
set ::clock_tree_built 1
foreach {corner file} $corners {
  read_spef -corner $corner $::env(IFD_PARASITICS)/$file.spef
}
read_sdc constraints/ifd_$mode.sdc
find_strip
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* TIE*}
report_slack ${mode}_in
set block [ord::get_db_block]

# Record every cell and net as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Follow every change from here in the global routes
global_route -start_incremental

# Keep the routes when they already meet every bar
# A pass repairs to margins that cover the new routes it causes. When the
# routes in hand meet sign-off's bars and keep the 6 ps of hold that flat
# timing at the chip may take, such a repair buys only margin, at the cost
# of a route from the guides, so the pass changes nothing. The functional
# session also judges the clocks and slews below.
set routes_kept [expr {1e12 * [sta::worst_slack_cmd min] >= 6.0
                       && ($mode eq "shift" || 1e12 * [sta::worst_slack_cmd max] >= 0.0)}]

# Mend clocks, slow nets and setup in the functional mode
if {$mode eq "func"} {
  source flow/scripts/eco_func.tcl
}

# Repair hold
# The 11 ps of margin cover the new routes and keep the 6 ps that flat
# timing at the chip may take.
if {$routes_kept} {
  step_report "ECO $mode: every bar met on the routes, nothing repaired"
} else {
  repair_timing -hold -hold_margin 11 -setup_margin 2 -max_buffer_percent 2
  report_slack ${mode}_hold
}

# Legalize only what changed
# The cells that kept their master and place are locked, so that only new
# and resized cells move and the routing of the rest stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
step_report [join_lane_fence]
set_strip soft
detailed_placement
set_strip partial
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal $stage

# Count the changed cells and nets
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed $inst
  }
}

set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend dirty [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
    lappend dirty $net
  }
}
set dirty [lmap net [lsort -unique $dirty] {$net getName}]
set file [open $reports/${stage}_cells.txt [expr {$mode eq "func" ? "w" : "a"}]]
foreach inst $changed {
  puts $file [format "%-50s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
}
close $file
step_report [format "ECO %s: %d cells new, resized or moved, %d nets changed" $mode [llength $changed] [llength $dirty]]
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Keep the changed nets of both sessions for the router
if {$mode eq "shift"} {
  set dirty [lsort -unique [concat $dirty [split [string trim [exec cat $reports/${stage}_nets.txt]] \n]]]
}
set file [open $reports/${stage}_nets.txt w]
puts $file [join $dirty \n]
close $file
write_db $build/${stage}_placed.odb
report_slack ${mode}_placed
report_check_types -max_slew -violators -digits 1 > $reports/${stage}_${mode}_placed_slew.rpt
puts "Wrote $build/${stage}_placed.odb"
