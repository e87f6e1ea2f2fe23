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

# Set the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc constraints/ifd_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slack budgets

# Repair setup, then hold
# Hold is repaired with 10 ps beyond the 8 ps uncertainty, for the change from
# estimated to extracted wires.
repair_timing -setup -repair_tns 100
report_slack setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
report_slack hold
legalize
estimate_parasitics -placement
report_slack final
set_strip soft
check_placement -verbose -report_file_name $reports/4_cts_check.rpt
set_strip partial
step_report "Placement: legal"

# Report timing
set file $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area >> $file
write_path_list $reports/4_cts_paths.txt 10
report_flavours

write_db $build/4_cts.odb
puts "Wrote $build/4_cts.odb"

