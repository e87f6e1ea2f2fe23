# Registers on port paths, shared by the clock report and the ECO

# Find the registers of a clock on port paths
# This is the set that the port budgets cover: every register that an input
# reaches or an output is reached from, through any logic, scan_in and
# scan_out included. Leave out the registers that only rst_n and presetn
# reach, because their budgets are replaced by crossing bounds that ignore
# the clock latency.
proc port_path_registers {clock crossing_inputs} {
  set data_pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set registers {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $crossing_inputs} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[dict exists $data_pins [get_full_name $pin]]} {
        dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] [get_full_name $port]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] [get_full_name $port]
      }
    }
  }
  return $registers
}
