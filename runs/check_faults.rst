Project checks on planted faults
================================

Every check that the project writes for itself was run once on a bad
input. Where sign-off can plant the input, the fault is a ``[[fault]]``
entry of the sign-off configuration, and sign-off runs the check on a clean
copy of the project and build, where it must pass, and on a planted copy,
where it must fail with the text given. The planting scripts are in
``tests/faults``. The runs were made on the complete build in
``build/ifd`` (the main-4 databases) with
``signoff run signoff/ifd.toml --only faults -j 2``.

Clock report
------------

The clock report counted 237 port registers on ``clk``, where sign-off's
clocks check counts 246 on the same database. The report traced each port
through buffers and inverters to the D pin of a scan flop. The port budgets
cover more than that: every register that the timed paths of an input reach
or of an output start from. The report now finds them with the timer, from
the fanout of every input and the fanin of every output, and leaves out
``rst_n`` and ``presetn``, whose budgets are replaced by crossing bounds
that ignore the clock latency. The 246 registers are the old 237 with one
taken out and ten added:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Reached from
   * - synchronizer first stage of ``u_core_reset``
     - -1
     - only ``rst_n``
   * - ``abandon_sent``, ``dump_ready``, ``port_abandoned``, ``skid_valid`` in ``u_output``
     - +4
     - ``evt_tready``, through logic
   * - first flop of chains 0 to 5
     - +6
     - ``scan_in[0]`` to ``scan_in[5]``, on the scan input

The report also judged nothing. It now exits with an error when a port
register of either clock lies outside its window (44.4 ps for ``clk``,
250 ps for ``pclk``), when a clock has no port register, and at the
typical corner when a register clock pin exceeds 60 ps of slew. At the slow
and fast corners the slew is printed without a verdict. The SRAM clock pins
are left out of the slew count, as in sign-off's, and their slew is printed
beside their arrival. The SRAM arrivals and the skew report carry no limit
and are not judged.

Run on the main-4 release database (``6_final.odb`` with sign-off's
parasitics), one session a corner, the report agrees with sign-off's clocks
check at every corner:

.. code-block:: text

   PASS  clk    slow     246 port registers, worst   +43.0 ps from the mean (limit 44.4), 0 over, at u_output/evt_tvalid$_SDFFE_PP0P_ (evt_tvalid)
   PASS  pclk   slow      82 port registers, worst    +4.5 ps from the mean (limit 250.0), 0 over, at u_apb/prdata\[22\]$_SDFFCE_PN0P_ (prdata[22])
   PASS  clock pin slew typical worst 39.6 ps at u_csr/g_active[0].copy_integ[9]$_DFF_P_/CLK, 0 of 10249 pins over 60 ps (limit at typical only)

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers, before
     - Port registers, now
     - Sign-off
     - Worst, ``clk``
   * - slow
     - 237
     - 246
     - 246
     - +43.0 ps
   * - typical
     - not run
     - 246
     - 246
     - +37.9 ps
   * - fast
     - 237
     - 246
     - 246
     - +35.2 ps

``make clock-report`` runs only the slow and fast corners, so the typical
run above was started by hand and the slew limit is not judged by the
target.

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Planted input
     - Planted copy printed
     - Time
   * - ``layout_fence_intruder``
     - layout check
     - three foreign cells in the lane fence of the placement facts
     - ``FAIL  fence membership``
     - about 1 s a copy
   * - ``fourstate_clear_reset``
     - four-state simulation
     - no reset on the SRAM clear address of ``ifd_input``
     - ``fourstate: FAIL, error count 912``
     - about 2 s a copy
   * - ``clock_port_register``
     - clock report, ``4_cts`` at the slow corner
     - the ``evt_tvalid`` register clocked from the ``clk`` port net
     - ``clock report: FAIL, 1 port registers of clk over 44.4 ps``
     - about 35 s a copy, 79 s for the whole run
   * - ``scan_chain_order``
     - scan shift simulation of ``6_final``
     - cells 5 and 7 of chain 3 swapped in the chain list
     - ``chain 3: 2 cells hold the wrong bit``
     - about 150 s a copy, so it is planted only at a release

The clean copies passed every command. The planted evt_tvalid register
lands at -234.7 ps from the mean. The chain list keeps its time stamp when
planted, because the shift check refuses a list newer than its database.
The scan fault was run once before it was marked for release, and the
planted copy gave:

.. code-block:: text

   chain 3: 2 cells hold the wrong bit
   scan_shift: FAIL, 7 of 8 chains shift correctly over 1441 cycles

View read-back
--------------

The read-back of the hand-off views (``make readback``) reads the views
that ``make views`` writes inside ``make signoff``, ahead of the sign-off
run. Its two entries, ``view_moved_pin`` and ``view_dropped_arc``, plant a
fault in the built views and run ``make readback READBACK_PARTS=views``,
which reuses the block's own figures of the clean run. Before the views
exist their clean copy fails too, so the entries can pass only in a run
that follows ``make views``. They were first run by hand on copies of the
main-4 views (exit status 2 on both, the clean views passing with 229
south and 103 west pins in order and no arc missing), and then as entries
with ``signoff run signoff/ifd.toml --only faults -j 2`` in a clone of
7050fbc whose build was main-7's, after its ``make views`` (113 s for the
five entries that are not kept for the release; all five passed, the
read-back ones with exit status 2 on the planted copy).

.. list-table::
   :header-rows: 1

   * - Planted by
     - Fault
     - Printed
   * - ``move_pin.py``
     - ``bin_tdata[5]`` and ``bin_tdata[6]`` swapped in the abstract
     - ``FAIL: south edge: bin_tdata[6] stands where the pin order puts bin_tdata[5]``
   * - ``drop_arc.py``
     - the hold arc of ``evt_tready`` removed from the SS Liberty
     - ``FAIL: arc missing: hold of evt_tready from clk``

A hand-edited copy of the func SDC with a 450 ps budget on ``evt_tready``
failed as well, on the budget check and on a slack of -10.5 ps.

Not covered
-----------

The IR estimate at placement (``make ir-estimate``) judged no limit when
these faults were first run: on the working build's placement (two
threads, 99 s) it printed both rails above 3% and exited with 0.

.. code-block:: text

   VDD worst drop 48.8 mV, 6.97% of 0.7 V
   VSS worst drop 32.2 mV, 4.59% of 0.7 V

The estimate runs at the tool's default activity, about 105 mW against the
44.5 mW of the workload that sign-off's 3% limit is judged at (2.32% on VDD
for the routed block of main-4), so the 3% limit can't be its bar. It now
screens the grid at 8% and exits with 1 above it. The ``ir_weak_grid``
entry (release only) removes four of the five VDD straps on M9 from the
placement. Run by hand on a copy of that placement, the planted estimate
failed and the clean one passed:

.. code-block:: text

   VDD worst drop 537.1 mV, 76.73% of 0.7 V
   VSS worst drop 32.2 mV, 4.59% of 0.7 V
   IR estimate: FAIL, VDD above the 8.0% screen

The clock pin slew verdict at the typical corner has not been seen to fail
on a planted input. It was seen to fail on the ``4_cts`` database at the
typical corner, whose placement estimates leave clock pins over 60 ps
(35 s, exit status 1):

.. code-block:: text

   FAIL  clock pin slew typical worst 129.0 ps at u_output/evt_tvalid$_SDFFE_PP0P_/CLK, 11 of 10249 pins over 60 ps (limit at typical only)
   clock report: FAIL, 11 of 10249 clock pins over 60.0 ps
