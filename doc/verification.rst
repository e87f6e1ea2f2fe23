Verification
============

The block is verified against a bit-exact reference model in Python,
``model/ifd_model.py``. The model works at the level of transactions: it
takes the beats and register writes of a test and gives every record that
the event stream must carry, in order. A generator, ``model/make_cases.py``,
writes each test's stimulus and expected records into ``tests/cases/``.
The files there are generated and must not be edited by hand; run
``make cases`` after a change to the model or the generator.

The top-level testbench, ``tb/ifd_tb.sv``, reads a test's files, drives the
ports, and compares every record beat with the expected one. It also runs
checks of its own that do not need the model: the record stream's protocol,
the APB wait bound, ``prdata`` at zero on every write and every access that
ends with ``pslverr``, and the behaviour around each reset.

Case files
----------

A test named NAME has three files.

``NAME.stim`` holds one command per line. Numbers are hexadecimal without a
prefix. Blank lines and lines that start with ``#`` are ignored. The
commands run in order on the bin-stream side, except APB commands, which go
into a queue that a second process works through concurrently, in order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Action
   * - ``R n``
     - Hold ``rst_n`` low for n ``clk`` cycles, then release it. The APB
       queue is emptied first. A read of ID begun while ``rst_n`` is low and
       one during the clear must end with ``pslverr``, and one begun 272
       cycles after the release must not.
   * - ``I n``
     - n idle cycles on the bin stream.
   * - ``F i g``
     - Send frame i of ``NAME.frames`` (512 beats, TLAST on the last). With
       g = 0 the beats are back to back. Otherwise idle cycles are inserted
       by the gap generator seeded with g.
   * - ``P i n g``
     - Send the first n beats of frame i, TLAST as in the frame file, with
       gaps as for ``F``.
   * - ``B t d``
     - One beat with TLAST t and TDATA d (24 digits).
   * - ``W a d``
     - Queue an APB write of d to address a that must end without
       ``pslverr``.
   * - ``X a d``
     - Queue an APB write that must end with ``pslverr``.
   * - ``Q a d m``
     - Queue an APB read of address a. The data, masked with m, must equal
       d, and ``pslverr`` must be low.
   * - ``A n``
     - Queue an APB reset: start the next queued access, assert ``presetn``
       two ``pclk`` cycles into it for n ``pclk`` cycles, and abandon that
       access. Its response is not checked. The model performs the access,
       as the slave does when it was idle at the setup phase, and stops with
       an error on a cut write that follows another access closely and
       would change a register.
   * - ``H n``
     - Queue an APB reset that the master holds through: start the next
       queued access, assert ``presetn`` two ``pclk`` cycles into it for n
       ``pclk`` cycles while ``psel``, ``penable``, ``paddr``, ``pwrite``
       and ``pwdata`` stay as they are, then wait for ``pready``. The access
       is checked as its own command gives (``W``, ``X`` or ``Q``).
       ``pready`` must stay low while ``presetn`` is low, and the APB wait
       limit is counted from the rise of ``presetn``. The model performs the
       access twice when the slave was idle at the setup phase, and stops
       with an error on a held write that follows another access closely
       and would change a register, since that one may act once or twice.
   * - ``S``
     - Wait until the APB queue is empty.
   * - ``T m g``
     - Set the ``evt_tready`` pattern: m = 0 always high, 1 alternating each
       cycle, 2 random from the gap generator seeded with g, 3 always low.
   * - ``M m``
     - Set ``scan_mode`` to m, with ``scan_en`` held low. While m is 1, each
       reset is taken straight from its pin, and the testbench expects
       ``evt_tvalid`` low from the second ``clk`` edge after ``rst_n`` falls
       and ``pready`` low from the second ``pclk`` edge after ``presetn``
       falls.
   * - ``D n``
     - Wait until every expected record has arrived, at most n cycles, and
       fail on a time-out.
   * - ``G w``
     - Check the window of the next phase (see Phase windows). With w = 1
       the next queued write is a dump request that must reach the core in
       the classifier drain. With w = 2 a pending table copy must be made
       while the accesses after the next ``A`` run.

