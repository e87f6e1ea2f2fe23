One-lane block through global route after the derivative (one-1)
================================================================

The two-lane derivative ``ifd2`` shares the Makefile, the ORFS settings,
the synthesis hook and the floorplan script with the released one-lane
block. Its commit bfd5b58 gives the Makefile a ``DESIGN`` switch, names
the ORFS design after it, adds the wrapper's dissolution to the synthesis
hook for ``ifd2`` only, and places ``ifd2``'s pins in the one-lane frame.
Run one-1 shows that none of this changes what the one-lane build
produces.

Run one-1 is ``make grt THREADS=14`` from a clean clone of commit bfd5b58,
with an empty build folder, from 14:27 to 15:12. Run ifd2-1, the
derivative's first full pass at fourteen threads, shared the machine with
it. Each database was compared by ``cmp`` with the one of release run
rel-2, which built release 1.0 at fourteen threads from a clean clone of
commit f7d2cc0.

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - Against rel-2
   * - ``1_synth.v``
     - 8,064,607
     - equal
   * - ``1_synth.odb``
     - 31,697,298
     - equal
   * - ``2_floorplan.def``
     - 22,127,399
     - equal
   * - ``2_floorplan.odb``
     - 38,663,644
     - equal
   * - ``3_place.odb``
     - 39,801,764
     - equal
   * - ``4_1_cts.odb``
     - 45,023,381
     - equal
   * - ``4_cts.odb``
     - 45,488,464
     - equal
   * - ``5_1_grt.odb``
     - 74,985,446
     - equal
   * - ``5_1_grt.guide``
     - 21,106,173
     - equal

The synthesis log gave the same count as the release, 62,306 cells and
10,248 flops, and the floorplan the same outline, 261.36 x 130.68 um.

Detailed routing, the ECO and the final stage were not rebuilt. The
scripts of the later steps were changed only to name their outputs after
the design. They were run at four threads on a copy of rel-2's build, with
make kept from rebuilding its databases (``-o`` on the final database,
the GDS and the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make views``
     - abstract and both timing models equal to the committed ``views/``
       by ``cmp``; netlist, both SDC files, both SPEF files, GDS and pin
       order equal to rel-2's
   * - ``make readback``
     - READBACK PASS at SS and FF, figure files equal to rel-2's
   * - ``make clock-report STAGE=6_final``
     - PASS, the three reports equal to rel-2's
   * - ``make scan-shift``
     - PASS, 8 of 8 chains of 1,281 flops, both runs equal to rel-2's
   * - ``make wrap-test``
     - PASS, every bench line equal to rel-2's
   * - ``scripts/check_layout.py``
     - output equal to its output before the change

The one-lane bench also ran again with the testbench's new module define
(``signoff run signoff/ifd.toml --only lock,design,bench,coverage,mutants
-j 4``) and passed with the release's figures, and ``make cases-check``
found the one-lane cases unchanged.
