One-lane block after the three fixes (one-2)
============================================

Run one-2 builds the one-lane block with the RTL and constraints of the
fixes to the classifier's abort tracking, STATUS bit 4 and the read data
bound, for a new sign-off of release 1.0. It began as ``make grt DESIGN=ifd
THREADS=14`` from a clean clone of d93e9de at 03:27, at the lowest
scheduling priority beside run ifd2-2 (:doc:`ifd2_second`), and went on
from global route with ``make signoff DESIGN=ifd THREADS=14
SIGNOFF_FLAGS=--record`` in the same clone at 05:55, moved forward to
9c00890, whose only layout-stage change is the ECO's rule that a pass keeps
routes that meet every bar.

Run one-2 is ``make grt DESIGN=ifd THREADS=14`` from a clean clone of
d93e9de, at the lowest scheduling priority beside ifd2-2. Against run
main-10, whose flow built release 1.0, the changed RTL and read data bound
leave the one-lane block much as it was through global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - one-2 setup (TNS), hold
     - main-10 setup (TNS), hold
   * - Placement
     - +0.8 ps (0), 61,944 cells
     - +2.4 ps (0), 61,904 cells
   * - Clock trees, after hold repair
     - +0.7 ps, +15.0 ps
     - +2.0 ps, +7.1 ps
   * - Global route, after repair (overflow 0)
     - -7.0 ps (-41.8 ps), +13.2 ps, 78,224 cells
     - -10.6 ps (-243.9 ps), +13.5 ps, 76,841 cells

Legalization after the clock trees' hold repair left one-2 at -15.1 ps
(-45.7 ps), which the global route stage repaired as above. Its lane
fence reads 63.3% after global route.

Detailed route and the first ECO pass
-------------------------------------

The detailed route took 56 minutes (05:55 to 06:51) and ended with no
violation. On sign-off's parasitics of its routes the first ECO pass read
-4.7 ps of setup (-13.7 ps in total) and +4.7 ps of hold, and repaired 12
cells and 28 nets to +4.4 ps and +11.1 ps on its own estimate. Its shift
session read +9.5 ps and kept its routes. The port registers of ``clk``
lay within 47.5 ps of their mean arrival of 340.1 ps, beyond the 44.4 ps
window:

.. code-block:: text

   Port register u_output/evt_tvalid$_SDFFE_PP0P_ +47.5 ps from the mean, clock slew 49.1 ps,
   no leaf found (nearest 103.626 7 26.132821552895393 clknet_leaf_42_clk_regs)

The ``evt_tvalid`` register stands at (253.6, 4.3) um in the port strip,
57 um from its leaf buffer at (204.6, 12.4) um, which also drives
``u_output/skid_valid`` 49 um the other way. Its clock arrives 60.7 ps
after the leaf buffer's input, and the nearest other leaf of its branch is
104 um away. Its clock pin switches in 49.1 ps, under the 55 ps at which
the ECO gives a register a leaf buffer of its own, and such a buffer on the
old leaf would only make it later. Release 1.0's tree had no such register
(30.2 ps at worst). Commit 6c4ad15 gives a late port register with no leaf
near a buffer of its own, driven from the net that feeds its leaf buffer.
On a copy of the detailed route the first pass's functional session then
gave ``evt_tvalid`` a BUFx8 on ``clknet_3_5_0_clk_regs``, predicted at
+31.7 ps.

The first pass's route from the guides had started without that rule at
07:00. It was stopped at 07:10, both because its routes would not be what
the committed flow builds and to let the two-lane run route its second
pass, and the run is to go on from the first pass's functional session
once that route has ended.


First ECO pass with the rule
----------------------------

The run went on at 08:02 with ``make signoff DESIGN=ifd THREADS=14
SIGNOFF_FLAGS=--record`` in the same clone, moved forward to 75e98fe,
after the two-lane run's last route. The first pass's functional session
read the same figures as before and gave ``evt_tvalid`` its own BUFx8 on
``clknet_3_5_0_clk_regs`` (predicted +31.7 ps). It changed 14 cells and 32
nets, to +4.4 ps of setup and +11.1 ps of hold on its own estimate, and
the shift session read +9.5 ps and kept its routes. The pass's route from
the guides started at about 08:13 and ran beside the two-lane sign-off and
a clean-clone CI run.