``NAME.frames`` holds frames of 512 lines, each line 24 hexadecimal digits
of TDATA. The TLAST flag of a frame is high on its last line only.

``NAME.exp`` holds one line per record beat: ``E d m``, where d is the
expected beat (32 digits) and m a mask of the bits that must match. A beat
that carries the end of a record is expected with ``evt_tlast`` high.

The gap generator is a 32-bit xorshift (shifts 13 left, 17 right, 5 left)
started from the seed. Before each beat it draws one number; if the low
three bits are zero, one idle cycle is inserted, and it draws again. The
``evt_tready`` pattern 2 draws one number each cycle and drives bit 0.

Timing rules for the generator
------------------------------

The model does not count cycles, so a test must not depend on them. APB
writes queued after frame j of a run of back-to-back frames complete during
frame j + 1, so a COMMIT among them takes effect at the first integration
start from frame j + 2 on. The generator keeps every queued group of
accesses short enough to finish inside one frame (about 90 ``pclk`` cycles),
and never relies on a commit landing at one particular frame otherwise.
The five counts in end records and the events-dropped figure depend on
cycles once ``evt_tready`` is not always high; the expected masks leave
those fields out in such tests, and the bench checks them against its own
count of what it received.

Phase windows
-------------

Two directed phases are placed by latencies that the model does not fix:
three dump requests in the classifier drain (``dump``), and a table copy
among the accesses after ``presetn`` (``resets``). The generator marks
each with a ``G`` command, and the testbench then checks from the ports
that the request fell inside its window. A timing change in the APB path,
the classifier or the output therefore makes the test fail instead of
moving the request elsewhere.

For a dump request, the window runs from the sample at integration N's
last bin to the queueing of N's end record. The lower edge is checked
from the stream: the dump must follow the end record of N + 1, not that of
N. The upper edge is checked from the timing. The core takes a write at
least two ``pclk`` periods (11 ``clk`` cycles) before ``pready`` is seen,
because the acknowledge returns through a two-flop synchronizer. With
``evt_tready`` high, an end record reaches the port two cycles after it
is queued, through the end record register and the port register. The
latest possible take must come before that queueing cycle.

For the table copy, the copy is made after the stopped integration's bin
511 and no later than the cycle in which its end record reaches the port.
That span must lie between the rise of ``presetn`` and the completion of
the last access queued with the reset.

Both checks need ``evt_tready`` high, and a window that is opened and never
checked fails the test. The bench prints each window as it checks it. The
cycles below are from the ``dump`` and ``resets`` tests of the sign-off
bench at the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase (``.stim`` line)
     - Window in ``clk`` cycles
   * - ``dump``, line 28
     - Latest take at 3810, end record queued at 3821
   * - ``dump``, line 39
     - Latest take at 7455, end record queued at 7469
   * - ``dump``, line 50
     - Latest take at 9490, end record queued at 9493
   * - ``resets``, line 100
     - Copy in 9383 to 9415, accesses in 9330 to 9468

Each check was seen to fail on a scratch copy of the case files:

- The late dump request moved six beats later fails with "may have reached
  the core after the end record of integration 7 was queued", while every
  record still matches.
- The early dump request moved sixteen beats earlier fails with "was taken
  at the end of integration 5", besides the record mismatches.
- The stream of the ``resets`` phase resumed after 120 idle cycles, as the
  case stood before these checks, fails with "may come after the accesses
  after presetn". The copy then fell one cycle after the read-back of k had
  completed, so the phase now resumes after 64 idle cycles.
- The same stream resumed after one idle cycle fails with "may come before
  the accesses after presetn".

APB reset during a held access
------------------------------

The interface guide (Requests that meet) lets a master hold an access
through ``presetn``. The slave answers it once the interface has
resynchronized and performs it then, a second time if it had already
passed it to the core at the second ``pclk`` edge of the access. The
``resets`` test reaches this case after its table-copy phase, with two
``H`` commands:

