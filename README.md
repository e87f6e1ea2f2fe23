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
and registers in [doc/interface.rst](doc/interface.rst), the hand-off views
and their known limits in the release notes,
[doc/release.rst](doc/release.rst).

**Release 1.0.1 is signed off at the release bars at commit 8cd3811.** It
is release 1.0's block with three faults mended: the classifier now tracks
an abort token that follows the previous integration's last compare by one
or two cycles (before, an assertion fired on that legal input), STATUS bit
4 falls whenever an end record is queued (before, it stuck high once the
integrations-ended count had stopped at 65,535), and the read data and
error reach the response synchronizer within three quarters of a `clk`
period with clock latency counted (before, the bound ignored the skew
between their launching flops and the acknowledge's). Run one-2 built it
with `make signoff DESIGN=ifd THREADS=14`, from a clean clone of commit
d93e9de through detailed route and at commit c43749d from the ECO on,
whose earlier stages' inputs equal d93e9de's. `signoff run --record` there
failed only `rebuilt`, against release 1.0's views. Commit 8cd3811 holds
one-2's views and record, and `signoff run signoff/ifd.toml --release` on
one-2's build at that commit gave **SIGNOFF PASS**, 31 checks passed, with
frozen, antenna and levels not applicable (see
[runs/one_lane_fix.rst](runs/one_lane_fix.rst) and the release notes).
`make signoff THREADS=14` at the current commit runs the same flow; that a
clean clone repeats one-2's databases to the hand-off has not been shown
(see Open items).

Release 1.0, which 1.0.1 replaces, was signed off at commit 97f1b39 (run
rel-2, built at commit f7d2cc0; see
[runs/release_rel2.rst](runs/release_rel2.rst)), and `make signoff
THREADS=14` at f7d2cc0 rebuilds it.

![Routed layout](doc/images/ifd_routed.png)

The picture is the routed block of run one-2, from `make final` (power
grid hidden, drawn by `flow/scripts/final.tcl`): SPG, CYC0 and HIST along
the north edge, the MAT0 and MAT1 stack at the east end, the lane fence
between CYC0 and HIST, and the port strip along the south edge.

## Targets and results

Figures are from run one-2's `signoff run --record` at commit c43749d and
its release run at commit 8cd3811, both on the same build, and from its
`make signoff` steps (see [runs/one_lane_fix.rst](runs/one_lane_fix.rst)).
Timing through the SRAMs rests on their typical-only views and is an
estimate.

| Target | Limit | Result | Status | Run |
| --- | --- | --- | --- | --- |
| Throughput (`bench_bins_per_cycle`) | 1.0 | 1.0 | met | one-2, `workload` |
| Core clock | 888.889 ps | 888.889 ps | met | one-2 |
| Setup at SS, 5% OCV, 27 ps | 0 ps | +6.1 ps (func); +151.3 ps at TT, +206.4 ps at FF | met | one-2 sign-off |
| Hold at SS, TT and FF, 8 ps | 0 ps, and +6 ps left for flat timing | +26.0 ps at SS, +17.9 ps at TT, +11.6 ps at FF (func) | met | one-2 sign-off |
| Hold in scan shift | 0 ps | +26.0 ps at SS, +17.9 ps at TT, +11.6 ps at FF | met | one-2 sign-off |
| Port registers against the mean arrival | 44.4 ps | 40.5 ps at SS (`evt_tvalid`), 34.6 ps at TT, 31.5 ps at FF | met | one-2 sign-off and `make clock-report` |
| Clock pin slew at TT | 60 ps | 42.2 ps, 0 of 10,257 pins over | met | one-2 sign-off |
| Data slew | 320 ps | 288.3 ps at SS, 233.7 ps at FF | met | one-2 sign-off |
| Routing rules | 0 markers | 0 | met | one-2 sign-off |
| DRC and LVS (kit deck and pin trace) | clean | clean | met | one-2 sign-off |
| Static IR drop per rail | 3% | 2.33% (16.3 mV) on VDD, 1.54% (10.8 mV) on VSS, at 44.78 mW on the `workload` run | met | one-2 sign-off |
| SLVT share | 25% | 0.4% (327 of 78,245 cells) | met | one-2 final stage |
| Fence density (register file and lane) | 70% | 63.3% after the ECO (10,708 members) | met | one-2 ECO stage |
| Scan chains | 8, within 10% | 8 of 1,282 flops, 0% spread; shift simulation 8 of 8, also with `clk` 3 ns behind `pclk` | met | one-2, `make scan-shift` |
| Outline | 2:1, 52% start | 261.36 x 130.68 um (34,155 um2), as release 1.0 | met, frozen | one-2 |
| Cells (estimate 50,000, ceiling 100,000) | LANES nearest | LANES = 1: 62,224 synthesized, 78,245 final | met | synthesis sweep, one-2 |
| Line and branch coverage | 90% | 99.47% and 97.69% | met | one-2 sign-off |
| Mutants caught | 85% and 70% (control) | 100% and 85% | met | one-2 sign-off |
| Four-state simulation after reset | no unknown | 233 control signals known, 121 clock gates checked | met | one-2, `make fourstate` |
| Committed views rebuilt | equal | 3 of 3 equal: the abstract and both timing models of run one-2 | met | one-2 release run |
| Release bars (`signoff run --release`) | nothing open | SIGNOFF PASS, 31 checks passed; `rtl` 7 of 7 with every output proved and 0 differences in the random runs, all 7 planted faults caught, record 16 of 16 | met | one-2, commit 8cd3811 |

The views read back at SS and FF with every group within its budget, and
the wrap test passed (35,675,005 cycles), in run one-2's `make signoff`.

## Two-lane derivative `ifd2`

The chip also needs the block at the planned two lanes, as the derivative
`ifd2` (release 1.1, beside 1.0): the same ports, clocks, modes, pin order
and targets, built from the frozen RTL with `LANES` = 2 and six SRAMs (SPG,
CYC0, CYC1, HIST, MAT0, MAT1). At two lanes a 16-offset sweep takes eight
integrations. Its top module `ifd2` ([rtl/ifd2/ifd2.sv](rtl/ifd2/ifd2.sv))
wraps `ifd`, which synthesis dissolves so that instance names stay as in
1.0. It has its own design description
([designs/ifd2.json](designs/ifd2.json)), sign-off configuration
(`signoff/ifd2.toml`), cases (`tests/cases/ifd2`) and build folder
(`build/ifd2`), and every make target takes `DESIGN=ifd2`. Its outline,
derived once from the two-lane synthesis and frozen, is 279.72 x 139.86 um,
and its pins stand where 1.0's do (see the floorplan guide, section
Two-lane derivative).

