Design review
=============

The plan was reviewed against the requirements before design work began,
and a second review of the plan followed. Each row gives the failing case
found, its severity, the fix now in the specification, and the test or run
that covers it. Test names are runs of the top-level testbench
(:doc:`verification`). A row whose cover has not been run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - A registered ``evt_tready`` is a cycle late, so a beat is lost or sent
       twice when the receiver stalls for one cycle.
     - serious
     - The port registers are the main stage of a skid buffer, loaded from
       the live ``evt_tready``. Only the second entry's registered ready
       reaches the FIFO and the dump.
     - ``backpressure`` (alternating and random ready, every beat once), the
       port path in the placed timing report
   * - DR-02
     - Settings switch while the previous integration's tail is still in
       flight, so at k = 1 the tail adds to the wrong integration.
     - serious
     - Every bin carries an integration tag, and two copies of the active
       settings are selected by its parity.
     - ``boundaries``
   * - DR-03
     - A class-table write held until the classifier's gap never completes
       at k = 0, and all APB traffic stops.
     - serious
     - Staged settings and a staged table. Both commits are acknowledged at
       once; the table copy lands in the gap between integrations.
     - ``table``, APB wait bound in every run
   * - DR-04
     - The mean and the exponent shift truncated (k = 1 with powers 1 and 2
       gives code 0x00 against 0x04).
     - minor
     - Add half, then truncate, in both.
     - ``extremes``, model unit tests
   * - DR-05
     - A dump started at bin 511 meets the last MAT and HIST writes on a
       single-port macro.
     - medium
     - A dump starts once its integration's end record is queued.
     - ``dump``, one-access-per-cycle assertions in the units
   * - DR-06
     - The read-modify-write assumed back-to-back bins, and the macro does
       not hold its output.
     - medium
     - The read data register loads only in the cycle after a read, and the
       add waits for the odd bin.
     - ``gaps``
   * - DR-07
     - The register-file tail has no spare cycle.
     - holds with a fixed latency
     - The read address of bin f is registered in the cycle after bin f+15
       is written.
     - ``offsets``
   * - DR-08
     - The kit's SRAM models OR a write into the old word, and one macro has
       no model.
     - medium
     - Own replace-on-write models in ``sim/``.
     - every bench run
   * - DR-09
     - Unsigned power and sums, clipped input giving a negative
       peak-to-mean ratio, the log of zero, and 16 matches in one sub-band.
     - minor
     - Unsigned power and sums, peak-to-mean clamped at zero, code 0 for
       zero, one event per sub-band.
     - ``extremes``
   * - DR-10
     - Synchronous reset never reaches flops behind a closed clock gate.
     - serious
     - The core reset is ORed into every gate enable, and the gates stay
       open through the clear.
     - four-state simulation after reset (``make fourstate``), ``resets``
   * - DR-11
     - A framing error in the last frame after events have left.
     - serious
     - Records carry the integration number, an abandoned integration sends
       its end record marked, and the history pointer advances only on a
       clean end.
     - ``framing``
   * - DR-12
     - End records are lost under long back-pressure.
     - serious
     - The end record waits in its own register, a newer one replaces an
       unsent one, and the counts are free-running.
     - ``backpressure``
   * - DR-13
     - A fence over both CYC pin channels pushes repair and clock buffers far
       from the pins.
     - serious
     - The fence stops about 5 um short of each CYC pin edge, and inserted
       buffers join its group.
     - floorplan checks, placement and ``make check-layout`` (fence at
       53.5% after placement)
   * - DR-14
     - A ripple-in-block carry-skip adder has a false 40-bit path.
     - holds for the paper's form
     - ``ifd_acc_adder`` follows the paper's look-ahead block form.
     - adder depth at synthesis, and a placed comparison with the
       synthesis default (run dr14): the paper's form has the better worst
       adder path (+67.4 against +57.6 ps) and power (94.1 against
       94.6 mW), so it stays
   * - DR-15
     - Static IR drop near 3% at the planned power density.
     - serious
     - The grid is designed for the density, SRAM clocks are gated, and the
       feed model is stated.
     - sign-off ``ir`` on the routed block: 2.32% at the ``workload``
       power of 44.3 mW (run main-2) and of 44.5 mW (run main-3). The
       placement estimate (``make ir-estimate``),
       at the tool's default activity and 105 mW, read 7.1%
   * - DR-16
     - Sizing by cell count could put seven SRAMs on a six-SRAM outline.
     - serious
     - LANES is settled at the first synthesis, before the outline.
     - first-synthesis counts at one, two and three lanes, recorded in
       the runs
   * - DR-17
     - Scan-flop overhead was undercounted.
     - minor
     - Stage budgets are derived from 700 ps.
     - placed timing report, +13.4 ps setup slack at placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - A table commit held until the classifier's gap blocks APB for ever
       when the bin stream stops inside a last frame.
     - serious
     - TABLE_COMMIT is acknowledged at once with a pending status bit, and a
       CLASS write while it is pending ends with ``pslverr``.
     - ``table``: at k = 0 the stream stops after bin 200 of a last frame
       for four frame times, and the commit completes within the APB wait
       bound
   * - SR-2
     - A dump request in the classifier drain reads matrices that the next
       integration is already writing.
     - serious
     - The request is sampled when an integration's last bin is accepted.
       A later request waits for the next integration's end.
     - ``dump``: requests that reach the core about 7, 10 and 19 cycles
       into the drain, with the next integration running, each dump
       checked whole
   * - SR-3
     - The scan chain crosses from ``pclk`` to ``clk`` flops, and chip-level
       skew between the two clock ports in shift can lose a bit.
     - medium
     - The ``pclk`` segment sits at one end of its chain behind a lock-up
       latch.
     - scan shift simulation (``make scan-shift``), with ``clk`` 3 ns behind
       ``pclk`` in its second run
   * - SR-4
     - An abandoned end record can be replaced, so software cannot tell
       which integration was abandoned.
     - serious
     - An abandoned record is never replaced. No integration starts until
       it has been sent, and the frames skipped meanwhile are counted.
     - ``framing``, ``backpressure``: at k = 0 the events leave, TLAST
       comes on bin 300 with ``evt_tready`` low, and three frames arrive.
       They are skipped and counted, and the record names the abandoned
       integration
   * - SR-5
     - After ``presetn`` alone, a held acknowledge completes a different
       access.
     - serious
     - The core never holds an acknowledge, and after its reset the APB
       side waits for the acknowledge to be low before a new access.
     - ``resets``: ``presetn`` during a commit while a table copy waits
       in a stopped last frame, then k written and read back
   * - SR-6
     - An abandoned integration in its last frame leaves a history slot
       mixed from two integrations that still counts as valid.
     - medium
     - Each slot has a valid bit, cleared at the slot's first write and set
       at a clean end. The dump header carries all sixteen.
     - ``framing``: sixteen clean integrations, the next abandoned at bin
       300 of its last frame with the pointer at slot 0, then a dump whose
       header shows that slot invalid