- A TABLE_COMMIT begins with the slave idle, so it has reached the core
  before ``presetn`` falls for 10 ``pclk`` cycles. The classifier is idle,
  so each performance makes a copy at once, and GENERATION must step by
  two, from 2 to 4.
- A read of GENERATION follows at once under the shortest pulse, one
  ``pclk`` cycle, and must return 4. A read of STATUS (bit 1 low) and
  another of GENERATION follow without a reset.

Of the CONTROL bits only TABLE_COMMIT shows a second action at the ports,
because a second COMMIT copies the same staged values and a second DUMP
request while one is pending gives one dump. To add a held access to
another test, call ``case.apb_reset(n, held=True)`` in the generator
before the access.

On the RTL both held accesses were answered 11 ``pclk`` cycles after
``presetn`` rose. In run bench-held (``make bench THREADS=2`` at commit
b6e993a, 9 min 44 s) the bench passed with lines and branches at 99.5%
and 97.5%, 30 of 30 mutants and 17 of 20 in control logic caught, and
the same three survivors. The testbench's two reset tasks then share
their start, and the bench passed again (run bench-held2, ``--only
lock,design,bench``, 59 s), as the copy whose slave answers without a
second request failed again at line 177. The bench was also
run with ``signoff run signoff/ifd.toml --only design,bench`` on two
scratch copies of the repository in which only ``rtl/ifd_apb.sv`` was
changed. On both copies every other test passed.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - RTL
     - ``resets``
     - Errors
   * - RTL at the freeze
     - PASS
     -
   * - The slave answers an access held at reset entry without a second
       request
     - FAIL
     - "line 177: read of 038 gave 00000000, expected 00000004" (the
       answer carries no data), then "line 179: read of 038 gave 00000003,
       expected 00000004"
   * - The slave clears its access flag at reset entry, so a held access
       is dropped
     - FAIL
     - "APB access to 004 has waited 40 pclk cycles for pready", the same
       for the read, then "line 179: read of 038 gave 00000003, expected
       00000004"

The first copy also failed the read of ID after the test-mode ``A 2``,
because in test mode its flag caught the abandoned access too. The check
that ``pready`` stays low while ``presetn`` is low was not seen to fail,
since neither copy answers during the reset.

Mutant survivors
----------------

Three mutants of the sign-off's mutant run survive the testbench. Each is
covered instead by a proof with SymbiYosys on its own unit, kept in
``tests/mutants/``. The proofs read the RTL unchanged and bind their
properties into it. ``make proofs`` (part of ``make ci``) runs
``scripts/mutant_proofs.sh``, which runs each proof and then each on its
bad input, and fails unless the three proofs end in ``DONE (PASS)`` and
the three bad inputs in ``DONE (FAIL)``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Expected
   * - ``apb``
     - ``apb.sby``: PASS by k-induction
   * - ``dump_lock``, ``replaced``
     - the two tasks of ``output.sby``: PASS by k-induction
   * - ``apb_free_master``
     - ``apb.sby`` with ``FREE_MASTER``, which drops the assumption that
       the master lowers ``penable`` after ``pready``: FAIL
   * - ``dump_lock_free_push``
     - task ``dump_lock`` with ``FREE_END_PUSH``, which lets an end record
       be queued during a dump: FAIL
   * - ``replaced_mutant``
     - task ``replaced`` on a copy of ``ifd_output.sv`` in which the
       records-replaced count steps without saturating (mutant 107): FAIL
       in the base case at step 2