**`ifd2` is not signed off.** Its sign-off is open on one item, the random
runs of `rtl` (see the table), which the same check's proof of every
output contradicts and which `signoff/pending` lists as a `tool:` row.
Its full pass at the current RTL and constraints, run ifd2-2 (`make
signoff DESIGN=ifd2 THREADS=14` from a clean clone of commit d93e9de, see
[runs/ifd2_second.rst](runs/ifd2_second.rst)), is the source of the
layout figures below. It routed the block and both ECO passes, wrote the
GDS and the views, passed the read-back, clock report, scan shift,
four-state and wrap checks, and ran `signoff run --record` at commit
f679960 (SIGNOFF FAIL on `rtl:random` alone). `signoff run
signoff/ifd2.toml` on the same build at commit 689703f, with the current
tests, gave SIGNOFF OPEN: 29 checks passed and `rtl` is open on the
pending row. Its ECO ran with the scripts of f679960, which judged only
the registers that ports reach through buffers; its final clock report,
which judges every register on a port path, passed. The earlier pass, run ifd2-1
([runs/ifd2_first.rst](runs/ifd2_first.rst)), ended in its second pass's
route too. Run one-1 rebuilt the one-lane block at commit bfd5b58, after
the derivative's changes to shared scripts, and every database through
global route equals release 1.0's by `cmp` (see
[runs/one_lane_check.rst](runs/one_lane_check.rst)).