The route was killed at 08:51 in its third optimization iteration (exit
137, at 26.7 GB), while the two-lane sign-off and a clean-clone CI run
shared the machine, so the first pass did not end in that session.

First ECO pass again, and the second pass's miss
------------------------------------------------

The build survived the stop. The clone was moved to f4abde7, whose
``eco_func.tcl`` differs from 75e98fe's only by the shared own-buffer
procedure, and ``make signoff DESIGN=ifd THREADS=14 SIGNOFF_FLAGS=--record``
went on at 10:31 with nothing else running. Make ran the first pass again
from its functional session, with the same step report as at 08:02 (14
cells and 32 nets), and its route from the guides took 2,511 s with no
violation.

On sign-off's parasitics of those routes the second pass read 0.0 ps of
setup and -0.4 ps of hold, and ``evt_tvalid`` still lay +44.9 ps from the
mean of 340.5 ps, against +31.7 ps predicted:

.. code-block:: text

   Port register u_output/evt_tvalid$_SDFFE_PP0P_ +44.9 ps from the mean, clock slew 17.6 ps,
   no leaf found (nearest 57.186 1 58.23409977671906 clknet_leaf_31_clk_regs)

Its clock path on those parasitics (``report_checks -format
full_clock_expanded`` at SS) explains the miss. The new buffer
``eco_clkbuf_1`` stands beside the register at (253.6, 4.6) um, and its
input hangs on ``clknet_3_5_0_clk_regs``, whose driver stands at (128.6,
11.9) um, 125 um away. The trunk's edge leaves its driver at 332.8 ps and
reaches the buffer in 34.7 ps at a slew of 108.6 ps, after which the
buffer takes 44.5 ps, so the register's clock arrives at 412.1 ps. The
prediction had left out the wire on the buffer's input. No trunk driver of
``clk_regs`` stands east of x = 141 um, and the nearest leaf is 58 um away.

The second pass's route from the guides was stopped at 11:34, since its
database would have failed the window. Commit 94388e8 moves a late
register's own buffer from an earlier pass beside the driver of the net
one trunk level up and drives it from that net, so that the long wire
hangs on the buffer's output and the level-3 stage drops out. On a scratch
copy, the second pass's functional session moved ``eco_clkbuf_1`` beside
``clkbuf_1_1_0_clk_regs`` at (134.9, 38.1) um, whose output switches at
298.2 ps, predicted at +2.7 ps, and changed 17 cells and 35 nets. The
first pass's functional session with the same script on the detailed
route gave the same step report line for line and a placed database whose
DEF equals the run's, so the clone was moved to 94388e8 and the first
pass's database and the second pass's parasitics had their dates set
forward by hand, and ``make signoff`` went on from the second pass at
11:38.

Second pass with the buffer on the net one level up
---------------------------------------------------

With commit 94388e8 the second pass moved ``eco_clkbuf_1`` beside
``clkbuf_1_1_0_clk_regs`` (17 cells and 35 nets). Its shift session read
-11.6 ps of hold at ``u_output/skid_valid`` and inserted 65 hold buffers,
four of them in series on the ``evt_tready`` input ahead of its fan-out.
The route from the guides took 2,502 s with no violation, and the final
stage, the GDS and the views followed. On sign-off's parasitics of the
final database at SS:

- ``evt_tvalid``'s clock arrived at 373.6 ps, +33 ps from the mean of
  341.0 ps, but its pin switched in 118.2 ps, since the buffer now drove
  the whole 150 um wire (``make clock-report``).
- ``u_output/skid_valid`` lay +44.9 ps from the mean, 0.5 ps outside the
  window, and the clock report failed on it.
- The four hold buffers on ``evt_tready`` cost the paths from that input
  to the ``evt_tdata`` registers about 100 ps, and the block itself read
  -94.6 ps of setup on them (``make readback`` at SS, group ``event_in``).

