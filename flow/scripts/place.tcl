# Placement

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/fence_group.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
file mkdir $reports
set step_file $reports/3_place_steps.txt

# Read the floorplan at the slow and fast corners
read_corner_libraries {slow fast}
read_db $build/2_floorplan.odb
file delete {*}[glob -nocomplain $reports/3_place*]

# Swap in the scan flops
source flow/scripts/scan_insert.tcl

# Read the functional constraints
# Repair must see scan_en as a signal to give it a buffer tree, so its case
# analysis is lifted in this stage. It times nothing, having no input delay.
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]

# Set the wire model
# The platform's clock wire average (51 ohm/um) is well above M5's, where the
# tree runs, and would inflate the clock nets of the port registers.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Bar cells from repair
# Plain flops have no scan path, and the fractional drives are barred by the
# platform. Clock gates and tie cells stay as synthesis left them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* TIE*}

# Buffer the ports
# buffer_ports skips the inputs under case analysis, so scan_mode and scan_en
# get their buffers by hand. The synthesis buffers stay, because removing
# them would merge the eight tied scan_out ports onto one net.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_input_buffer
}

# Find the south strip's blockage
set block [ord::get_db_block]
find_strip

# Put the stream registers next to their pins
# Each register of a south port goes into the strip right above its pin, on
# one of four rows so that neighbours clear each other, and stays fixed
# through global placement. The port budgets of 355 ps in and 400 ps out
# count on registers within 20 um of their pins.
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $strip_rect 1] + 2 * [$box dy] && [$box yMax] <= [lindex $strip_rect 3]} {
    lappend strip_rows [list [$box yMin] $row]
  }
}
set strip_rows [lmap entry [lrange [lsort -integer -index 0 $strip_rows] 0 7] {lindex $entry 1}]
set port_flops {}
set count 0
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  if {[$pin_box yMin] != [[$block getDieArea] yMin]} {
    continue
  }
  foreach inst [port_registers $bterm] {
    set row [lindex $strip_rows [expr {2 * ($count % 4)}]]
    set site [[$row getSite] getWidth]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
    set x [expr {[[$row getBBox] xMin] + $site * round(($x - [[$row getBBox] xMin]) / double($site))}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend port_flops $inst
    incr count
  }
}
step_report "Ports: [llength $port_flops] stream registers placed beside their pins"

# Stand in for the strip's blockage
# Fixed decap cells fill 70% of the strip's sites, in the pattern that the
# global placer itself uses for a partial blockage.
set_strip none
set decap [[ord::get_db] findMaster DECAPx6_ASAP7_75t_L]
set stand_ins {}
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  set period [expr {$site * round([$decap getWidth] / $site / (1 - $strip_density / 100.0))}]
  set box [$row getBBox]
  if {[$box yMin] < [lindex $strip_rect 1] || [$box yMax] > [lindex $strip_rect 3]} {
    continue
  }
  for {set x [$box xMin]} {$x + [$decap getWidth] <= [$box xMax]} {incr x $period} {
    set inst [odb::dbInst_create $block $decap strip_stand_in_[llength $stand_ins]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend stand_ins $inst
  }
}
step_report "Strip: [llength $stand_ins] stand-in cells for a $strip_density% blockage"

# Place globally
global_placement -timing_driven -density 0.62
foreach inst $stand_ins {
  odb::dbInst_destroy $inst
}
foreach inst $port_flops {
  $inst setPlacementStatus PLACED
}
set_strip partial

# Give every constant load its own tie cell
# Synthesis leaves a few tie cells driving buffers at module outputs, and
# one such net reaches 37 flops with a 510 ps slew. Repair does not buffer
# constant nets, so the buffers go and every load gets a tie beside it.
# remove_buffers with no argument would strip every buffer, hence the guard.
set tie_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set queue [list [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [signal_loads $net] {
      set load_inst [$load getInst]
      if {[is_buffer $load_inst]} {
        lappend tie_buffers [$load_inst getName]
        lappend queue [[$load_inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
step_report "Ties: [llength $tie_buffers] buffers behind tie cells removed"

estimate_parasitics -placement
report_slack global

# Stitch the scan chains by location
# The constraints are read again, since their crossing bounds are found by
# tracing and now take in the lock-up latch.
source flow/scripts/scan_stitch.tcl
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slack stitched

# Build the scan-enable tree
source flow/scripts/scan_enable_tree.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# A strong buffer drove up to 121 loads after repair with no fanout rule,
# and such nets came within 15 ps of the slew limit once routed. A fanout
# of 32 and a 20% slew margin leave room for routing and the ECO.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 10
report_slack design

# Legalize
legalize
estimate_parasitics -placement
report_slack legal

# Repair setup
# Every corner is loaded, and the slow one binds. Hold waits for the clock
# tree, since ideal clocks give it no meaning yet.
repair_timing -setup -repair_tns 100
report_slack repaired

# Legalize the repairs
legalize
estimate_parasitics -placement
report_slack final
check_legal 3_place

# Report timing
report_stage 3_place

write_db $build/3_place.odb
puts "Wrote $build/3_place.odb"

# Draw the placement
# The picture is drawn offscreen, and the power grid is hidden so that the
# cells and the fence can be seen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_place.png

# Estimate congestion
# The routed database is not kept, only the report and the map. The layer
# adjustment is the platform's.
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $reports/3_place_congestion.rpt {global_route -verbose -allow_congestion}
gui::dump_heatmap Routing $reports/3_place_congestion.csv
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/3_place_congestion.png
