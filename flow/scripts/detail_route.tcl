# Detailed routing

source flow/scripts/libraries.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
set step_file $reports/5_2_route_steps.txt
file delete {*}[glob -nocomplain $reports/5_2_route*]

# Read the global routes
read_corner_libraries {slow fast}
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc

# Route in detail on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/5_2_route_antennas.rpt

# Count what is left
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/5_2_route_drc.rpt]]
}
step_report "Detailed route: $violations violations"

write_db $build/5_2_route.odb
puts "Wrote $build/5_2_route.odb"
