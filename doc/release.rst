Release notes
=============

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's block with three faults mended. It has the
same outline, ports, pin positions, clocks, modes, SRAMs and targets, and
replaces release 1.0's hand-off.

- **Classifier.** An abort token that follows the previous integration's
  last compare by one or two cycles opens and closes an integration of its
  own, and the end record carries its own generation. In release 1.0 an
  assertion in ``ifd_classifier`` fired on that legal input (a framing
  error 17 cycles after a clean bin 511), and ``classifier_idle`` could
  rise while the token was still in flight.
- **STATUS bit 4** falls whenever an end record is queued. In release 1.0
  it stayed high once the integrations-ended count had stopped at 65,535.
- **Read data bound.** ``core_rdata`` and ``core_slverr`` reach the APB
  response synchronizer within three quarters of a ``clk`` period with
  clock latency counted, so that they arrive ahead of the acknowledge. In
  release 1.0 the one-period bound ignored the skew between their
  launching flops and the acknowledge's.

The testbench's ``framing_gap`` test and the wrap test's STATUS readings
fail on release 1.0's RTL and pass on this one (verification guide,
Framing errors behind a clean integration).

Commit and run
~~~~~~~~~~~~~~

Run one-2 built the block with ``make signoff DESIGN=ifd THREADS=14``:
from a clean clone of commit d93e9de through detailed route, and from the
first ECO pass on at commit c43749d, whose synthesis, floorplan,
placement, clock-tree and routing inputs equal d93e9de's. Its ECO was
run four times while its rules for late port registers were mended; the
run record (Runs, One-lane block after the three fixes) gives each pass.
``signoff run --record`` at c43749d wrote the record and failed only
``rebuilt``, against release 1.0's views. Commit 8cd3811 holds its views
and record, and ``signoff run signoff/ifd.toml --release`` on run one-2's
build at that commit gave **SIGNOFF PASS**: 31 checks passed, among them
``rebuilt`` (3 of 3), ``rtl`` (7 of 7), ``faults`` (7 of 7) and ``record``
(16 of 16), and frozen, antenna and levels were not applicable. **Release
1.0.1 is signed off.**

Run one-2's build is not a clean clone of one commit: it went on in one
checkout as the ECO scripts changed. Each time, the stages before the
changed one were shown to give the same result with the new scripts (DEF
of the first pass's placed database equal), or were built again.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run one-2 (sign-off at c43749d)
   * - Setup, func
     - +6.1 ps at SS, +151.3 ps at TT, +206.4 ps at FF
   * - Hold, func and shift
     - +26.0 ps at SS, +17.9 ps at TT, +11.6 ps at FF
   * - Port registers of ``clk`` against the mean
     - 40.5 ps at SS, 34.6 ps at TT, 31.5 ps at FF (``evt_tvalid``)
   * - Clock pin slew at TT
     - 42.2 ps, 0 of 10,257 pins over 60 ps
   * - Data slew
     - 288.3 ps at SS
   * - Static IR drop
     - 2.33% (16.3 mV) on VDD, 1.54% (10.8 mV) on VSS, at 44.78 mW
   * - Cells
     - 62,224 synthesized, 78,245 final (10,471 um2, SLVT 0.4%)
   * - Routing, DRC, LVS
     - 0 violations; clean
   * - RTL against the netlist
     - 164 of 164 outputs proved, 0 differences in 64 random runs
   * - Coverage and mutants
     - 99.47% lines, 97.69% branches; 100% and 85% (control)

Release 1.0
-----------

Release 1.0 hands the interference detector to chip integration as a hard
block: one flat ASAP7 instance of 261.36 x 130.68 um with five SRAMs, a
1.125 GHz core clock and a 200 MHz APB clock, built with one
cyclic-feature lane. What the integrator needs to place, connect, power
and time it is in :doc:`integration`; ports and registers are in
:doc:`interface`.

Commit and run
~~~~~~~~~~~~~~

Run rel-2 built the release from a clean clone of commit f7d2cc0, which
holds run main-10's views, with ``make signoff THREADS=14`` beside the
locked limits. Every database and view came out as main-10's (DEF of the
routed databases, netlist, SDC and the committed abstract and timing
models equal by ``cmp``, the GDS equal apart from time stamps). Its
sign-off step was given ``--record --release``, which signoff refuses,
because a release judges the figures against ``runs/signoff.csv``, and at
f7d2cc0 that file still held main-9's figures. The release commit is
therefore 97f1b39, the first commit after f7d2cc0 that holds main-10's
record. Its flow, RTL, constraints, limits and views equal
f7d2cc0's (the two differ in documents, run records, the record file and
the testbench's held-access test with its model and case), so rel-2's checkout was moved to it and ``make signoff
THREADS=14 SIGNOFF_FLAGS=--release`` was run there on rel-2's build,
where make found every layout stage up to date.

Run rel-1 of commit 02a526c, the first such run, parted from run main-9
at the clock-tree stage, where the mirroring step turned two hold buffers
differently, and was stopped unfinished. Commit 3477125 took that step
out of the flow, and commit 8404b77 routes each ECO pass from the guides.

Sign-off verdict
~~~~~~~~~~~~~~~~

