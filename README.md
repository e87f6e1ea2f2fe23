# Interference detector (`ifd`)

The interference detector watches the four receive chains of a radio unit.
It takes FFT frames at one bin vector per cycle, integrates a spectrogram,
a cyclic-feature lane and the spatial correlation matrix of the four
antennas, classifies the 64 sub-bands against a 16-entry class table at the
end of each integration, and sends events, end-of-integration records and
dumps on a 128-bit stream. It is one flat ASAP7 block with five SRAMs, a
1.125 GHz core clock (`clk`) and a 200 MHz APB clock (`pclk`). The block
is built with one cyclic-feature lane (`LANES` = 1), the value whose cell
count comes nearest the specification's estimate of 50,000, so it has the
five SRAMs SPG, CYC0, HIST, MAT0 and MAT1 rather than six (see
[runs/synth_lanes.rst](runs/synth_lanes.rst)). The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst).

**The block is not signed off.** No `signoff run` has yet given SIGNOFF PASS.
The open items are listed under [Open items](#open-items).

![Routed layout](doc/images/ifd_routed.png)

The picture is the routed block from `make gds` (power grid hidden): SPG,
CYC0 and HIST along the north edge, the MAT0 and MAT1 stack at the east
end, the lane fence between CYC0 and HIST, and the port strip along the
south edge.

## Targets and results

Figures are from `signoff run signoff/ifd.toml --record` on the database
built by the Makefile's stages at commit a4df311 (run main-2 in
[runs/README.rst](runs/README.rst)), unless the row names another run. Timing
through the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Result | Status | Run |
| --- | --- | --- | --- | --- |
| Throughput (`bench_bins_per_cycle`) | 1.0 | 1.0 | met | main-2, `workload` |
| Core clock | 888.889 ps | 888.889 ps | met | main-2 |
| Setup at SS, 5% OCV, 27 ps | 0 ps | -1.6 ps (3 endpoints, into MAT0) | open | main-2 |
| Hold at SS and FF, 8 ps | 0 ps | +10.8 ps at SS, -1.1 ps at FF (1 SI pin) | open | main-2 |
| Hold in scan shift | 0 ps | +10.8 ps at SS, -1.1 ps at FF (same pin) | open | main-2 |
| Port registers against the mean arrival | 44.4 ps | 60.1 ps at SS (`evt_tvalid`, 2 of 246 over) | open | main-2 |
| Slew | 320 ps | 334 ps at FF (31 pins in `u_correlation`) | open | main-2 |
| Routing rules | 0 markers | 1 M4 spacing marker at the MAT0 and MAT1 abutment | open | main-2 |
| DRC and LVS (kit deck and pin trace) | clean | clean | met | main-2 |
| Static IR drop per rail | 3% | 2.32% (16.2 mV), 44.3 mW on the `workload` run | met | main-2 |
| SLVT share | 25% | 0.3% (217 of 72,734 cells) | met | main-2 final stage |
| Fence density (register file and lane) | 70% | 53.5% placed, 59.9% after global routing | met | main-2 stage reports |
| Scan chains | 8, within 10% | 8 of 1,281 flops, 0% spread; shift simulation 8 of 8 | met | main-2, `make scan-shift` |
| Outline | 2:1, 52% start | 261.36 x 130.68 um, 52.1% at floorplan, 57.9% final | met | main-2 |
| Cells (estimate 50,000, ceiling 100,000) | LANES nearest | LANES = 1: 62,301 synthesized, 72,734 placed | met | synthesis sweep, main-2 |
| Line and branch coverage | 90% | 99.5% and 97.5% | met | main-2 |
| Mutants caught | 85% and 70% (control) | 100% and 85% | met | main-2 |
| Four-state simulation after reset | no unknown | 233 control signals known | met | CI at a4df311 |

The whole run gave SIGNOFF FAIL with 24 checks passed and four failed
(routing, slack, clocks, electrical), each under the items above. Each
stands in `signoff/pending` with its figure, so the next run reads
SIGNOFF OPEN until they are fixed.

## Building and testing

The test command is `.ci/run`, which installs what is missing and runs
`make ci`. CI runs it on a clean checkout, where it took 952 s at the
default four threads.

| Target | What it does |
| --- | --- |
| `make ci` | the short checks: cases, model tests, four-state simulation, testbench, coverage and mutants, the flow through placement, the layout check and `signoff run --early` |
| `make synth` | ORFS synthesis, hierarchical down to the units |
| `make floorplan`, `make place` | the project's floorplan and placement stages |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, global and detailed routing, fill and the final database, GDS |
| `make clock-report` | insertion delay, skew and port-register spread, one corner a session |
| `make check-layout` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make ir-estimate` | static IR drop at placement |
| `make scan-shift` | flushes every scan chain of the routed netlist |
| `make signoff` | everything from a clean checkout to GDS, then the full `signoff run` and the project's own checks |

`THREADS` (default 4) sets the thread count of every stage, and a run
repeats exactly only at a fixed count. `LANES` is 1, as settled at the first
synthesis (see [runs/synth_lanes.rst](runs/synth_lanes.rst)).

Every stage writes its database under `build/ifd`. Make `build` a link to a
folder outside the checkout if you want the results to survive it.

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off: testbench, coverage, mutants, equivalence, crossings, timing, layout and decks |
| OpenROAD-flow-scripts with the ASAP7 platform | synthesis and the platform files |
| OpenROAD | every layout stage |
| Yosys with `read_slang` | synthesis |
| Icarus Verilog 13 | four-state simulation |
| Verilator | scan shift simulation |
| KLayout | GDS streaming |
| Python 3 with pytest | reference model, case generator, checks |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation models of the SRAMs and the clock gate |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases (from `model/make_cases.py`), four-state test |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings, pin order and the project's stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, limits and pending items |
| `doc/` | specification, interface, floorplan, scan, verification, design review, integration |
| `runs/` | the run table and records of the runs that decided something |

## Open items

- **Not signed off.** The eight items in `signoff/pending` remain. They are
  all small, and are left to an ECO stage on the routed database (not yet
  written): the port register of `evt_tvalid`, one hold miss at FF on an SI
  pin, three setup endpoints into MAT0 by under 2 ps, 31 slew pins in
  `u_correlation` by under 15 ps at FF, and one M4 spacing marker where
  MAT0 and MAT1 abut.
- **RTL freeze** is not declared yet, so the outline is not frozen either.
- **Hand-off views.** `make views` writes LEF, netlist, SDC, GDS, the pin
  order, and SPEF and Liberty at SS and FF, one corner a session. It ran on
  the main-2 database, but the views have not been read back by a top
  level. ASAP7 has one set of extraction rules, so both SPEF files are
  equal, and they are views of a block that is not signed off.
- **Review finding DR-14.** The adder depth was read at synthesis; the
  placed comparison of adder forms has not been run.
- **Scan.** The shift simulation has no real delays and simulates no
  capture; shift-mode hold rests on the sign-off timing.
- **Mutant survivors.** Three mutants survive and are judged unreachable by
  the testbench: 91 (`!pready` in the APB access, which needs a master that
  breaks APB3), 101 (`!dump_lock` in the end-record send, which other logic
  makes redundant) and 107 (the saturation of the records-replaced count at
  65,535, which needs about 33.5 million cycles).
- **SRAM models.** The fakeram views are typical only and derated by 10%;
  figures through them are estimates. The SRAM power in the IR analysis is
  the specification's estimate per instance plus what the views give for
  their clock pins.
