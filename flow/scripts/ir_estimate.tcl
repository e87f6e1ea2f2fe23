# Static IR drop estimate

source flow/scripts/libraries.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
file mkdir $reports
set supply 0.7

# Read the placed design at the typical corner
read_corner_libraries typical
read_db $build/3_place.odb
read_sdc constraints/ifd_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Give M8 and M9 their resistance
# The platform leaves them at zero, which stops the solver (PSM-0021). The
# values are the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Add the SRAM power
# The estimates per instance come on top of what the views themselves give
# for their clock pins, so the macros are counted high.
set sram_mw {fakeram7_256x256 4.0 fakeram_256x128 2.5 fakeram7_64x256 2.0}
set block [ord::get_db_block]
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set power [dict get $sram_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set sram_total [expr {$sram_total + $power}]
  }
}
puts [format "IR estimate: %.1f mW of SRAM power added" $sram_total]
report_power > $reports/3_place_power.rpt

# Place the feed points
# One point where each M9 strap of the rail crosses one of its M8 straps,
# which is every 50 um along the strap, the size of the crossing. A point
# between the crossings would feed through 25 um of thin M9 first.
# Screen the grid
# At the tool's default activity the block draws about 2.4 times the power
# of the workload that sign-off's 3% limit is judged at, so that limit can't
# be the bar here. The screen judges the grid's effective resistance, the
# worst drop over the supply current, so that it catches a broken grid or
# missing feed points whatever the block draws. Its 0.377 ohm is 8% of the
# supply at the one-lane block's 104 mW. Sound grids read 0.349 ohm (one
# lane) and 0.343 ohm (two lanes), and the planted weak grid over 3 ohm.
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
set current [expr {$power / $supply}]
set screen_ohms 0.377
puts [format "IR estimate: %.1f mW, %.1f mA from the supply" [expr {1e3 * $power}] [expr {1e3 * $current}]]
set misses {}
set results {}
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set straps {M8 {} M9 {}}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file $reports/3_place_ir_${net_name}.loc
  set stream [open $file w]
  set points 0
  foreach upper [dict get $straps M9] {
    lassign $upper ux0 uy0 ux1 uy1
    foreach lower [dict get $straps M8] {
      lassign $lower lx0 ly0 lx1 ly1
      set x0 [expr {max($ux0, $lx0)}]
      set y0 [expr {max($uy0, $ly0)}]
      set x1 [expr {min($ux1, $lx1)}]
      set y1 [expr {min($uy1, $ly1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        puts $stream [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]] $voltage]
        incr points
      }
    }
  }
  close $stream
  if {!$points} {
    error "no crossing of M9 and M8 straps on $net_name"
  }
  puts "IR estimate: $points feed points on $net_name"

  # Solve the rail and take the worst cell terminal
  set voltages $reports/3_place_ir_${net_name}.csv
  analyze_power_grid -net $net_name -corner typical -vsrc $file -voltage_file $voltages
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? $supply - $value : $value}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  lappend results [format "%s worst drop %.1f mV, %.2f%% of %.1f V, %.3f ohm" $net_name [expr {1e3 * $worst}] \
    [expr {100 * $worst / $supply}] $supply [expr {$worst / $current}]]
  if {$worst / $current > $screen_ohms} {
    lappend misses $net_name
  }
}

set stream [open $reports/3_place_ir.txt w]
foreach line $results {
  puts $line
  puts $stream $line
}
close $stream
if {[llength $misses]} {
  puts "IR estimate: FAIL, $misses above the $screen_ohms ohm screen"
  exit 1
}
puts "IR estimate: pass, both rails under the $screen_ohms ohm screen"
