# Fill and final database

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/fence_group.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
set step_file $reports/6_final_steps.txt
file delete {*}[glob -nocomplain $reports/6_final*]

# Read the routed block
read_corner_libraries {slow fast}
read_db $build/$::env(IFD_ROUTED).odb
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc

# Take the south strip's blockage out
# It only guided placement. Left in, the fill skips the strip, whose rows
# then break the wells between taps, and check_placement fails every cell
# there (DPL-0004).
find_strip
set_strip none

# Fill the empty sites and connect every supply pin
# Each flavour's cells take fillers of their own implant.
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose -report_file_name $reports/6_final_check.rpt
step_report "Placement: legal"

# Write the database, the DEF for streaming and the netlist
write_db $build/6_final.odb
write_def $::env(IFD_RESULTS)/6_final.def
write_verilog $build/6_final.v
puts "Wrote $build/6_final.odb"

# Count the cells
# Timing of the final block comes from sign-off, whose parasitics differ
# from an extraction in this two-corner session by up to 80 ps.
report_flavours

# Draw the routed block
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
