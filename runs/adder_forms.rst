Adder forms after placement
===========================

The accumulator adders sit behind ``ifd_acc_adder``, which follows the
balanced-delay carry-skip adder of *A Static Low-Power, High-Performance
32-bit Carry Skip Adder* (Section 2) in its look-ahead block form. The
architecture keeps that form unless its placed slack or power is worse than
the synthesis default. This run (dr14) placed the block once with each form.

Both placements were built from commit fc4df67 in a scratch worktree with
``make place THREADS=4`` and ``make ir-estimate THREADS=4`` at one lane. The
default form replaced the module's body with
``assign {carry_out, sum} = a + b + carry_in;`` and kept the width check.
That edit was never committed. ``flow/scripts/adder_paths.tcl`` reads each
``3_place.odb`` with the placement's SDC and wire model and reports the worst
path into the registers that take the sums of each unit's adders.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Paper's form
     - Default ``+``
   * - Cells after synthesis
     - 62,306
     - 63,877
   * - Cells and area after placement
     - 60,479, 8,850 um2
     - 61,746, 8,986 um2
   * - Setup WNS and TNS at SS after placement
     - +13.6 ps, 0
     - +23.0 ps, 0
   * - Worst adder path, ``u_spectrogram`` (40 bits)
     - +67.4 ps
     - +104.9 ps
   * - Worst adder path, ``g_lane[0].u_lane`` (32 bits)
     - +115.5 ps
     - +101.8 ps
   * - Worst adder path, ``u_correlation`` (32 bits)
     - +76.5 ps
     - +57.6 ps
   * - Power at the tool's default activity (``make ir-estimate``)
     - 94.1 mW
     - 94.6 mW

The block's worst path ends at ``u_spectrogram/mean[25]`` in both runs. It is
the shift and rounding of the mean, which has no adder on it, and its start
point differs between the two netlists, so the 9.4 ps between the two WNS
figures is placement noise in logic that both forms share. Over all the
adder paths the paper's form is worst at +67.4 ps and the default at
+57.6 ps. The default adds 1,571 cells after synthesis, most of them in the
correlation unit's sixteen 32-bit adders.

Outcome
-------

Neither the adder paths' placed slack nor the power is worse with the
paper's form, so ``ifd_acc_adder`` keeps it. ABC restructures both forms, and
the 40-bit path in the spectrogram has 14 logic cells with the paper's form
and 13 with the default, so the block boundaries cannot be seen in the mapped
netlist.

Each form was placed once, and neither was routed. The default form was not
simulated.