| Target | Limit | `ifd2` result | Status | Run |
| --- | --- | --- | --- | --- |
| Throughput (`bench_bins_per_cycle`) | 1.0 | 1.0 | met | bench on `ifd2` at 637d261, `workload` |
| Sweep at two lanes | 16 offsets in 8 integrations | bit-exact against the model | met | bench on `ifd2`, `sweep` |
| Line and branch coverage | 90% | 99.47% and 97.70% | met | bench on `ifd2` at 637d261 |
| Mutants caught | 85% and 70% (control) | 90% and 75%; each of the eight survivors has a proof that it changes no output (`make proofs`) | met | bench on `ifd2` at 637d261 |
| Four-state simulation after reset | no unknown | 251 control signals known, 132 clock gates checked | met | ifd2-2, `make fourstate` |
| Outline | 2:1, 52% start | 279.72 x 139.86 um (39,122 um2), 51.8% at floorplan | frozen | ifd2-1, ifd2-2 |
| Pins | 1.0's coordinates | 332 of 332 signal pins at 1.0's position and layer | met | ifd2-1 floorplan |
| Cells (ceiling 100,000) | | 69,553 after placement, 86,499 final (11,601 um2, SLVT 0.4%) | met | ifd2-2 |
| Fence density | 70% | 50.0% at floorplan, 53.8% at placement, 59.4% at global route, 59.5% after the ECO's passes | met so far | ifd2-2 |
| Scan chains | 8, within 10% | 1,398 or 1,399 flops, 0.1% spread | met | ifd2-2 placement |
| Setup at SS, 5% OCV, 27 ps | 0 ps | +2.4 ps (func); +137.8 ps at TT, +208.5 ps at FF | met | ifd2-2 sign-off |
| Hold at SS, TT and FF, 8 ps | 0 ps, and +6 ps left for flat timing | +31.0 ps at SS, +20.2 ps at TT, +10.7 ps at FF (func); shift +9.5 ps at FF | met | ifd2-2 sign-off |
| Port registers against the mean arrival | 44.4 ps | 33.3 ps at SS, 23.8 ps at TT, 22.9 ps at FF on the final database | met | ifd2-2, `make clock-report` |
| Clock pin slew at TT | 60 ps | 54.8 ps, 0 of 11,189 pins over | met | ifd2-2, `make clock-report` |
| Views and read-back | every group within its budget | LEF, netlist, SDC of both modes, GDS, SPEF and Liberty at SS and FF; READBACK PASS at SS and FF | met | ifd2-2, `make views readback` |
| Scan chains after routing | 8 shift | 8 of 8 chains, also with `clk` 3 ns behind `pclk` | met | ifd2-2, `make scan-shift` |
| Routing | 0 overflow, 0 markers | 0 overflow at global route, 0 violations after detailed route and after each ECO pass's route; sign-off routing 5 of 5 | met | ifd2-2 |
| Static IR drop per rail | 3% | 2.65% (18.6 mV) on VDD at 54.17 mW on the `workload` run | met | ifd2-2 sign-off |
| DRC and LVS (kit deck and pin trace) | clean | clean | met | ifd2-2 sign-off |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, `rtl:random` open on its `tool:` row (7 differences in cycle 0 while all 164 outputs are proved equal); coverage 99.47% and 97.70%, mutants 90% and 75% | open | ifd2-2's build, sign-off at commit 689703f |

## RTL freeze

The RTL was frozen at commit bca752f for release 1.0. Commit f94de8f
changes it for the three faults above, two of them with a test that
fails on release 1.0's RTL (the bench's `framing_gap` test and the wrap
test's STATUS readings) and the third with a tighter bound in the
functional SDC that sign-off times, and is the last commit that changed `rtl/`. The runs between
the two called for no RTL change. Every test passes on it,
including the directed tests of the second review's cases, the placed
comparison of the adder forms kept the paper's form (run dr14, see
[runs/adder_forms.rst](runs/adder_forms.rst)), and sign-off's function
checks (bench, coverage, mutants, equivalence, gate simulation, crossings)
pass on main-3 and main-4. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