The shift session reads the nets that the functional session changed
without parasitics, and its hold repair does not see functional setup, so
a change of a port register's clock can cost functional setup there. The
run was stopped at 12:40 in the scan shift simulation, before its sign-off.

Commit af73ae7 leaves the own buffer on its trunk net and moves it halfway
to the trunk driver, so that each wire takes about a quarter of the trunk
wire's 34.7 ps and the edge at the register stays sharp. The second pass
went on at 12:41 with the first pass's database and the second pass's
parasitics dated forward as before. Its functional session moved
``eco_clkbuf_1`` halfway to ``clkbuf_3_5_0_clk_regs``, predicted +27.6 ps,
and changed 18 cells and 36 nets, to +4.2 ps of setup and +11.1 ps of hold
on its estimate. Its shift session read +14.6 ps and repaired nothing.

Second pass with the buffer halfway
-----------------------------------

The route from the guides took 2,939 s with no violation. On sign-off's
parasitics of the final database at SS (``make clock-report``, ``make
readback``), ``evt_tvalid``'s clock arrived at 410.0 ps with a 44.8 ps
edge, inside the window but only about 2 ps earlier than before. Its own
buffer's input now arrives 21.1 ps after the trunk driver's output, not a
quarter of the 34.7 ps, since the trunk's wire east is shared with the
other leaves of ``clknet_3_5_0_clk_regs``, and the buffer still takes
44.5 ps at a 70.8 ps input slew. The views read back at SS and FF with
every group within its budget (``event_in`` +12.0 ps of setup on the block
itself at SS). The clock report failed on one register:

.. code-block:: text

   FAIL  clk    slow     246 port registers, worst   +46.6 ps from the mean (limit 44.4), 1 over,
         at u_output/skid_valid$_SDFF_PP0_ (evt_tready)

``evt_tready`` reaches ``u_output/skid_valid`` through a gate. The clock
report and sign-off's ``clocks`` check judge every register on a port path
through any logic, but the ECO judged only the registers that ports reach
through buffers, so it never looked at this one. ``skid_valid`` stands at
(155.3, 11.3) um on ``clknet_leaf_31_clk_regs``, whose buffer stands 49 um
east at (204.6, 12.4) um. On scratch copies with the ECO judging the same
set as the clock report (commit b55ea43, 329 registers in place of 319),
the first pass finds it at +45.7 ps on the detailed route and moves it to
``clknet_leaf_34_clk_regs`` (14.7 um away, sinks +19.6 ps from the mean),
so the first pass changes too. The run was stopped at 13:56 in its wrap
test, and ``make signoff`` went on at 13:57 from the first ECO pass.

Sign-off's timing on the third final database
---------------------------------------------

``signoff run signoff/ifd.toml --only corners,parasitics,slack,clocks,electrical``
ran at the lowest priority on that final database (commit b55ea43's
checkout, 14:01 to 14:19) beside the next first pass. Corners,
parasitics and electrical passed. ``clocks`` failed on ``skid_valid``
alone (46.6 ps against 44.4 ps, at 386.3 ps for a mean of 339.7 ps at SS),
as the clock report had. ``slack`` failed on one endpoint: setup at SS
-1.2 ps from ``u_output/dump_ready`` to ``u_dump/buffer_data[1][18]``,
which the second pass had repaired to +4.2 ps on its own estimate. Hold
read +11.0 ps at worst.

Commit c43749d therefore repairs setup in the last pass to 8 ps, and takes
the port registers in the order of their names; their order had followed
the database handles, which changed between sessions. With it, the first
pass's functional session on a scratch copy of the detailed route gives a
placed database whose DEF equals the running first pass's (commit
b55ea43), and the clone was moved to c43749d before its second pass.

Fourth pass through the ECO
---------------------------