``signoff run signoff/ifd.toml --release`` on rel-2's build at commit
97f1b39 gave **SIGNOFF PASS**, 31 checks passed, with frozen, antenna and
levels not applicable. Among them ``rebuilt`` (the committed abstract and
both timing models equal the views that rel-2 built), ``faults`` (all
seven planted faults caught, two of them only at a release), ``record``
(16 of 16 figures within 2% of the committed record) and ``rtl`` (all 164
outputs proved equal to the RTL, 0 differences in 64 random runs).
**Release 1.0 is signed off.** Every sign-off item reads as in run
main-10 apart from paths and the RTL simulation time.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  rtl          7 of 7 items passed, 1238 s
           note: nothing fails under the pending row ifd:rtl:random in signoff 1.6d: remove the row if its fault is mended
   PASS  faults       7 of 7 items passed, 980 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ifd: 31 passed; not applicable: frozen, antenna, levels

Earlier release runs of the same signoff version on main-9's build (runs
relcheck and relcheck2, see *Release bars on the signed-off database
(relcheck, rtl-plain)*) had failed ``rtl:random`` alone, against a second,
optimised reading of the RTL. That item was pending as a ``tool:`` row
when the release ran, and the row was taken out afterwards, since nothing
failed under it.

Hand-off list
-------------

``make views`` builds every view into ``build/ifd/views`` from the final
database of ``make signoff`` and sign-off's parasitics of it, one OpenROAD
session for each timing model and each mode's SDC. The abstract and the
two timing models are committed under ``views/`` and compared with each
build by sign-off's ``[[rebuilt]]`` entries; the rest are rebuilt from the
release commit.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - View
     - Committed
     - How it is built
   * - ``ifd.gds``
     - no
     - the final GDS (``6_final.gds``), streamed by KLayout from the final
       database after fill; the fakeram cells are empty, since the macros
       have no layout
   * - ``ifd.lef``
     - yes
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database;
       the M8 and M9 obstructions are then rewritten to the block's own
       straps, so that the chip's grid keeps those layers, and M9 holds
       only the ten supply pins
   * - ``ifd.v``
     - no
     - ``write_verilog`` of the final database, with scan and every repair
       buffer
   * - ``ifd_func.sdc``, ``ifd_shift.sdc``
     - no
     - ``write_sdc`` of each mode's constraints, read on the final database
       after sign-off's SS parasitics, so that each port delay names the
       register nearest the mean clock arrival
   * - ``ifd_slow.spef``, ``ifd_fast.spef``
     - no
     - sign-off's extraction of the final database (``signoff run --only
       parasitics``), equal at both corners because ASAP7 has one set of
       extraction rules
   * - ``ifd_slow.lib``, ``ifd_fast.lib``
     - yes
     - ``write_timing_model``, one corner a session with only that corner
       loaded, on sign-off's parasitics and the functional constraints
       without their ``set_driving_cell`` commands and with no input
       transition, so that the chip's own driver is counted once
   * - ``pin_order.txt``
     - no
     - a copy of ``flow/pin_order.txt``, the order of the south and west
       edges

``make readback`` reads the views back on a wrapper as the chip would
(section Read-back of the integration notes), and sign-off plants a moved
pin and a dropped arc in them to show that the read-back fails on each.

Known limits
------------

These hold for release 1.0.1. Each is also listed in the README's Open
items, with what was run and what wasn't.

- **SRAM views.** The fakeram views are typical only and are derated by
  10% at SS and FF. Every timing figure through an SRAM, the SRAM power
  and so the block power and both static drops are estimates. The GDS
  holds empty SRAM cells, because the macros have no layout.
- **Timing models.** ``write_timing_model`` leaves the 5% and 10% derates
  out of the models, so the views read more slack than the block has: up
  to 30.3 ps of setup and 30.6 ps of hold at SS on run one-2's views
  (``make readback``; section Read-back of the integration notes). Time the block flat wherever a
  port group comes near its budget.
- **Parasitics.** ASAP7 has one set of extraction rules, so the SS and FF
  SPEF files are equal.
- **Abstract.** The abstract blocks M1 to M7 only up to the extent of the
  block's own shapes, which leaves a band of about 2 um open along the
  east and north edges; keep routes out of it or give the block a halo.
- **Scan.** The shift simulation flushes all eight chains without real
  delays and simulates no capture. Hold in shift rests on the sign-off
  timing. No test patterns are delivered.
- **Function.** An APB access that the master holds through ``presetn``
  is tested in functional mode only. The integration number's wrap and the
  counts' stop at 65,535 are reached only by ``make wrap-test``, a bench of
  its own that compares records field by field but not with the reference
  model, and sees only 73 of its 66,049 clean end records at the port.
  Mutants 91, 101 and 108 survive the testbench; their SymbiYosys proofs
  under ``tests/mutants/`` run in ``make ci`` (``make proofs``), each also
  on a bad input that it must fail.
- **Flow.** The clock-tree, shift-hold and global-route stages read the
  SDC before their estimated parasitics, so their port references differ
  from sign-off's; the ECO, on sign-off's parasitics, corrects for that.
  Routes of only the nets that an ECO pass changed stopped on DRT-1231 at
  pins that the pass had not touched (runs main-7 to main-10), so each pass
  now drops every signal wire and routes from the guides, 42 to 49 minutes
  a pass at fourteen threads in run one-2.
- **Repeatability.** The flow repeated itself to the hand-off at a fixed
  thread count for release 1.0 (runs main-10 and rel-2). Release 1.0.1's
  run one-2 went on in one checkout while its ECO scripts changed; the
  stages before each change were shown to give equal results with the new
  scripts or were built again, but no clean clone of commit 8cd3811 has
  been built to the hand-off.
- **Port registers.** ``evt_tvalid``'s register stands 40.5 ps from the
  mean clock arrival at SS, inside the 44.4 ps window by 3.9 ps, on a
  buffer of its own halfway along its trunk wire.
