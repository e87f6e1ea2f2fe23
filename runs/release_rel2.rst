Release run of commit f7d2cc0 (rel-2)
=====================================

Run rel-2 is ``make signoff THREADS=14 SIGNOFF_FLAGS="--record
--release"`` from a clean clone of commit f7d2cc0, placed beside the
locked limits, with the build folder empty. A session end stopped it in
the ECO's second route, and the same command resumed it at 05:12 on the
next day from the ECO's second pass. The commit holds run
main-10's abstract and timing models under ``views/``, so the release's
``[[rebuilt]]`` items compare the views that rel-2 builds with main-10's.
Its flow equals main-10's except that every ECO pass routes from the
guides at once, which main-10's first pass did only at its third attempt
(see *Clean clone without the mirroring step (main-10)*). It started at
00:23, while main-10's views, clock report, scan shift and sign-off were
still running.

Stages that ended, against main-10's databases by ``cmp``:

.. list-table::
   :header-rows: 1

   * - Database
     - Written
     - Against main-10
   * - ``1_synth.v``, ``1_synth.odb``
     - 00:28
     - equal
   * - ``2_floorplan.odb``, ``2_floorplan.def``
     - 00:30
     - equal
   * - ``3_place.odb``
     - 00:49
     - equal
   * - ``4_1_cts.odb``, ``4_cts.odb``
     - 01:05
     - equal
   * - ``5_1_grt.odb``, ``5_1_grt.guide``
     - 01:13
     - equal
   * - ``5_2_route.odb``
     - 02:50 (97 min)
     - equal
   * - ``5_3_eco_placed.odb`` (ECO pass 1, functional and shift sessions)
     - 03:02
     - equal
   * - ``5_3_eco.odb`` (ECO pass 1, route from the guides, 4,442 s, 0 violations)
     - 04:16
     - same size, bytes differ; DEF written from each equal
   * - ``5_4_eco_placed.odb`` (ECO pass 2, functional and shift sessions)
     - 04:27
     - same size, bytes differ as in pass 1; the same 3 cells and 6 nets
       changed, +5.7 ps setup and +8.3 ps to +11.1 ps hold as main-10's

The detailed route's log matches main-10's line for line apart from
times and memory, and its database is byte-equal, so the router repeats
at fourteen threads, here beside run main-10s on four more jobs.

The ECO's first pass changed the same 33 nets, and its route from the
guides met the same violation counts as main-10's third attempt at each
iteration (14,924, 2,688, 1,970, then 0). Main-10 reached that route
through two stopped attempts, whose DRT-1231 nets it dropped first, while
rel-2 drops every wire in one pass, so the two databases hold the same
wires in a different internal order. ``write_def`` of each ``5_3_eco.odb``
(one OpenROAD session each) gave two DEF files of 89,424,809 bytes that
``cmp`` finds equal, so placement and routing are the same.

Second ECO pass, final database and views
-----------------------------------------

The resumed run repeated the second pass's sessions (setup +5.7 ps, hold
+8.3 ps to +11.1 ps, the shift session +16.8 ps, as before) and routed
from the guides in 4,256 s with 0 violations (peak 27.8 GB). The later
databases and views, against main-10's:

.. list-table::
   :header-rows: 1

   * - File
     - Written
     - Against main-10
   * - ``5_4_eco.odb``
     - 06:38
     - same size, bytes differ; DEF written from each equal
   * - ``6_final.odb``
     - 06:39
     - bytes differ as in the ECO databases
   * - ``6_final.gds``
     - 06:40
     - equal apart from the time stamps of the library and of its 147
       cells (every other GDS record equal)
   * - ``views/ifd.v``, ``ifd_func.sdc``, ``ifd_shift.sdc``
     - 06:48
     - equal
   * - ``views/ifd_slow.spef``, ``ifd_fast.spef``
     - 06:41
     - equal apart from the date line
   * - ``views/ifd.lef``, ``ifd_slow.lib``, ``ifd_fast.lib``
     - 06:48 to 06:50
     - equal, and equal to the committed views
   * - ``readback/block_slow.tcl``, ``block_fast.tcl``
     - 06:54, 06:56
     - equal; the read-back logs differ only in paths and times