``make signoff`` went on at 13:57 from the first ECO pass with commit
b55ea43 and moved to c43749d before the second. The first pass judged 329
port registers, moved ``skid_valid`` to ``clknet_leaf_34_clk_regs`` (from
+45.7 ps, sinks +19.6 ps), gave ``evt_tvalid`` its own buffer beside it
(from +47.5 ps), changed 14 cells and 33 nets, kept its shift routes, and
its route from the guides took 2,676 s with no violation. On sign-off's
parasitics of those routes the second pass read +1.5 ps of setup, +5.6 ps
of hold and ``evt_tvalid`` at +46.3 ps, the only port register outside
37.7 ps (85% of the window). It moved that register's own buffer halfway
to ``clkbuf_3_5_0_clk_regs`` (predicted +28.7 ps; the same move came to
about +43 ps in the third pass) and repaired setup to +8.3 ps and hold to
+11.1 ps on its own estimate, with 18 cells and 36 nets changed.

The second pass's route took 2,823 s with no violation. The final stage
gave 78,245 cells (10,471 um2, SLVT 327 or 0.4%). The views read back at
SS and FF with every group within its budget (on the block itself at SS,
``event_in`` +38.1 ps of setup and +65.6 ps of hold). The clock report on
the final database passed at every corner:

.. code-block:: text

   PASS  clk    slow     246 port registers, worst   +40.5 ps from the mean (limit 44.4), 0 over, at u_output/evt_tvalid$_SDFFE_PP0P_ (evt_tvalid)
   PASS  clk    typical  246 port registers, worst   +34.6 ps from the mean (limit 44.4), 0 over, at u_output/evt_tvalid$_SDFFE_PP0P_ (evt_tvalid)
   PASS  clk    fast     246 port registers, worst   +31.5 ps from the mean (limit 44.4), 0 over, at u_output/evt_tvalid$_SDFFE_PP0P_ (evt_tvalid)
   PASS  clock pin slew typical worst 42.2 ps, 0 of 10257 pins over 60 ps

The scan shift simulation passed, 8 of 8 chains over 1,442 cycles.

Sign-off
--------

``make signoff`` ended with ``signoff run signoff/ifd.toml -j 14 --record``
at commit c43749d (16:13 to 16:26): SIGNOFF FAIL, 29 checks passed, with
``rebuilt`` alone failed, because ``views/`` still held release 1.0's
abstract and timing models. It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +6.1 ps
     - +151.3 ps
     - +206.4 ps
   * - Hold, func and shift
     - +26.0 ps
     - +17.9 ps
     - +11.6 ps
   * - Port registers of ``clk``
     - 40.5 ps
     - 34.6 ps
     - 31.5 ps
   * - Data slew
     - 288.3 ps
     - 247.0 ps
     - 233.7 ps

Clock pins switch within 42.2 ps at TT. Static IR drop is 2.33% (16.3 mV)
on VDD and 1.54% (10.8 mV) on VSS at 44.78 mW on the ``workload`` run.
Routing, DRC and LVS are clean. ``rtl`` proved all 164 outputs equal and
found 0 differences in 64 random runs, with 272 of 32,791 compare points
resting on them. Coverage reads 99.47% of lines and 97.69% of branches,
and mutants 100% and 85% (control; survivors 91, 101 and 108). All five
planted faults were caught. The netlist has 62,224 cells synthesized and
78,245 placed (10,471 um2), with 399,569 um of wire and 754,178 vias.

``make views-commit`` then copied the abstract and both timing models,
and commit 8cd3811 holds them with the record. The checkout was moved to
8cd3811, and ``signoff run signoff/ifd.toml -j 14 --release --out
/var/cache/ifd-build/one-2-release`` ran on the same build from 16:27:
SIGNOFF PASS, 31 checks passed (frozen, antenna and levels not applicable),
among them ``rebuilt`` 3 of 3, ``rtl`` 7 of 7, ``faults`` 7 of 7 (two planted
only at a release) and ``record`` 16 of 16. It ended at 16:54.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  clocks       13 of 13 items passed, 814 s
   PASS  rtl          7 of 7 items passed, 872 s
   PASS  faults       7 of 7 items passed, 733 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ifd: 31 passed; not applicable: frozen, antenna, levels
