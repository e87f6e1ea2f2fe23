# Clock trees

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/fence_group.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
set step_file $reports/4_cts_steps.txt
file delete {*}[glob -nocomplain $reports/4_cts*]

# Read the placement at the slow and fast corners
read_corner_libraries {slow fast}
read_db $build/3_place.odb
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
find_strip

# Set the wire model and the layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* TIE*}

# Strengthen the SRAM clock gates and put them at the clock pins
# Each SRAM clock pin is the only load of its gate, at 25 fF with the wire
# to the macro edge, and the tree builder leaves that net alone. ICGx1
# drove it with up to 358 ps of slew against the 320 ps limit. The gate
# moves to the pin and leaves the lane fence, because a larger gate swapped
# in place inside the fence made the legalizer shift the whole placement
# (HPWL up by 27%).
set block [ord::get_db_block]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    $inst swapMaster $sram_gate_master
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    lassign [$iterm getAvgXY] found x y
    set macro_box [$macro getBBox]
    set width [$sram_gate_master getWidth]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - $width - 200}]
    } else {
      set x [expr {[$macro_box xMax] + 200}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr sram_gates
    break
  }
}
step_report "SRAM clock gates: $sram_gates set to ICGx4 beside their SRAM clock pins"

# Build the trees
# Strong LVT buffers on the M5 wire model keep the insertion delay near 300 ps.
# Every SRAM sits behind its own clock gate, whose clock pin is an ordinary
# sink of the register tree, so no macro tree is formed.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack tree

# Legalize the clock buffers
legalize
estimate_parasitics -placement
report_slack legal

# Shorten the clock wires of slow clock pins
# The tree builder hangs a sink that lies far from every cluster straight
# on a trunk net. In run main-7 the evt_tvalid register, alone at the east
# end of the port strip, sat on a level-3 net beside 11 leaf buffers, about
# 126 um of wire from its BUFx12f: 138 ps of clock slew at SS on the
# placement estimate, 101 ps on the routes and 158 ps after the ECO routed
# the block again, against 60 ps at TT. Such a register gets a BUFx8 leaf
# of its own, halfway between the driver and the register, where both
# wires are half as long. A leaf whose driver stands away from its sinks
# (the settings copies behind the g_active clock gates, 73 to 79 ps at SS)
# gets the driver moved to the median of its sinks and a BUFx16f, as
# main-7's ECO had to do on the routes.
set clock_slew_limit 55.0
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set own_leaves 0
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {$slew <= $clock_slew_limit || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set trunk 0
  foreach load [signal_loads $net] {
    if {[is_buffer [$load getInst]]} {
      set trunk 1
    }
  }
  if {!$trunk} {
    if {![dict exists $slow_leaves $net] || $slew > [dict get $slow_leaves $net]} {
      dict set slow_leaves $net $slew
    }
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master cts_own_leaf_[incr own_leaves]]
  set leaf_net [odb::dbNet_create $block cts_own_leaf_net_$own_leaves]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  step_report [format "Clock pin %s at %.1f ps on trunk net %s: own leaf %s (%s) halfway from %s" \
    [get_full_name $pin] $slew [$net getName] [$buffer getName] [$leaf_master getName] [[$driver getInst] getName]]
}
dict for {net slew} $slow_leaves {
  set driver [[driver_of $net] getInst]
  set xs {}
  set ys {}
  foreach load [signal_loads $net] {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$driver getLocation] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {$distance <= 10.0} {
    step_report [format "Clock net %s: pins at %.1f ps, driver %s within %.1f um of its sinks, left" \
      [$net getName] $slew [$driver getName] $distance]
    continue
  }
  $driver setLocation $x $y
  step_report [format "Clock net %s: pins at %.1f ps, driver %s moved %.1f um to the median of its sinks" \
    [$net getName] $slew [$driver getName] $distance]
  set master [[$driver getMaster] getName]
  if {[regexp {^BUFx(\d+)} $master -> drive] && $drive < 16} {
    replace_cell [get_cells [$driver getName]] BUFx16f_ASAP7_75t_L
    step_report [format "Clock net %s: driver %s from %s to BUFx16f_ASAP7_75t_L" \
      [$net getName] [$driver getName] $master]
  }
}
legalize
estimate_parasitics -placement
report_slack clock_wires

# Set the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slack budgets

# Repair setup, then hold
# Hold is repaired with 15 ps beyond the 8 ps uncertainty. Sign-off's
# extraction of the routed block read fast-corner hold 9 ps below the
# global-route estimate (run main-3), and the block must keep 6 ps at
# sign-off for flat timing at the chip.
repair_timing -setup -repair_tns 100
report_slack setup
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
report_slack hold
legalize
estimate_parasitics -placement
report_slack final
check_legal 4_cts

# Report timing
report_stage 4_cts

write_db $build/4_1_cts.odb
puts "Wrote $build/4_1_cts.odb"

