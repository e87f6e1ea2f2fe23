Second full pass of the two-lane derivative (ifd2-2)
====================================================

Run ifd2-2 is ``make signoff DESIGN=ifd2 THREADS=14`` from a clean clone
of commit d93e9de, placed beside the locked limits, with an empty build
folder. It started at 03:27. It builds the RTL with the classifier's abort
tracking and the STATUS bit 4 change, and the functional SDC with the read
data bounded to three quarters of a ``clk`` period with latency counted.
A first start at f94de8f (run ifd2-2a), with the read data bounded to half
a period, was stopped at its clock-tree stage, where that bound failed
(see below). Before the ECO's first pass the clone was moved forward to
e8a8920, whose only layout-stage change is the ECO's rule that a pass
keeps routes that meet every bar. Run one-2, the one-lane block's pass at the same commits
(:doc:`one_lane_fix`), ran beside it.

Figures are at SS for setup and FF for hold, from each stage's own report
(``build/ifd2/reports/*_steps.txt``), with scan enable lifted from its
case analysis as the flow does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (TNS)
     - Hold WNS
     - Cells
     - Lane fence
   * - Floorplan
     - 03:32
     - n/a
     - n/a
     - 15,573 in the fence
     - 50.0%
   * - Placement
     - 03:45
     - +0.5 ps (0), ideal clocks
     - ideal clocks
     - 69,553
     - 53.8%
   * - Clock trees
     - 03:52
     - +0.6 ps (0)
     - +13.9 ps
     - 84,184
     - 59.1%
   * - Shift hold
     - 03:53
     - n/a (shift)
     - +19.9 ps (shift)
     - 85,564
     - 59.2%
   * - Global route, after repair (overflow 0)
     - 04:01
     - -7.7 ps (-93.2 ps)
     - +9.8 ps
     - 86,356
     - 59.4%
   * - Detailed route, 0 violations, 0 antenna violations
     - 04:54 (49 min of routing)
     - -8.3 ps (-86.9 ps), sign-off SPEF
     - -0.9 ps
     -
     -
   * - ECO pass 1, functional session
     - 05:00
     - +4.2 ps (0), ECO estimate
     - +11.1 ps
     - 155 cells changed, 318 nets
     - 59.5%
   * - ECO pass 1, shift session at FF
     - 05:02
     - n/a (shift)
     - +7.7 ps, every bar met, nothing repaired
     - 0 cells changed
     - 59.5%
   * - ECO pass 1, route from the guides, 0 violations
     - 05:55 (53 min)
     -
     -
     - every signal net
     -
   * - ECO pass 2, functional session
     - 06:02
     - -1.6 ps (-2.0 ps) before, sign-off SPEF of pass 1's routes; +4.3 ps after
     - +4.8 ps before, +11.1 ps after
     - 6 cells changed, 14 nets
     - 59.5%
   * - ECO pass 2, shift session at FF
     - 06:03
     - n/a (shift)
     - +8.1 ps, every bar met, nothing repaired
     - 0 cells changed
     - 59.5%
   * - ECO pass 2, route from the guides (second attempt), 0 violations
     - 08:02 (49 min)
     -
     -
     - every signal net
     -
   * - Final stage and GDS
     - 08:04
     - n/a
     - n/a
     - 86,499, 11,601 um2, SLVT 303 (0.4%)
     -

Read data bound at the clock trees (run ifd2-2a)
------------------------------------------------

With the read data and error bounded to half a ``clk`` period and the
clock latency counted, the clock-tree stage of the first start left 33
paths short after its setup repair, all from ``u_csr/core_rdata`` or
``core_slverr`` into the first stage of the response synchronizer:

.. code-block:: text

   -63.6  u_csr/core_rdata[31]$_SDFFCE_PP0P_/QN -> u_apb/u_response_sync.stage1[31]$_DFF_P_/D
   -60.8  u_csr/core_rdata[15]$_SDFFCE_PP0P_/QN -> u_apb/u_response_sync.stage1[15]$_DFF_P_/D

The path itself takes 102 ps (flop, inverter, one buffer), but the
register sits on a gated ``clk`` branch at 430 ps of insertion, and the
synchronizer's ``pclk`` insertion is 87 ps, so 444 ps plus 87 ps less
setup and uncertainty leaves 38 ps for the path. The acknowledge follows
a full period later plus its own flop's insertion, so the bound was
raised to 666.7 ps (three quarters of a period), which keeps the data
ahead of the acknowledge while the ``pclk`` insertion exceeds the
acknowledge flop's ``clk`` insertion by less than 222 ps. On ifd2-2a's
clock-tree database, read with placement estimates, the worst read data
path then had +128.7 ps. Its placement already differed from ifd2-2's
(the bound enters the timing-driven placement), so the run was started
again from the synthesis.

Detailed route and the ECO's first pass
---------------------------------------

The detailed route ended with no violation after seven iterations (22,729
markers after the first), in 49 minutes at a peak of 32 GB, with
452,081 um of wire and 834,991 vias. On sign-off's parasitics of its routes
the first ECO pass read -8.3 ps of setup and -0.9 ps of hold at FF, with
every port register of ``clk`` within 33.1 ps of the mean arrival of
360.3 ps. The register of ``evt_tvalid`` had a clock pin at 73.7 ps at SS,
on a leaf 117 um long, and got a leaf buffer of its own. Three clock
leaves were made stronger, and the six SRAM clock pins read 62.1 ps to
62.7 ps at SS behind their ICGx4 gates, which the ECO leaves as they are.
The pass changed 155 cells and 318 nets, to +4.2 ps of setup and +11.1 ps
of hold on its own estimate, and its shift session found hold at +7.7 ps
and nothing to repair. The pass then routed every signal net again from
the guides, from 05:02.

Sign-off IR on the detailed route
---------------------------------

``signoff run signoff/ifd2.toml --only power,ir`` on a copy of the
detailed route's database, with its supplies joined by ``global_connect``
(on the database as written, 20,952 cells had their supply pins on no net,
which the final stage joins), read 54.2 mW on the ``workload`` run and a
static drop of 2.65% (18.5 mV) on VDD and 1.68% (11.7 mV) on VSS, against
3%. The worst VDD point is a clock buffer of lane 0 at (74.4, 128.3) um,
in the fence below the north edge, 39 um from the nearest VDD strap
crossing. The one-lane block read 2.33% at 44.8 mW in release 1.0.

The ECO's second pass
---------------------

The first pass's route from the guides took 53 minutes and ended with no
violation. On sign-off's parasitics of those routes the second pass read
-1.6 ps of setup (-2.0 ps in total) and +4.8 ps of hold, below the bars of
0 ps and 6 ps, so it repaired: 6 cells and 14 nets, to +4.3 ps and
+11.1 ps on its own estimate. Every port register lay within 32.8 ps of
the mean arrival, and the SRAM clock pins read 62.1 ps to 62.8 ps at SS.
The shift session read +8.1 ps and kept its routes. The pass then had to
route every signal net from the guides again, which takes about 31 GB,
while the one-lane block's detailed route (the release sign-off of the
same RTL) had started at 05:55 and took 23 GB of the machine's 47 GB. The
two-lane run was therefore stopped at the start of that route, at 06:03.
Its build held every database up to ``5_4_eco_placed.odb``.

At 07:10 the one-lane run's first ECO pass was stopped instead (see
:doc:`one_lane_fix`), and the two-lane run was resumed with ``make signoff
DESIGN=ifd2 THREADS=14 SIGNOFF_FLAGS=--record`` in the same clone, moved
forward to 6c4ad15. Its two ECO changes since e8a8920 could not have
changed the first pass: the clock pin bar (937390e) only decides whether a
pass keeps its routes, and the first pass failed on setup and hold anyway,
and the rule for late port registers with no leaf near (6c4ad15) needs a
register at least 37.7 ps late, while the first pass's worst was 33.1 ps.
The dates of the first pass's parasitics and database and of the second
pass's parasitics were therefore set forward by hand after the pull, so
that make kept them, and the second pass ran again from its functional
session.

Final stage, views and the project's checks
-------------------------------------------

The resumed second pass repeated its sessions (-1.6 ps and +4.8 ps before,
6 cells and 14 nets, +4.3 ps and +11.1 ps after) and routed every signal
net from the guides in 2,927 s with no violation. The final stage wrote
86,499 cells (11,601 um2, 303 SLVT) and the GDS at 08:04.

The views were written one corner a session from sign-off's parasitics of
the final database, and the read-back passed at both corners (views
against the block, in ps):

.. code-block:: text

   slow  group   budget   setup  block   diff    hold  block   diff
         bin_in     355   210.9  178.4   32.4   117.5   93.3   24.2
         event_out  400   265.9  274.2   -8.3    92.6   61.3   31.3
         apb_out   2500  1933.8 1943.1   -9.4   443.3  415.2   28.1
         scan_out   100   489.6  498.0   -8.4   140.0  110.8   29.3
   READBACK PASS at slow
   READBACK PASS at fast

The clock report on the final database passed at SS, TT and FF: every
port register of ``clk`` within 33.3 ps of the mean arrival at SS
(``evt_tdata[84]``), 23.8 ps at TT and 22.9 ps at FF, and the slowest clock
pin at 54.8 ps at TT (0 of 11,189 over 60 ps).

.. image:: ../doc/images/ifd2_routed.png

Both scan shift runs of the routed netlist passed (8 of 8 chains of 1,398
or 1,399 flops over 1,559 cycles, also with ``clk`` 3 ns behind ``pclk``),
the four-state simulation passed (251 control signals, 132 of 132 clock
gates), and the wrap test passed.

Sign-off
--------

The clone was moved forward to f679960 (only documents and run records
changed) before the sign-off step, which ran as ``signoff run
signoff/ifd2.toml -j 14 --record`` from 08:37 to 08:59, beside the
one-lane run's ECO:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 640 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  clocks       13 of 13 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1085 s
   FAIL  rtl          6 of 7 items passed, 1174 s
           fail random: 7 differences from the RTL in 64 random runs of 20000 cycles: evt_tdata[10] in cycle 0,
           evt_tdata[11] in cycle 0, evt_tdata[12] in cycle 0, evt_tdata[13] in cycle 0, evt_tdata[14] in cycle 0 and 2 more
   PASS  routing      5 of 5 items passed, 1265 s
   PASS  faults       4 of 4 items passed, 105 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ifd2 (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional
     - +2.4 ps
     - +137.8 ps
     - +208.5 ps
   * - Hold slack, functional
     - +31.0 ps
     - +20.2 ps
     - +10.7 ps
   * - Hold slack, scan shift
     - +31.0 ps
     - +20.2 ps
     - +9.5 ps
   * - Mean ``clk`` arrival
     - 360.3 ps
     - 272.6 ps
     - 223.4 ps

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings, placement, macros, grid, power, lvs,
corners, parasitics, electrical, sdc, constrained, exceptions and goals.
Power on the ``workload`` run is 54.17 mW, and static IR drop 2.65%
(18.6 mV) on VDD. The wire length is 452,224 um with 836,784 vias, cell
area 11,601 um2 in 86,499 cells, 58.5% of the core with the SRAMs.

The one miss is ``rtl:random``. The same check proves all 164 outputs,
11,120 of 11,296 registers' next states and every clock and reset equal to
the RTL, and it compared the netlist with an optimised reading of the RTL
(``read_slang-optimised``). Its random runs differ only in cycle 0, before
the first clock edge, on output bits whose registers have no reset. This
is the same pattern as the earlier release runs relcheck and relcheck2 on
the one-lane block (13 differences on ``evt_tdata[5]`` to ``[9]`` in cycle
0, see :doc:`release_trial`). The item stands in ``signoff/pending`` as a
``tool:`` row. The testbench on the synthesized netlist (sign-off's
gatesim, all 12 runs from four start states) passes. Why the check reads
the RTL optimised in this run was not found.

Run ifd2-rtlr: the ``rtl`` check again
--------------------------------------

``signoff run signoff/ifd2.toml --only rtl -j 2`` ran alone on run
ifd2-2's build at commit f679960 with signoff 1.6d, in 377 s. It failed
``random`` as before: 7 differences in cycle 0 (``evt_tdata[10]`` to
``[14]`` and two that it does not name) in 64 runs of 20,000 cycles, with
all 164 outputs, 11,120 of 11,296 next states, 10,953 clocks and resets
and 1,214 macro inputs proved equal. Its ``points.txt`` lists 176 of 34,580
compare points as undecided. Among them are ``u_output.events[0][10]`` to
``[14]``, the output registers behind the differing bits, and
``u_classifier.features``, ``event_record`` and the match registers that
feed them. The check rests those registers on random runs, and since the
differences fall only in cycle 0 they are read as start-state differences;
this reading was not proved. The row in
``signoff/pending`` stays.

Sign-off at the current tests
-----------------------------

``signoff run signoff/ifd2.toml -j 6`` ran on run ifd2-2's build at
commit 689703f (17:04 to 17:32), whose tests read the counts in
``framing_gap`` and hold ``presetn`` low for two cycles in ``resets``. It
gave SIGNOFF OPEN: 29 checks passed, ``rtl`` is open on its pending
``tool:`` row with the same 7 cycle-0 differences, and frozen, antenna,
rebuilt and levels are not applicable. Coverage reads 99.47% of lines and
97.70% of branches, mutants 90% and 75% (control), and ``record`` 16 of 16.
The build's ECO ran with the scripts of commit f679960.
