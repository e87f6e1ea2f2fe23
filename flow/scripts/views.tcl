# Hand-off views, one corner a session

source flow/scripts/libraries.tcl
set build $::env(IFD_BUILD)
set corner $::env(IFD_CORNER)
set views $build/views
file mkdir $views

# Read the final database at one corner
# With several corners loaded, a timing model of the fast corner takes the
# slow clock-to-output, so each corner is written from its own session.
read_corner_libraries [list $corner]
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc

# Take the drivers out of the input arcs
# A driving cell on the ports would be counted into every arc of the timing
# model, and the chip puts its own driver in front of the block.
set_input_transition 0 [all_inputs]

# Write the views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ifd.lef
  write_verilog $views/ifd.v
  write_sdc -no_timestamp $views/ifd_func.sdc
}

# Read sign-off's parasitics and write the corner's timing model
# OpenRCX run here, without via resistance in the technology, gave clock
# arrivals 90 ps short of sign-off's, so the views take sign-off's SPEF.
set spef $::env(IFD_SPEF)/[dict get {slow SS fast FF} $corner].spef
read_spef $spef
file copy -force $spef $views/ifd_$corner.spef
write_timing_model -library_name ifd_$corner -cell_name ifd $views/ifd_$corner.lib
puts "Wrote the $corner views to $views"