A proof that ends in neither (an error, a time-out of 600 s, a missing
``sby`` or ``yices-smt2``) fails the script. All six took about 6 s here.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Why it survives, and the proof
   * - 91
     - ``!pready`` stuck at 1 in the access flag of ``u_apb``
     - The flag then stays high for the two cycles after ``pready`` while
       the old access is still in the port registers. The state machine
       reads it only in IDLE, which it reaches no earlier than that, and by
       then an APB3 master has dropped ``penable`` (AMBA APB Protocol
       Specification, Operating states). ``apb.sby`` proves, under an APB3
       master, that the flag with the term stuck at 1 gives the same
       ``access`` in every IDLE cycle. A master that keeps ``penable`` high
       after ``pready`` breaks the proof in six cycles, and the interface
       does not define the block's behaviour for such a master.
   * - 101
     - ``!dump_lock`` stuck at 1 in the end record send of ``u_output``
     - ``send_end`` differs only when an end record is due while a dump
       holds the port. The dump's header waits until no end record is
       pending, and no integration runs during a dump, so no end record is
       queued then. Task ``dump_lock`` of ``output.sby`` proves this from
       reset, assuming only that no end record is queued from a dump's
       first beat to its last. Without that assumption it fails in four
       cycles.
   * - 107
     - The saturation of the records-replaced count stuck off
     - The count reaches 65,535 only after 65,536 replacements. Each one
       needs a clean end record of its own, so at least 65,536 integrations
       of one frame, which is 33,554,432 cycles (29.8 ms of simulated time),
       far more than the bench can run within its time limit. Task ``replaced`` of ``output.sby``
       proves from any state that the count never falls except at reset.
       On a copy of the unit with the saturation removed it fails in two
       cycles, so the proof catches this mutant. ``make wrap-test``
       catches it in simulation too (see Wrap and saturation test).

The two output proofs hold every clock gate open, which is safe because
both properties read only flops on the ungated clock.

Wrap and saturation test
------------------------

The integration number's wrap from 65535 to 0, the stop of the counts in
the end record at 65,535 and STATUS bit 4 after the integrations-ended
count has stopped need more than 65,536 integrations. ``make wrap-test``
runs them in a bench of its own, ``tests/wrap/ifd_wrap_tb.sv``, which
generates its frames and checks each record that reaches the port field
by field, without case files or the reference model. Its README gives the
two phases, the checks and the points that the interface guide leaves
open. It takes about 35.7 million cycles, 8 to 9 minutes with Verilator on
one thread, so it runs in ``make signoff`` and not in CI.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL
     - Result
     - First error
   * - Frozen RTL (run wrap-2)
     - PASS at cycle 35,668,222
     -
   * - Integrations-ended count wraps
     - FAIL
     - cycle 1,841,356, record of run 65535 with ended 0
   * - Records-replaced count wraps (mutant 107)
     - FAIL
     - cycle 35,536,509, replaced 188 for 65,535


Two-lane bench
--------------

The two-lane derivative ``ifd2`` is verified with the same testbench and
model as the block. Its design description sets the bench define
``IFD_TOP`` to ``ifd2``, so the testbench instantiates the wrapper as
``dut``, and every run passes ``+cases=tests/cases/ifd2``. Without the
define the bench builds ``ifd`` as before. Run the checks as follows:

.. code-block:: sh

   make cases-check DESIGN=ifd2
   make model-test
   make bench DESIGN=ifd2
   make fourstate DESIGN=ifd2

``make cases DESIGN=ifd2`` writes the case files again after a change to
the model or the generator, and leaves the one-lane files as they are. The
two-lane files differ from the one-lane set in three places:

- The late dump request of ``dump`` is queued five beats after bin 511
  instead of eight. At eight beats the request completed one ``pclk``
  period later, and the phase window failed with "the dump request may have
  reached the core after the end record of integration 7 was queued
  (pready at cycle 9546, end record at the port at cycle 9535)", although
  every record matched.
- ``extremes`` ends with a k = 8 integration at full scale that is
  abandoned in its frame 130 and dumped. Its matrix sums pass 2^25, which
  reaches the skip path of the accumulator adder over bits 10 to 24. It
  was added for mutant 29 of the two-lane draw, which survived the bench
  without it.
- ``sweep`` exists only at two lanes.

Sweep test
~~~~~~~~~~

