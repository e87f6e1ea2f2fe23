# deliberate test bug for the clock report
# Moves the clock pin of the evt_tvalid register off its leaf buffer onto
# the clk port net, so the register misses the whole tree delay.

# Take the build folder, build/ifd unless IFD_BUILD names another
# The folder must be relative, because sign-off plants the fault in a copy of
# the project and an absolute path would reach the real build.
set build [expr {[info exists ::env(IFD_BUILD)] ? $::env(IFD_BUILD) : "build/ifd"}]
if {[file pathtype $build] ne "relative"} {
  error "IFD_BUILD must be relative to the project, not $build"
}

read_db $build/4_cts.odb
set block [ord::get_db_block]
set register [$block findInst {u_output/evt_tvalid$_SDFFE_PP0P_}]
if {$register eq "NULL"} {
  error "no evt_tvalid register"
}

# Connect its clock pin to the port net
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect [$block findNet clk]
puts "planted: evt_tvalid register moved from [$leaf getName] to clk"

write_db $build/4_cts.odb