Two-lane derivative
-------------------

The derivative ``ifd2`` was reviewed in the same way, against the released
one-lane project and a two-lane synthesis.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-18
     - The derivative could change the released block without a database
       showing it: views written under the one-lane names, two-lane cases
       written over ``tests/cases``, or an RTL change that equivalence
       accepts but that changes the one-lane netlist.
     - serious
     - Every output of the derivative carries its name or its own folder
       (``build/ifd2``, ``views/ifd2.*``, ``tests/cases/ifd2``). An RTL
       change is taken only if the one-lane synthesis output stays
       byte-equal. At a release commit both blocks are built from clean
       clones, the one-lane block at fourteen threads, and its release
       bars must pass there too.
     - run one-1 (one-lane databases through global route equal to
       release run rel-2's by ``cmp``), the one-lane views written by the
       changed scripts from rel-2's database equal to the committed ones,
       ``make cases-check`` for both levels; the release build of both
       blocks has not been run
   * - DR-19
     - The bench can't override parameters, so a derivative named only in
       the flow would be verified at one lane, and a wrapper's instance
       prefix would break every unit query of the flow.
     - serious
     - ``ifd2`` wraps ``ifd`` at two lanes in ``rtl/ifd2/``, outside the
       one-lane sources, with its own design description. Synthesis
       dissolves the wrapper, so instance names stay as in 1.0.
     - run ifd2-1 (synthesis log: wrapper dissolved, 124 names without
       its prefix; floorplan log: six SRAMs and 15,523 fence members found
       by the one-lane queries), run one-1 (one-lane synthesis output
       unchanged)
   * - DR-20
     - Spreading the south pins over the wider core would move them under
       the DFE (``evt_tready`` by 14.1 um).
     - medium
     - The derivative keeps the one-lane block's south and west pin
       coordinates.
     - run ifd2-1 floorplan (all 332 signal pins at rel-2's positions and
       layers), and the read-back's pin comparison with the one-lane
       abstract on ifd2-1's views
   * - DR-21
     - The outline could be edited after the freeze, and the floorplan
       guide said the core height is rounded down while the script rounds
       to the nearest row pair (250.63 pairs at two lanes).
     - medium
     - The outline is the script's, derived once from the two-lane
       synthesis of the frozen RTL, and stands as the ``die_area_um2``
       goal of the derivative. The guide now says "nearest".
     - run ifd2-1 floorplan log (279.72 x 139.86 um), sign-off's goals
       check in run ifd2-1
   * - DR-22
     - The fence's growth factor is shared with the released block, so
       changing it for two lanes would narrow the one-lane fence.
     - medium
     - The factor stays 1.4, which gives the two-lane fence 48.4 um of
       width and 50.0% density after synthesis.
     - fence density in run ifd2-1: 53.8% at placement, 62.3% at global
       route, and after the ECO (see the run's record)