With sweep on, lane l of integration n takes offset entry (LANES n + l)
mod 16 (see :doc:`specification`, Sweep), so two lanes cover the 16
entries in eight integrations. The ``sweep`` test gives every entry its
own magnitude (1, -2, 3 and so on to 15, then 0) and puts an antenna 0
pair for each entry e around bin 32e + 16 in every frame. A single class
entry needs a cyclic strength of 50, so integration n gives events in
sub-bands 8n + 2 and 8n + 6 at strength 60, and each event carries the two
offsets in use. Integrations 0 to 7 run at k = 1 from the core reset,
integration 8 wraps to entries 0 and 1, and a commit turns sweep off for
integration 10 and on again for integration 11, which takes entries 6 and
7 from its number. Every beat is checked against the model.

The test was seen to fail on two scratch copies of the repository in which
only the sweep entry of ``u_csr`` was changed, one to n + l and one to
LANES n. ``signoff run signoff/ifd2.toml --only design,bench`` failed
``sweep`` (first error at beat 5 and at beat 0) and ``offsets`` on both,
and passed every other run.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Check
     - Result
     - Command
   * - Cases
     - generated files equal for ``ifd`` and ``ifd2``
     - ``make cases-check``, ``make cases-check DESIGN=ifd2``
   * - Model tests
     - 22 passed
     - ``make model-test``
   * - Bench
     - 12 of 12 runs pass, ``bench_bins_per_cycle`` 1.0, 6.97 s of RTL
       simulation for all runs
     - ``signoff run signoff/ifd2.toml --only
       lock,design,bench,coverage,mutants -j 4``
   * - Coverage
     - lines 99.5% (1124 of 1130), branches 97.5% (423 of 434)
     - the same run
   * - Mutants
     - 27 of 30 (90%), and 15 of 20 in control logic (75%)
     - the same run
   * - Four-state simulation
     - PASS, 251 control signals known, 132 clock gates checked, 1152
       memory words zero
     - ``make fourstate DESIGN=ifd2``

The planted fault of the four-state check, the SRAM clear address without
its reset, fails at two lanes too. On a scratch copy after ``sh
tests/faults/fourstate_clear_reset.sh``, ``make fourstate DESIGN=ifd2``
ended with "fourstate: FAIL, error count 1169".

The sign-off run took 8 min 2 s with 4 threads: design 16 s, bench 99 s,
coverage 104 s and mutants 478 s. Eight mutants survive. Mutant 6,
``dump_lock`` held at 0 in ``!dump_lock`` in the end record send of
``u_output``, acts as the one-lane draw's mutant 101, which the
``dump_lock`` proof covers (``scripts/mutant_proofs.sh`` gave the expected
result in all six runs). Mutant 104 takes the reset term out of a history
code lane's clock gate, which the four-state simulation catches: on a
scratch copy without that term in every code lane's gate, ``make fourstate
DESIGN=ifd2`` reported each gate latching X at the reset edge. Each of the
other six changes only logic whose result no output reads:

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Mutant
     - Change
     - Why no output changes
   * - 4
     - SPG enabled in every cycle
     - The extra reads are never registered, because the read-data
       register loads only after a requested read.
   * - 5
     - ``select_first`` of a tail bin kept from bin 496
     - Bin 496 and the tail bins belong to one frame and carry the same
       flag.
   * - 96
     - ``even_load`` also on odd bins in lane 0
     - The slot takes the held even half at the same edge, and
       ``even_held`` and ``even_address`` are read only by assertions.
   * - 101
     - Address, data and direction captured in every idle cycle
     - They are held from before the synchronized request rises, so the
       capture at its rising edge takes the same values.
   * - 106
     - ``subband_open`` set on bins 1 to 7 of a sub-band instead of bin 0
     - Bins arrive in order, so the sub-band is open at bin 7 either way,
       and otherwise only an assertion reads it.
   * - 107
     - MAT cleared through all 256 clear cycles
     - The extra writes put zeros into the same 64 words again, while no
       integration or dump can run.

No proof was written for these six, so they rest on the reasons above.

The one-lane bench was run again with the define in place (``signoff run
signoff/ifd.toml --only lock,design,bench,coverage,mutants -j 4``, 5 min
20 s). It passed with the figures of the release: lines and branches at
99.5% and 97.5%, 30 of 30 mutants and 17 of 20 in control logic, and the
same three survivors.
