Global routing overflow after the clock gate swap
=================================================

The committed flow at commit 65b16a8 (``make final THREADS=8``) stopped in
global routing:

.. code-block:: text

   Total          3940741        878303           22.29%            18 /  3 / 112
   [INFO GRT-0018] Total wirelength: 640067 um
   [ERROR GRT-0116] Global routing finished with congestion.

The trial layout of the same design had routed with no overflow and 479 mm
of wire. Every congestion region lay inside the lane fence (x from 75 to
92 um, near the top of the core). The clock tree stage's first
legalization had moved cells by 72,420 um in all, against 4,125 um in the
trial, and raised the HPWL by 27%:

.. code-block:: text

   total displacement      72419.7 u
   max displacement           34.5 u
   delta HPWL                   27 %

Loading the placed database, swapping the five SRAM clock gates to ICGx4
and legalizing gave the same 27%; legalizing without the swap gave 2%. The
lane SRAM's gate is a member of the lane fence and stood on its west edge.
The gates now leave the fence and move beside their SRAM clock pins before
the tree is built, which also shortens the gated clock wire. The same test
then moved cells by 10 um in all.

.. list-table::
   :header-rows: 1

   * - Legalization after the swap
     - Total displacement
     - HPWL change
   * - swap in place
     - 69,491 um
     - +27%
   * - no swap
     - 0 um
     - +2%
   * - swap and move to the clock pin
     - 10 um
     - +2%
