# Netlist for scan simulation

set odb_file $::env(SCAN_SHIFT_ODB)
set netlist_file $::env(SCAN_SHIFT_NETLIST)

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$odb_file holds no block"
}

# Drop the physical-only cells
# Taps, fillers and decaps have no signal pins and no simulation model. The
# database is not written back, so the removal stays in memory.
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "write_netlist: removed $removed physical-only cells, [llength [$block getInsts]] cells left"

write_verilog $netlist_file
puts "write_netlist: wrote $netlist_file"