The outline is frozen with the RTL: die 261.36 x 130.68 um (34,155 um2),
core 257.04 x 126.36 um, five SRAMs as in
[doc/floorplan.rst](doc/floorplan.rst).

## Building and testing

The test command is `.ci/run`, which installs what is missing and runs
`make ci`. CI runs it on a clean checkout at the default four threads.
`make ci` runs the model tests and the mutant proofs once, then starts the
chain of each level, `ifd` and `ifd2`, in a make of its own, both at
`THREADS` threads. Each chain runs the cases, the four-state simulation,
the testbench with coverage and mutants, the flow through placement, the
layout check and `signoff run --early`. Every line is tagged with its
level, and the target fails if either chain fails (`CI_VARIANT_ifd` and
`CI_VARIANT_ifd2` name the build folders).

`.ci/run` on a clean clone of commit fd72424 with an empty HOME passed in
1,459 s, beside one sign-off run of `ifd2`; on a clean clone of bf1e06d
beside one fourteen-thread layout run it took 1,084 s (`ifd` 902 s,
`ifd2` 1,082 s), inside the 20-minute aim. The table gives the parts from an earlier
run of 2,832 s, while two fourteen-thread layout runs shared the machine;
the two-lane synthesis and placement take most of a level's time.

| Part | `ifd` | `ifd2` |
| --- | --- | --- |
| model tests and mutant proofs, once | 9 s | |
| cases and four-state simulation | 8 s | 14 s |
| testbench, coverage and mutants | 368 s | 518 s |
| synthesis | 406 s | 382 s |
| floorplan | 142 s | 134 s |
| placement | 1,151 s | 1,569 s |
| layout report and check | 9 s | 10 s |
| `signoff run --early` | 216 s | 196 s |
| level | 2,300 s | 2,823 s |