The read-back passed at both corners, the clock report passed (port
registers +30.2 ps at SS), the scan shift passed with and without the
3 ns clock lag, the four-state check passed (121 of 121 clock gates) and
the wrap test passed (35,668,222 cycles, 324 s).

Sign-off step refused
---------------------

The last step, ``signoff run signoff/ifd.toml -j 14 --record --release``,
ran no check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release judges the run's figures against ``runs/signoff.csv`` and so
cannot write it. The release command is therefore ``make signoff
THREADS=14 SIGNOFF_FLAGS=--release``. At commit f7d2cc0 that file still
held main-9's figures, whose wire length (386,566 um) lies 2.5% from
main-10's (396,380 um), beyond the 2% that the record allows. Run
main-10s wrote main-10's figures into it at f7d2cc0, and they were
committed after it. The release commit is therefore the later commit
that holds them, whose flow, RTL, constraints, limits and committed views
equal f7d2cc0's (``git diff`` between the two touches only the
documents, run records, the record file, the reference model, the
testbench and its case files). Rel-2's checkout was moved to it, and
``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` was run there on
rel-2's build. Make found every layout stage up to date, since no input of
one changed, and reran the views, read-back, clock report, scan shift,
four-state check, wrap test and sign-off.

The check that no stage would rerun was ``make -n signoff``, whose dry run
of ``make gds check-layout`` printed only the layout check. Because the
target's recipe is one shell line that holds ``$(MAKE)``, make ran that
line, so the dry run started ``signoff run --release`` for real. It was
stopped after four checks (lock, rebuilt 3 of 3, size, and antenna N/A),
and its folder was emptied by the run that followed, so it gives no
figure.

Release sign-off at 97f1b39
---------------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in rel-2's checkout at
97f1b39 ran from 08:06 to 09:17. The views it rebuilt equal main-10's and
the committed ones again, the read-back passed at SS and FF, the clock
report gave the same port-register figures (+30.2 ps at SS, +24.1 ps at
TT, +21.8 ps at FF) and clock pin slew (45.9 ps), both scan shift runs
passed 8 of 8 chains, the four-state check 121 of 121 clock gates and 233
control signals, and the wrap test passed. The sign-off:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 553 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  rtl          7 of 7 items passed, 1238 s
           note: nothing fails under the pending row ifd:rtl:random in signoff 1.6d: remove the row if its fault is mended
   PASS  faults       7 of 7 items passed, 980 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=10376 wire_length_um=3.9638e+05 power_mw=44.795 ... setup_slack_ns=0.002154 hold_slack_ns=0.008921 ...
   SIGNOFF PASS ifd: 31 passed; not applicable: frozen, antenna, levels

Every other check passed too (lock, size, structure, design, crossings,
coverage, equiv, placement, grid, gatesim, macros, electrical, parasitics,
corners, power, exceptions, constrained, clocks, sdc, routing, goals).
Read item by item, rel-2's ``report.json`` equals main-10's apart from
paths, the RTL simulation time (2.5 s against 3.1 s), the two planted
faults that only a release runs, and ``record``, which main-10's own run
did not judge.

The ``rtl`` item ``random`` gave 0 differences in 64 random runs of
20,000 cycles, with 272 of 32,767 compare points resting on them, the
same count as the check without ``--release``. Runs relcheck and
relcheck2 of the same signoff version had read the RTL a second time,
optimised, with 10,346 registers, and failed the item there. What made
those runs take the optimised reading was not found. The ``tool:`` row
was removed after the release, since nothing failed under it.

The held-access test that the bench runs at 97f1b39 (the ``resets``
case) came after f7d2cc0, so the release's bench has it and main-10's
had not. Coverage and mutant figures are the same as main-10's.
