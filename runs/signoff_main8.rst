Clean clone at one commit, the reset input in scan shift (main-8)
==================================================================

Run main-8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 662df94, placed beside the locked limits, with the
build folder empty. It ran from synthesis to ``signoff run`` without a
hand in it, from 17:11 to 21:07 (3 h 56 min). It is the first run whose
clock tree gives a port register on a trunk net its own leaf (commit
e9f7700). Figures are at SS for setup and FF for hold, from each stage's
own report, and on sign-off's parasitics of the stage's input in the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (TNS)
     - Hold WNS
     - Cells
   * - Placement
     - 17:20
     - ideal clocks
     - ideal clocks
     - 61,904
   * - Clock trees, then shift hold
     - 17:26
     - -3.7 ps (-3.9 ps)
     - +12.5 ps (func), +20.1 ps (shift)
     - 76,571
   * - Global route, after repair
     - 17:28
     - -8.6 ps (-23.5 ps)
     - +11.7 ps
     - 76,911
   * - Detailed route, 0 violations
     - 18:28 (60 min)
     - -7.9 ps (-8.6 ps), sign-off SPEF
     - +5.7 ps
     -
   * - ECO pass 1, placed
     - 18:33
     - +6.0 ps (0), ECO estimate
     - +11.0 ps
     - 43 cells changed, 87 nets
   * - ECO pass 1, routed
     - 19:43 (70 min)
     - +6.2 ps (0), sign-off SPEF
     - +10.4 ps
     -
   * - ECO pass 2, placed
     - 19:48
     - +6.2 ps (0), ECO estimate
     - +11.0 ps
     - 3 cells changed, 6 nets
   * - ECO pass 2, routed
     - 20:25 (37 min)
     -
     -
     -
   * - Sign-off
     - 21:07
     - +6.8 ps
     - +10.6 ps (func), -0.9 ps (shift)
     - 76,953

Clock tree
----------

The clock-tree stage gave the register of ``evt_tvalid`` its own leaf, as
it did on main-7's placement:

.. code-block:: text

   Clock pin u_output/evt_tvalid$_SDFFE_PP0P_/CLK at 137.7 ps on trunk net clknet_3_5__leaf_clk_regs: own leaf cts_own_leaf_1 (BUFx8_ASAP7_75t_L) halfway from clkbuf_3_5__f_clk_regs

