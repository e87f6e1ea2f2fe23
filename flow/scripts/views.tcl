# Hand-off views

source flow/scripts/libraries.tcl
set build $::env(IFD_BUILD)
set view $::env(IFD_VIEW)
set design [expr {[info exists ::env(IFD_DESIGN)] ? $::env(IFD_DESIGN) : "ifd"}]
if {$design ni {ifd ifd2}} {
  error "IFD_DESIGN must be ifd or ifd2, not '$design'"
}
set views $build/views
file mkdir $views

# Pick the session
# Each timing model is written in a session with only its own corner loaded,
# because with several corners the fast model takes the slow clock-to-output.
# The SDC sessions read the slow corner, as the old single view did.
set sessions {
  slow  {corner slow mode func}
  fast  {corner fast mode func}
  func  {corner slow mode func}
  shift {corner slow mode shift}
}
if {![dict exists $sessions $view]} {
  error "IFD_VIEW must be one of [dict keys $sessions], not '$view'"
}
set corner [dict get $sessions $view corner]
set mode [dict get $sessions $view mode]
set timing_model [expr {$view in {slow fast}}]

# Read the final database at one corner
read_corner_libraries [list $corner]
read_db $build/6_final.odb
set ::clock_tree_built 1
set top [[ord::get_db_block] getName]
if {$top ne $design} {
  error "$build/6_final.odb holds $top, not $design"
}

# Drop the port drivers from the timing model
# write_timing_model counts a driving cell into every arc, and the chip puts
# its own driver in front of the block, so the model is written from the SDC
# with set_driving_cell turned into a no-op. The written SDC keeps them.
set dropped_drivers 0
if {$timing_model} {
  rename ::sta::set_driving_cell ::ifd_port_driver
  rename ::set_driving_cell {}
  proc ::sta::set_driving_cell {args} { incr ::dropped_drivers }
  interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
}

# Read sign-off's parasitics before the SDC
# The port budgets count from the mean clock arrival, which the SDC measures
# on the parasitics that are loaded. OpenRCX run here, without via resistance
# in the technology, gave clock arrivals 90 ps short of sign-off's, so the
# views take sign-off's SPEF.
set spef $::env(IFD_SPEF)/[dict get {slow SS fast FF} $corner].spef
read_spef $spef
read_sdc constraints/ifd_$mode.sdc

# Check that the drivers were dropped
if {$timing_model} {
  if {$dropped_drivers == 0} {
    error "no set_driving_cell was read, so the drivers could not be dropped"
  }
  puts "Dropped $dropped_drivers set_driving_cell commands for the timing model"
  set_input_transition 0 [all_inputs]
}

# Write the SDC of the mode
if {!$timing_model} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "Wrote $views/${design}_$mode.sdc"
  exit
}

# Rewrite M8 and M9 in the abstract
# The bloated abstract blocks every occupied layer over the whole block. M8
# and M9 belong to the chip's grid, so on them it keeps only the block's own
# straps, and on M9 those are already the supply pins. Signals are routed
# on M2 to M7 only, so special wires are the only shapes there.
proc chip_layer_obstructions {} {
  set block [ord::get_db_block]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_boxes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $pin_boxes $shape]} {
          lappend found $shape
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc rewrite_chip_layers {path shapes} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set output {}
  set in_obstruction 0
  set skipping 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$layer in {M8 M9}}]
      if {$skipping} {
        incr removed
        continue
      }
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      foreach layer {M8 M9} {
        set rects {}
        foreach shape $shapes {
          if {[lindex $shape 0] ne $layer} continue
          lassign $shape - x0 y0 x1 y1
          lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
            [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        }
        if {[llength $rects]} {
          lappend output "    LAYER $layer ;" {*}$rects
        }
      }
      set in_obstruction 0
      set skipping 0
    } elseif {$skipping} {
      continue
    }
    lappend output $line
  }
  if {$removed != 2} {
    error "expected the abstract to block M8 and M9 once each, found $removed"
  }

  set file [open $path w]
  puts -nonewline $file [join $output "\n"]
  close $file
}

# Write the views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set shapes [chip_layer_obstructions]
  rewrite_chip_layers $views/$design.lef $shapes
  puts "Abstract keeps [llength $shapes] strap shapes of its own on M8 and M9"
  write_verilog $views/$design.v
}

# Write the corner's parasitics and timing model
file copy -force $spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Wrote the $corner views to $views"
