# Interference detector, sign-off configuration

include = "signoff/ifd.limits.toml"
design = "design.json"
patience = 4

# Another build can be judged with -D odb=FILE -D gds=FILE
[vars]
odb = "build/ifd/6_final.odb"
gds = "build/ifd/6_final.gds"

[files]
synth = "build/ifd/1_synth.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/ifd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

# Feed points
# The chip feeds the M9 straps every 50 um, its bump pitch. Each point is
# where an M9 strap of the rail crosses one of its M8 straps, as in the
# placement estimate.
sources.VDD = [
  ["M9", 39.66, 39.66],
  ["M9", 39.66, 89.66],
  ["M9", 89.66, 39.66],
  ["M9", 89.66, 89.66],
  ["M9", 139.66, 39.66],
  ["M9", 139.66, 89.66],
  ["M9", 189.66, 39.66],
  ["M9", 189.66, 89.66],
  ["M9", 239.66, 39.66],
  ["M9", 239.66, 89.66],
]
sources.VSS = [
  ["M9", 14.66, 14.66],
  ["M9", 14.66, 64.66],
  ["M9", 14.66, 114.66],
  ["M9", 64.66, 14.66],
  ["M9", 64.66, 64.66],
  ["M9", 64.66, 114.66],
  ["M9", 114.66, 14.66],
  ["M9", 114.66, 64.66],
  ["M9", 114.66, 114.66],
  ["M9", 164.66, 14.66],
  ["M9", 164.66, 64.66],
  ["M9", 164.66, 114.66],
  ["M9", 214.66, 14.66],
  ["M9", 214.66, 64.66],
  ["M9", 214.66, 114.66],
]

# Scan ports in functional operation
# With scan_en low they carry nothing, so they are timed against clk with a
# nominal 100 ps outside delay.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan lock-up latch
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lock-up latch on pclk at the end of the pclk scan segment, transparent while pclk is low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is released through its own two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.stage1"]
modes = ["func"]
reason = "the APB reset is released through its own two-stage synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req", "u_csr.core_ack", "u_csr.core_ready"]
reason = "APB request into clk, and acknowledge and core-ready into pclk, each through ifd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr", "u_apb.apb_wdata", "u_apb.apb_write"]
reason = "address, data and direction are held from the request until the acknowledge, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_rdata", "u_csr.core_slverr"]
reason = "read data and error pass a bus synchronizer; the core registers them a clk cycle before it raises the acknowledge and holds them until the acknowledge falls, and their bound of three quarters of a clk period into the first stage, with clock latency counted at both ends, brings them there before the acknowledge, launched a full period later, reaches its own first stage while the pclk insertion at the synchronizer exceeds the clk insertion of the acknowledge flop by less than a quarter period, so every bit has settled when the synchronized acknowledge is seen"

# Project checks
[[fault]]
name = "layout_fence_intruder"
build = "sh tests/faults/layout_intruder.sh"
command = "python3 scripts/check_layout.py build/ifd"
says = "FAIL  fence membership"

[[fault]]
name = "fourstate_clear_reset"
build = "sh tests/faults/fourstate_clear_reset.sh"
command = "make fourstate"
says = "fourstate: FAIL, error count"

[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/scan_order.py"
command = "scripts/scan_shift.sh build/ifd build/ifd/6_final.odb"
says = "cells hold the wrong bit"
needs = ["build/ifd/6_final.odb"]
release = true

[[fault]]
name = "clock_port_register"
build = "openroad -no_init -threads 2 -exit tests/faults/clock_port_register.tcl"
command = "IFD_BUILD=build/ifd IFD_STAGE=4_cts IFD_CORNER=slow IFD_SPEF=none FLOW_HOME=/opt/orfs/flow openroad -no_init -threads 2 -exit flow/scripts/clock_report.tcl"
says = "port registers of clk over 44.4 ps"
needs = ["build/ifd/4_cts.odb"]

[[fault]]
name = "ir_weak_grid"
build = "openroad -no_init -threads 2 -exit tests/faults/ir_weak_grid.tcl"
command = "IFD_BUILD=build/ifd FLOW_HOME=/opt/orfs/flow openroad -no_init -threads 2 -exit flow/scripts/ir_estimate.tcl"
says = "IR estimate: FAIL"
needs = ["build/ifd/3_place.odb"]
release = true

[[fault]]
name = "view_moved_pin"
build = "python3 tests/readback/move_pin.py"
command = "make readback READBACK_PARTS=views THREADS=2"
says = "stands where the pin order puts"
needs = ["build/ifd/views/ifd.lef"]

[[fault]]
name = "view_dropped_arc"
build = "python3 tests/readback/drop_arc.py"
command = "make readback READBACK_PARTS=views THREADS=2"
says = "arc missing: hold of evt_tready"
needs = ["build/ifd/views/ifd_slow.lib", "build/ifd/views/ifd_fast.lib"]

# Committed views
# views/ holds the abstract and both timing models of the last sign-off
# build (make views-commit); each must equal the one this build writes.
[[rebuilt]]
committed = "views/ifd.lef"
built = "build/ifd/views/ifd.lef"

[[rebuilt]]
committed = "views/ifd_slow.lib"
built = "build/ifd/views/ifd_slow.lib"

[[rebuilt]]
committed = "views/ifd_fast.lib"
built = "build/ifd/views/ifd_fast.lib"