Both ECO passes found every port register within 36.0 ps of the mean
arrival at SS (limit 44.4 ps) and moved none. The only clock pins above
55 ps at SS were the five SRAM clock pins (61.9 to 63.0 ps), whose ICGx4
drivers are the largest gate. At sign-off the worst register clock pin read
48.2 ps at TT (main-7: 150.4 ps), and ``evt_tvalid``'s register lay
+35.3 ps from the mean at SS (main-7's worst, ``dump_ready``, +47.7 ps):

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 718 s

The incremental ECO route
-------------------------

Both passes routed incrementally, without the fallback from the guides.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires dropped
     - End
   * - Pass 1, attempt 1
     - 87 nets (none had wires left after the incremental global route)
     - DRT-1231 after 1,909 s at ``u_classifier/end_generation[4]`` SE
   * - Pass 1, attempt 2
     - 88 nets, with ``scan_en_leaf_538_net`` added
     - 0 violations after 2,276 s
   * - Pass 2, attempt 1
     - 6 nets
     - 0 violations after 2,217 s

Pass 2 changed 3 cells and 6 nets, yet the router reported 257
violations after its first iteration and 255 after its second. So the
markers that keep an ECO route in its ripping iterations do not come from
the changed cells. They are read from the routes of the untouched nets as
the router loads the database again, which explains why adding the
neighbours' nets (trial exp-eco) changed nothing. The ECO stage took 70
and 37 min, against 103 and 95 min in main-7.

Data slew
---------

No pin was above 290 ps on sign-off's parasitics before or after either
ECO pass. Sign-off read 284.6 ps at SS on ``u_input/_3359_/C`` and
190.7 ps at FF (limit 320 ps).

Sign-off
--------

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 286 s
           fail hold/shift/FF: -0.000935 ns (at least 0), rst_n to u_core_reset.u_sync.stage1$_DFF_P_/D; 1 of 21624 endpoints miss, by 0.000935 ns in all
   SIGNOFF FAIL ifd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

The layout check, the views and their read-back at both corners, the
project's clock report at SS, TT and FF, both scan shift runs and the
four-state simulation passed.

The one miss is a hold path that exists only in scan shift. In the
functional mode ``rst_n`` has no hold check into the first stage of its
synchronizer, because it is asynchronous. In shift the tester's inputs
are timed from the mean clock arrival with no minimum delay, so the path
from ``rst_n`` to ``u_core_reset.u_sync.stage1`` is a hold path. The flow
repairs shift hold only at the clock-tree stage, on the placement
estimate, with 20 ps of margin, and the ECO repairs the functional mode
only. The path kept four hold buffers from that repair, which had left
every shift endpoint at +20.1 ps or more on the estimate.

Most of the loss is in the reference register of the input delays. The
SDC takes the register nearest the mean clock arrival at every corner
loaded, measured on the parasitics loaded when the SDC is read. Sign-off
times each corner in a session of its own, on its SPEF, and picked
``u_spectrogram/square_rows[40]`` at FF, whose early arrival is 187.7 ps.
The flow's sessions read the SDC before their parasitics, so they pick
another register, and read this hold better than sign-off does. A trial
on main-8's routes and sign-off's parasitics (exp-8, below) shows it:

.. list-table::
   :header-rows: 1

   * - Session, FF
     - ``rst_n`` shift hold
   * - Sign-off
     - -0.9 ps
   * - SS, TT and FF loaded, SDC read before the SPEF
     - +17.8 ps or more (the session's worst shift hold)
   * - FF alone, SDC read before the SPEF
     - +17.8 ps or more (the session's worst shift hold)
   * - FF alone, SPEF read first
     - -0.2 ps

The functional inputs have hold budgets too, and they passed at sign-off
(the worst functional hold at FF, +10.6 ps, is on an internal scan path).
The functional ECO session read the same worst setup and hold as sign-off
(+6.8 and +10.6 ps) in either order, since its worst paths are internal.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - main-7
     - main-8
   * - Setup, func, SS / TT / FF
     - +5.2 / +154.0 / +219.0 ps
     - +6.8 / +151.8 / +213.0 ps
   * - Hold, func, SS / TT / FF
     - +21.0 / +17.1 / +10.3 ps
     - +29.4 / +18.4 / +10.6 ps
   * - Hold, shift, SS / TT / FF
     - +21.0 / not read / +9.8 ps
     - +29.4 / +14.7 / -0.9 ps
   * - Data slew, worst
     - 260.7 ps (SS)
     - 284.6 ps (SS)
   * - Clock pin slew, TT
     - 150.4 ps
     - 48.2 ps
   * - Port registers of ``clk``, SS / TT / FF
     - 47.7 / 42.3 / 39.4 ps
     - 35.3 / 29.3 / 26.7 ps
   * - IR drop, VDD / VSS
     - 2.32% / 1.53%
     - 2.32% / 1.53%
   * - Power, ``workload`` at TT
     - 44.77 mW
     - 44.78 mW
   * - Cells, final
     - 76,995
     - 76,953

Read-back of the views
----------------------

The views read back on the wrapper with every group within its budget,
all 229 south and 103 west pins in order and no arc missing. Slack on the
views, on the block itself, and their difference (views minus block), in
ps, from ``readback_views_<corner>.log``:

.. code-block:: text

   SS    group       budget      setup     block    diff       hold     block    diff
         bin_in         355      283.8     258.4    25.4      101.4      78.5    22.8
         event_in       400       59.2      25.1    34.1       89.2      67.4    21.8
         event_out      400      237.4     244.5    -7.1       99.7      69.3    30.4
         apb_in        2500     2329.2    2320.5     8.7       74.6      62.4    12.2
         apb_out       2500     1976.5    1986.0    -9.5      407.9     378.8    29.1
         scan_in        100      538.0     512.0    26.0       75.2      56.8    18.4
         scan_out       100      507.8     515.0    -7.3      137.8     109.1    28.6
   FF    bin_in         355      398.9     386.1    12.8       39.4      25.1    14.4
         event_in       400      230.7     213.0    17.7       36.7      22.9    13.8
         event_out      400      344.5     346.9    -2.5       45.6      30.6    14.9
         apb_in        2500     2401.6    2397.0     4.6       24.3      18.2     6.0
         apb_out       2500     2233.3    2236.9    -3.6      196.7     182.8    14.0
         scan_in        100      650.3     636.7    13.6       26.8      18.9     7.9
         scan_out       100      631.1     633.5    -2.4       68.0      53.8    14.2

``runs/signoff.csv`` is this run's.

Fix and trial (exp-8)
---------------------

Commit 9fcff38 has the ECO read sign-off's SPEF before the SDC and repair
scan-shift hold in a second session a pass, with FF alone loaded as in
sign-off, after the functional session. The trial ran both sessions of the
new ECO at eight threads on main-8's final routes (``5_4_eco``) with
sign-off's parasitics of the final database, as a third pass:

.. code-block:: text

   func_in    setup WNS     6.8 ps, TNS       0.0 ps, hold WNS    10.6 ps
   func_hold  setup WNS     6.8 ps, TNS       0.0 ps, hold WNS    11.1 ps
   ECO func: 0 cells new, resized or moved, 0 nets changed
   shift_in   setup WNS  4532.1 ps, TNS       0.0 ps, hold WNS    -0.2 ps
   shift_hold setup WNS  4507.7 ps, TNS       0.0 ps, hold WNS    17.8 ps
   ECO shift: 2 cells new, resized or moved, 4 nets changed

The shift session put two BUFx2 hold buffers on the path from ``rst_n``.

The clock-tree, shift-hold and global-route stages still read the SDC
before their estimated parasitics, so their port references are not
sign-off's. The ECO's sessions, which read sign-off's parasitics, now
correct for that, and the next clean-clone run has to show it.

The trial's route was stopped after 16 minutes, before it ended, to free
the memory for run pre-9. That run takes main-8's database up to the
detailed route and runs the rest of ``make signoff`` at commit 7c03283,
as the next clean-clone run will. Its figures are not part of this
record.