| Target | What it does |
| --- | --- |
| `make ci` | the short checks on both levels: cases, model tests, four-state simulation, the mutant proofs (`make proofs`), testbench, coverage and mutants, the flow through placement, the layout check and `signoff run --early` |
| `make synth` | ORFS synthesis, hierarchical down to the units |
| `make floorplan`, `make place` | the project's floorplan and placement stages |
| `make cts`, `make grt`, `make route` | clock trees, global and detailed routing |
| `make eco` | the ECO on the routed block in two passes, each on the parasitics that `signoff run --only parasitics` extracts from its input, each routed again from the guides |
| `make final`, `make gds` | fill and the final database, GDS |
| `make clock-report` | insertion delay, skew and port-register spread, one corner a session; fails on a port register outside its window or a clock pin over 60 ps at TT |
| `make slew-survey` | every net with more than 32 loads or a load pin above 272 ps (85% of the slew limit), one corner a session, for `STAGE` |
| `make check-layout` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make ir-estimate` | static IR drop at placement, at the tool's default activity; fails when the worst drop over the supply current, the grid's effective resistance, passes 0.377 ohm (8% of the supply at the one-lane block's 104 mW) |
| `make scan-shift` | flushes every scan chain of the routed netlist |
| `make wrap-test` | the integration number's wrap and the counts' stop at 65,535, about 35.7 million cycles in a bench of its own (`tests/wrap/`) |
| `make views`, `make readback` | the hand-off views, and their read-back on a wrapper as the chip reads them (see [doc/integration.rst](doc/integration.rst)) |
| `make views-commit` | copies the abstract LEF and both timing models from the build into `views/`, after a `make signoff` at fourteen threads, for sign-off's comparison of committed and built views |
| `make signoff` | everything from a clean checkout to GDS, then the views, their read-back, the final clock report, the scan shift, the four-state simulation, the wrap test and the full `signoff run` (`SIGNOFF_FLAGS=--record` to record it) |

`THREADS` (default 4) sets the thread count of every stage, and a run
repeats exactly only at a fixed count. `DESIGN` (default `ifd`) names the
level. `LANES` is 1 for `ifd`, as settled at the first synthesis (see
[runs/synth_lanes.rst](runs/synth_lanes.rst)), and 2 for `ifd2`.

Every stage writes its database under `build/ifd` or `build/ifd2`. Make `build` a link to a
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
| SymbiYosys with Yices | the proofs behind the surviving mutants (`tests/mutants/`) |
| KLayout | GDS streaming |
| ImageMagick (`convert`) | the small placement picture (`make placed-image`) |
| Python 3 with pytest | reference model, case generator, checks |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file, and the two-lane wrapper in `rtl/ifd2/` |
| `sim/` | simulation models of the SRAMs and the clock gate |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases (from `model/make_cases.py`, two-lane ones in `tests/cases/ifd2`), four-state test |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings, pin order and the project's stage scripts |
| `scripts/` | the project's own checks |
| `designs/` | the design description of `ifd2` (the one-lane block's is `design.json`) |
| `signoff/` | the sign-off configurations and limits of both levels, and the pending list |
| `views/` | the committed hand-off views (abstract LEF, Liberty at SS and FF), generated by `make views` |
| `doc/` | specification, interface, floorplan, scan, verification, design review, integration |
| `runs/` | the run table and records of the runs that decided something |

## Open items

- **Release 1.0.1's build.** Run one-2 went on in one checkout while the
  ECO's rules for late port registers changed, and its ECO ran four times
  (see [runs/one_lane_fix.rst](runs/one_lane_fix.rst)). Its tree left two
  port registers at the edge of the 44.4 ps window: `evt_tvalid`, 125 um
  from its trunk driver, and `skid_valid`, 49 um from its leaf buffer.
  The own-buffer rules for the first were predicted at +31.7 ps and
  +27.6 ps and came to about +45 ps and +43 ps, because the wire ahead of
  the buffer is shared with other leaves of its trunk net; driving the
  buffer from the trunk level above (commit 94388e8) gave +33 ps with a
  118 ps clock edge. The second register was not judged by the ECO until
  commit b55ea43 gave it the clock report's register set. The released
  database has `evt_tvalid` at +40.5 ps at SS on its own buffer halfway
  along the trunk wire. Before each restart the stages ahead were shown to
  give the same result with the new scripts (DEF of the first pass's placed
  database equal) or were built again, but no clean clone of commit
  8cd3811 has been built to the hand-off, so the flow's repeatability to
  the hand-off is shown for release 1.0 only (runs main-10 and rel-2).
- **`ifd2` grid.** The placement estimate reads the two-lane grid's
  effective resistance as the one-lane grid's (0.343 ohm against 0.349
  ohm), and sign-off's IR on run ifd2-2 reads 2.65% on VDD at 54.17 mW
  against the 3% limit, with 0.35 points to spare.
- **`ifd2` random RTL comparison.** Sign-off's `rtl` check on run ifd2-2
  read the RTL in its optimised form and reported 7 differences in cycle 0
  on `evt_tdata`, while proving all 164 outputs equal. It stands in
  `signoff/pending` as a `tool:` row, with the testbench on the
  synthesized netlist (sign-off's gatesim) standing in. Why the check
  chose the optimised reading was not found. Run again alone on the same
  build (run ifd2-rtlr, see [runs/ifd2_second.rst](runs/ifd2_second.rst)),
  it gave the same 7 differences, with 176 of 34,580 compare points
  undecided, among them the output registers behind `evt_tdata[10]` to
  `[14]`.
- **CI time.** Clean-clone runs took 1,084 s beside one layout run and
  1,459 s beside one sign-off run; with two layout runs beside it, CI has
  taken up to 2,832 s.
- **Release 1.1.** The release build of both blocks from clean clones
  with `--release` has not been run, and `views/` holds no `ifd2` views.

- **Release bars' RTL reading.** Runs relcheck and relcheck2 (signoff
  1.6d, `--release` on main-9's build) failed `rtl:random` alone: their
  release compared the netlist with a second, optimised reading of the RTL
  (10,346 registers) and reported 13 differences, the five that it named
  on `evt_tdata[5]` to `evt_tdata[9]` in cycle 0, while every output was
  proved equal. The item was listed in `signoff/pending` as a `tool:` row.
  In rel-2, with the same signoff version, the release compared 32,767
  points as the plain check does and found 0 differences, and signoff
  noted that nothing failed under the row, so the row was taken out after
  the release (see [runs/release_rel2.rst](runs/release_rel2.rst)). Why
  the earlier release runs read the RTL otherwise was not found, and the
  eight differences that they did not name were never seen. Run rel-1, the
  first clean-clone release run (commit 02a526c), parted from main-9 at
  the clock-tree stage and was stopped unfinished.
- **Flow repeatability.** Run rel-1 did not repeat main-9: their
  synthesis, floorplan and placement databases are byte-equal, but at the
  clock-tree stage `optimize_mirroring` turned two hold buffers,
  `u_classifier/hold12777` and `u_classifier/hold5180`, differently at
  equal locations, and the runs then parted at every later stage (ECO func
  44 cells and 89 nets against 43 and 87). Commit 3477125 takes the
  mirroring step out of the flow. Two clean clones of it built side by
  side at `THREADS=14` on a loaded machine, runs main-10 and main-10b, have
  byte-equal databases from synthesis through global route (clock trees
  and shift-hold step included; see
  [runs/release_trial.rst](runs/release_trial.rst)), and run rel-2, a
  clean clone of f7d2cc0, repeats main-10's databases through global route
  and detailed route too (`5_2_route.odb` byte-equal), and its ECO's
  first pass gives the same placement and routes (DEF files equal; the
  databases differ only in internal order, since main-10 dropped the
  wires in another order). Its second ECO pass gives equal DEF too, its
  GDS differs from main-10's only in time stamps, and every view equals
  main-10's (the committed abstract and timing models by `cmp`), so the
  flow repeats to the hand-off at a fixed thread count. Main-10's first ECO
  pass was routed by the earlier script's third attempt, which drops the
  same wires as the current script in another order.
- **Earlier stages' port references.** The clock-tree, shift-hold and
  global-route stages still read the SDC before their estimated
  parasitics, so their port delays count from other registers than
  sign-off's. Only the ECO, on sign-off's parasitics, reads them as
  sign-off does.
- **ECO.** Routes of only the nets that a pass changed stopped on
  DRT-1231 (a pin without an access point) at scan pins of flops that the
  pass had not touched: in main-7 at every incremental attempt, in main-8
  and main-9 at the first attempt of the first pass, and in main-10 at four
  of five attempts (after 581 s, 801 s, 2,875 s and one unfinished). Three
  earlier attempts to avoid it (retrying with the named nets, `pin_access`
  first, the neighbours' nets) did not. Commit 8404b77 routes every pass
  from the guides with every signal wire dropped, the fallback that routed
  main-10's first pass clean in 4,709 s, so that a pass costs about 78
  minutes at fourteen threads and no stop. Slack after such a route was
  read on sign-off's parasitics in main-10's second pass (+5.7 ps setup,
  +8.3 ps hold before its repair).
  Two of the ECO's rules rest on estimates. A pass keeps its routes when
  they meet every bar, and it judges the clock pins' 60 ps bar at TT by a
  66.7 ps reading at SS, since the pass loads only the slow corner. A late
  port register with no leaf near gets a buffer of its own, and whether
  that brings it inside the window is predicted with a stage cost of
  45 ps taken from run main-3. The final clock report at SS, TT and FF
  judges both afterwards. The shift session reads the nets that the
  functional session changed without parasitics, and its hold repair does
  not see functional setup: in run one-2 a changed port register's clock
  drew four hold buffers onto the `evt_tready` input, which cost the
  `event_in` paths about 100 ps of functional setup (see
  [runs/one_lane_fix.rst](runs/one_lane_fix.rst)).
- **Flow parasitics.** OpenRCX in the flow's own sessions differs from
  sign-off's extraction by up to 80 ps (no cut resistance), so the flow's
  late stages read sign-off's SPEF.
- **Hand-off views.** `make views` writes LEF, netlist, SDC for both
  modes, GDS, the pin order, and SPEF and Liberty at SS and FF, one corner
  a session, from sign-off's SPEF; `make readback` reads them back on a
  wrapper. Run one-2's views read back with every group within its budget
  at SS and FF (views minus block: setup -9.4 to +30.3 ps and hold +11.3
  to +30.6 ps at SS, setup -6.2 to +21.3 ps and hold +5.8 to +17.6 ps at
  FF). The abstract and both timing models in `views/` are run one-2's,
  copied by `make views-commit` from its build after its `make views`,
  read-back and `signoff run --record` had run. Sign-off's `[[rebuilt]]`
  entries compare them with the views that each full run builds, and
  one-2's release run found them equal.
  ASAP7 has one set of extraction rules, so both SPEF files are equal, and
  `write_timing_model` leaves the derates out of the models (see
  [doc/integration.rst](doc/integration.rst)).
- **Scan.** The shift simulation has no real delays and simulates no
  capture. Shift-mode hold rests on the sign-off timing.
- **Mutant survivors.** Mutants 91, 101 and 108 survive the testbench
  (108 is caught by `make wrap-test`, which the mutant run does not use).
  The numbers are those of the mutant run at commit 637d261.
  Each has a SymbiYosys proof under `tests/mutants/` (see Mutant survivors
  in the verification guide). The proof of 108 catches it: the
  records-replaced count never falls except at reset, and saturating it in
  simulation needs 33,554,432 cycles. The proof of 101 shows `!dump_lock`
  redundant in the end-record send, and the proof of 91 shows that only a
  master that breaks APB3 can tell `!pready` apart. `make proofs`, part
  of `make ci`, runs the three proofs and sees each fail on its bad input
  (a master that keeps `penable` after `pready`, end records queued during
  a dump, the count without saturation).
- **Test timing.** The two directed phases that were placed by measured
  latency (dump requests in the classifier drain, and the table copy among
  the accesses after `presetn`) check from the ports that each request
  fell inside its window, so a timing change fails the test. The late
  drain request keeps only 3 cycles of margin.
- **Model and RTL differences.** The model now follows the interface
  guide where a reading against the RTL had found it behind. It performs an
  APB access cut by `presetn` when the slave was idle at the setup phase,
  performs one that the master holds through `presetn` twice in that case,
  clears STATUS bit 3 and lets integrations start again once the dump's
  last beat has left the dump unit, and gives a dump the generation from
  before a table copy that waited for its end record. The bench checks
  `prdata` on writes and errors and an access begun while `rst_n` is low,
  and the `table` test wraps the generation. The `resets`
  test holds a table commit through `presetn`, which must then act twice
  (GENERATION steps by two), and a read right behind it. Both pass on the
  frozen RTL, and two faulty copies of the APB slave fail the test, one
  that answers the held access without a second request and one that
  drops it (see APB reset during a held access in the verification guide).
  The held case is reached in functional mode only, and its check that
  `pready` stays low while `presetn` is low has not been seen to fail. The
  integration number's wrap, the counts that stop at 65,535 and STATUS
  after the integrations-ended count has stopped need more than 65,536
  integrations, far beyond the bench's 40 s, so they have a bench of their
  own, `make wrap-test` (`tests/wrap/`), run by `make signoff`: 65,600
  integrations abandoned at bin 1, a clean frame, then 66,049 clean
  one-frame integrations under back-pressure, with STATUS read after every
  record read back and at rest after every drain. It passes at commit
  637d261 on both levels (35,675,005 cycles, 236 s and 287 s to simulate on
  one thread beside a layout run), failed on release 1.0's RTL at the first
  STATUS reading after the count had stopped, and failed on two copies of
  the RTL,
  one whose integrations-ended count wraps and one whose records-replaced
  count wraps (mutant 108). In its clean phase only 73 of 66,049 end
  records reach the port; the rest are checked through the
  records-replaced count. The events-dropped and frames-skipped counts
  never step there, so their stop is not tested.
- **Adder comparison.** Each adder form was placed once. The default form
  was neither routed nor simulated.
- **SRAM models.** The fakeram views are typical only and derated by 10%;
  figures through them are estimates. The SRAM power in the IR analysis is
  the specification's estimate per instance plus what the views give for
  their clock pins.
