# Hold repair in scan shift

source flow/scripts/libraries.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/fence_group.tcl
source flow/scripts/stage_common.tcl
set build $::env(IFD_BUILD)
set reports $build/reports
set step_file $reports/4_cts_steps.txt

# Read the clock trees under the shift constraints
# In shift one tester clock reaches both clock ports, so the functional
# crossings and the APB outputs become hold paths between the pclk tree and
# the clk tree, which arrive about 260 ps apart. The first sign-off run found
# 44 such endpoints and 34 outputs short by up to 226 ps. The delay added
# here is well inside the crossing bound of one clk period and the APB
# outputs' 2.5 ns budget, and the margin allows for routing.
read_corner_libraries {slow fast}
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ifd_shift.sdc
find_strip
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG* TIE*}
estimate_parasitics -placement
report_slack shift

# Repair and legalize
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
report_slack shift_hold
legalize
estimate_parasitics -placement
report_slack shift_legal
check_legal 4_cts_shift
report_flavours

write_db $build/4_cts.odb
puts "Wrote $build/4_cts.odb"
