# Global routing

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/fence_group.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
set step_file $reports/5_1_grt_steps.txt
file delete {*}[glob -nocomplain $reports/5_1_grt*]

# Read the clock trees at the slow and fast corners
read_corner_libraries {slow fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
find_strip
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* TIE*}

# Route globally on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack routed

# Repair on the routed wires
# The repairs run outside an incremental route and the block is routed
# again after them. Inside one, with the fanout rule in force, the closing
# incremental route stopped on GRT-0228 (an edge usage of 65535).
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
legalize
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_slack repaired

# Report timing
report_stage 5_1_grt

write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
puts "Wrote $build/5_1_grt.odb"
