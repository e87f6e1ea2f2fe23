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
ports, and compares every record beat with the expected one. A run names
its test with ``+test=NAME`` and reads the files from the folder that
``+cases`` gives (``tests/cases`` by default). ``+test`` can also name
several tests separated by commas, which then run one after the other in
one simulation. Each test's frames are numbered after those of the tests
before it, a ``D`` command waits only for the records of its own test, and
messages give line numbers in the test's own ``.stim`` file. It also runs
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
- A read of GENERATION follows at once under a pulse of one ``pclk``
  cycle, half the shortest pulse that the integration notes allow, which a
  simulation without setup windows always samples. It must return 4. A read of STATUS (bit 1 low) and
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

Framing errors behind a clean integration
-----------------------------------------

Frames may follow each other with no idle cycle, and a TLAST on any bin
below 511 abandons the running integration (interface guide, Bin stream and
Integrations). The ``framing_gap`` test puts such an error at every distance
from 1 to 41 cycles behind the bin 511 that ends a clean integration (see
Test cases). Every record is compared with the model, and the RTL's own
assertions must hold too, because an integrator's simulation with
assertions on stops at the first one that fires. The clean end records
leave out the integrations-ended and framing-error counts, which change
within their window, so the test reads INTEGRATIONS and FRAMING_ERRORS
after every distance, once both records are queued. With these reads it
passes on both levels (``signoff run --only lock,design,bench`` on each,
at the commit that added the reads), and a copy of its stimulus
whose third FRAMING_ERRORS reading expects 4 in place of 3 fails at that
read.

The sign-off bench builds the testbench with Verilator 5.046, which keeps
immediate assertions on without ``--assert``. A failed assertion prints
"Assertion failed" and stops the run with ``$stop``, and the sign-off counts
that run as failed. The bench therefore runs with the RTL assertions
active, and no separate simulation is needed. To see every assertion that
fires in a run and not only the first, start the bench program in the
sign-off's ``bench/obj`` folder with ``+verilator+error+limit+1000`` ahead of
the run's plusargs.

The test fails on the RTL of release 1.0 and passes from commit f94de8f
on:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Command
     - Run
     - Result
   * - ``signoff run signoff/ifd.toml --only lock,design,bench``, commit
       637d261
     - ``test=framing_gap``
     - pass, 162 of 162 records matched
   * - ``signoff run signoff/ifd2.toml --only lock,design,bench``, commit
       637d261
     - ``test=framing,framing_gap,cases=ifd2``
     - pass, 416 of 416 records matched
   * - ``signoff run signoff/ifd.toml --only design,bench``, release 1.0's
       RTL
     - ``test=framing_gap``
     - fail at cycle 12,132, "ifd_classifier.sv:433: Assertion failed in
       ifd_tb.dut.u_classifier"
   * - ``signoff run signoff/ifd2.toml --only design,bench``, release
       1.0's RTL
     - ``test=framing,framing_gap,cases=ifd2``
     - fail at cycle 33,489, "ifd_classifier.sv:433: Assertion failed in
       ifd_tb.dut.u_ifd.u_classifier"

The run stops about 15 cycles after a TLAST on bin 16 that follows bin 511
with no idle cycle (distance 17). With the error limit raised, the assertion fires
only at distance 17, once in each pass (on bin 16 at the reset settings, and
on bin 1 after 15 idle cycles with every lane enabled), and all 162 records
match the model. This holds at both levels. In the two-lane run,
``framing`` passes first (254 records) and ``framing_gap`` follows. Every
other run of either bench passes.

The sign-off allows twelve runs, and the two-lane bench already has twelve,
so there ``framing_gap`` runs behind ``framing`` in one run
(``+test=framing,framing_gap``). The one-lane bench runs it on its own.

Mutant survivors
----------------

A mutant that survives the bench either changes an output that no test
reaches, and then needs a better test, or changes no output at all. Each
survivor of the second kind is covered by a proof with SymbiYosys, kept in
``tests/mutants/``. A proof reads the RTL unchanged, takes the units that
the mutant's effect passes through, and leaves the outputs of every other
unit free. A checker beside the unit as written models the mutant, and the
proof shows that the difference never reaches a register or port that the
rest of the block reads. The proofs share these models:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Model
   * - ``clock_gate_latch.sv``
     - The ASAP7 clock gate as a latch that is open while ``CLK`` is low.
       Proofs with this model run with ``multiclock on``, so a gated
       register loads exactly in the cycles whose enable is high.
   * - ``clock_gate_open.sv``
     - A gate that is always open, for the two output unit proofs, whose
       properties read only flops on the ungated clock.
   * - ``ram_free.sv``
     - The three macros, with a read port that gives any value in any
       cycle, because no property depends on what a macro holds.
   * - ``clock_toggle.v``
     - A clock that toggles at every step, so that an induction step
       covers a fixed number of cycles.
   * - ``clock_ratio.v``
     - At least a given number of ``clk`` edges in every ``pclk`` period.
   * - ``bin_stream_check.sv``
     - The rules of the input unit's bin stream: the bins of a frame come
       in order from bin 0 with the frame's flags, an integration starts
       only after a bin 511 of a last frame or a token, with the other
       parity, a token belongs to the open integration, and nothing comes
       while the SRAM clear runs. The ``stream`` proof asserts them on the
       input unit, and the proofs of the units behind it assume them.

``make proofs`` (part of ``make ci``) runs ``scripts/mutant_proofs.sh``,
which runs every proof and every bad input, four at a time, and prints
each verdict as it arrives. It fails unless every proof ends in ``DONE
(PASS)`` and every bad input in ``DONE (FAIL)``. A run that ends in
neither (an error, a time-out of 1200 s, a missing ``sby``,
``yices-smt2`` or ``yosys-abc``) fails the script.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Run
     - Mutant
     - Proof
     - Bad input, which must fail
   * - ``apb``
     - ``ifd`` 91
     - ``apb.sby``
     - ``apb_free_master``: a master that keeps ``penable`` high after
       ``pready``
   * - ``dump_lock``
     - ``ifd`` 101, ``ifd2`` 6
     - ``output.sby``, task ``dump_lock``
     - ``dump_lock_free_push``: end records queued during a dump
   * - ``replaced``
     - ``ifd`` 108
     - ``output.sby``, task ``replaced``
     - ``replaced_mutant``: the records-replaced count without its
       saturation
   * - ``stream``
     - all that assume the bin stream rules
     - ``input.sby``
     - ``stream_clear_beats``: an input unit that takes beats during the
       SRAM clear
   * - ``select_first``
     - ``ifd2`` 5
     - ``lane.sby``, task ``select_first``
     - ``select_first_free_stream``: a bin stream without the rules
   * - ``issue``, ``enable``, ``even_load``
     - ``ifd2`` 96
     - ``lane.sby``, tasks ``issue``, ``enable`` and ``even_load``
     - ``issue_free_stream``: a bin stream without the rules.
       ``enable_any_parity``: settings registers that load the lane enables
       of both parities at every start. ``even_load_free_enable``: free
       lane enables
   * - ``read_data``
     - ``ifd2`` 4
     - ``spectrogram.sby``, task ``read_data``
     - ``read_data_first_add``: a spectrogram that adds the old even entry
       on a first frame too
   * - ``codes``, ``history_reset``
     - ``ifd2`` 104
     - ``spectrogram.sby``, tasks ``codes`` and ``history_reset``
     - ``codes_free_stream``: a bin stream without the rules.
       ``history_free_codes``: free codes into the history unit
   * - ``subband_open``
     - ``ifd2`` 106
     - ``correlation.sby``, task ``subband_open``
     - ``subband_open_free_stream``: a bin stream without the rules
   * - ``clear_write``
     - ``ifd2`` 107
     - ``correlation.sby``, task ``clear_write``
     - ``clear_write_clear_beats``: the input unit of ``stream_clear_beats``
   * - ``request``
     - ``ifd2`` 101
     - ``csr.sby``, task ``request``
     - ``request_fast_pclk``: clocks in any ratio

The bad inputs that are copies of a unit are written by the script, each
with one line changed, and the script stops if that line is not found.
``apb``, ``dump_lock``, ``replaced``, ``stream`` and ``codes`` run
k-induction with Yices, on invariants that the proof files assert beside
the property where one step of induction needs them. The others run IC3
with ABC (``abc pdr``). ``make proofs`` took 2 min 51 s and 3 min 20 s in
two runs here. ``issue`` took the longest, 170 s and 199 s, and between
170 s and 335 s in the six runs made while the proofs were written,
because the time that IC3 needs varies from run to run and with the load
on the machine. Every other run took 40 s or less. On a scratch copy in
which ``request_fast_pclk`` kept five ``clk`` edges in every ``pclk``
period, the script reported "request_fast_pclk ended in PASS, expected
FAIL" and ended with "mutant-proofs: FAIL" and exit status 1.

The three survivors of the one-lane block:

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
   * - 108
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
the end record at 65,535 and STATUS after the integrations-ended count has
stopped need more than 65,536 integrations. ``make wrap-test`` runs them
in a bench of its own, ``tests/wrap/ifd_wrap_tb.sv``, which generates its
frames and checks each record that reaches the port field by field,
without case files or the reference model. Bit 4 of STATUS falls whenever
an end record is queued, so the bench expects STATUS to read zero after
every record it reads back and at rest, 300 cycles after the last record of
a drain, whether the count has stopped or not. Its README gives the two
phases, the checks and the points that the interface guide leaves open.
It takes about 35.7 million cycles, 8 to 9 minutes with Verilator on one
thread, so it runs in ``make signoff`` and not in CI.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL
     - Result
     - Error
   * - Commit 637d261 (``make wrap-test``)
     - PASS at cycle 35,675,005
     -
   * - Release 1.0's RTL (``make wrap-test``)
     - FAIL
     - cycle 1,841,394, STATUS reads 00000010 after the record of run
       65535
   * - Release 1.0's RTL, abandoned phase left out (``+abandon_runs=0``)
     - FAIL
     - cycle 33,567,705, STATUS reads 00000010 at rest after integration
       65536
   * - Integrations-ended count wraps
     - FAIL
     - cycle 1,841,356, record of run 65535 with ended 0
   * - Records-replaced count wraps (mutant 108)
     - FAIL
     - replaced 188 for 65,535 at the first drain after the count stops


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
coverage 104 s and mutants 478 s. Eight mutants survive, and none of them
changes an output (see Survivors at two lanes).

The one-lane bench was run again with the define in place (``signoff run
signoff/ifd.toml --only lock,design,bench,coverage,mutants -j 4``, 5 min
20 s). It passed with the figures of the release: lines and branches at
99.5% and 97.5%, 30 of 30 mutants and 17 of 20 in control logic, and the
same three survivors.

Survivors at two lanes
~~~~~~~~~~~~~~~~~~~~~~

The eight survivors of the two-lane draw change no output under any
inputs, so no bench test can catch them. Each is covered by the runs of
``make proofs`` given in the table (see Mutant survivors). The proofs take
the units at ``LANES`` = 2 where the unit has the parameter.

.. list-table::
   :header-rows: 1
   :widths: 8 28 48 16

   * - Mutant
     - Change
     - Why no output changes
     - Runs
   * - 4
     - ``read_request`` held at 1 in the SPG enable of ``u_spectrogram``,
       so the macro also reads in idle cycles
     - The macro output then differs after an idle cycle. The read data
       register loads it only in the cycle after a read, when both agree,
       and in reset. The proof follows every register that such a value
       can reach and shows that no valid code and no word written back to
       SPG carries it. Only the history's code lanes take codes without a
       valid bin, in reset, and ``history_reset`` shows that no such value
       reaches HIST.
     - ``read_data``, ``history_reset``
   * - 5
     - ``tail_issue`` inverted in the load of ``select_first`` in
       ``u_regfile``, so the flag loads in idle cycles and holds during the
       tail
     - The tail starts in the cycle after bin 511 arrives, and the issue
       that bin 511 makes (of bin 496) loads the frame's flag. No other bin
       is issued during the tail, so the held flag equals ``tail_first``. It differs only in idle cycles,
       which the lane ignores. The proof shows ``issue_first`` equal at
       every valid issue.
     - ``select_first``
   * - 6
     - ``dump_lock`` held at 0 in ``!dump_lock`` of ``send_end`` in
       ``u_output``
     - The same change on the same line as the one-lane draw's mutant 101.
       In the mutated netlists of both sign-off runs the mutant forces the
       ``!dump_lock`` input of ``send_end`` to 1, and ``send_event`` keeps
       its own inverter of ``dump_lock``. The output unit has no
       parameter, and its assumption, that no end record is queued during
       a dump, holds at two lanes for the same reason.
     - ``dump_lock``
   * - 96
     - ``~add_tag.bin[0]`` held at 1 in ``even_load`` of lane 0, so the held
       even half also loads on odd bins
     - The extra load comes when a slot takes the word, and the slot gets
       the old even half. The proofs show that every pushed odd bin comes
       right after its even bin, with the lane enable unchanged in between,
       so the even half is loaded again before every push.
     - ``issue``, ``enable``, ``even_load``
   * - 101
     - ``request`` inverted in ``request && !request_seen`` of ``u_csr``, so
       address, direction and data load in idle cycles and not when the
       request rises
     - The APB slave sets them with ``apb_req`` and holds them while it is
       high, so the last idle cycle before the synchronized request rises
       takes the same values. An access that rises in the first cycles
       after a core reset is refused while the SRAM clear runs. The proof
       needs ``clk`` at least as fast as ``pclk`` and runs with five
       ``clk`` edges in every ``pclk`` period, as the specified 1.125 GHz
       and 200 MHz give.
     - ``request``
   * - 104
     - The reset term of lane 9's clock gate in ``u_history`` held at 0
     - The lane's code register keeps its value through reset instead of
       loading. A HIST word is written only at a bin whose 32 lanes all
       hold codes of bins since the reset, so that value never reaches the
       macro.
     - ``codes``, ``history_reset``
   * - 106
     - ``part_index[2:0] == 3'd0`` inverted in ``subband_open`` of
       ``u_correlation``, so the flag sets on bins 1 to 7 and stays set
       after bin 7
     - The bins of a frame arrive in order from bin 0, so the flag is set
       at every bin 7 either way, and it is read only through
       ``subband_done``. The proof shows ``subband_done`` equal in every
       cycle.
     - ``subband_open``
   * - 107
     - ``clear_addr[7:6] == 2'b00`` held at 1 in ``clear_write`` of
       ``u_correlation``, so the MAT clear writes in all 256 clear cycles
     - The extra writes put zeros into words that the same clear has
       already cleared, while no other access runs. The proof follows any
       one word and the registers behind the read port: every read finds
       the same word, and every sum written and every dump beat carries the
       same read data.
     - ``clear_write``

Mutant 104 was at first counted as caught by the four-state simulation. On
a scratch copy of the RTL with this change in lane 9 alone,
``IFD_DESIGN=ifd2 scripts/fourstate.sh`` with ``RTL_DIR`` set to the
copy failed with error
count 4: the gate of lane 9 latched X at the first of the four reset edges
and 0 at the other three, where every gate must be open. No other check
of that run failed. The four-state check therefore flags the mutant by its
rule on clock gates in reset, not by an output, and it is not part of the
sign-off's mutant run. The bench runs in two states, and by the proof no
output can show the mutant.

The bench, coverage and mutant checks were run again with the proofs in
place (``signoff run signoff/ifd2.toml --only
lock,design,bench,coverage,mutants -j 4``, 6 min 19 s). The bench files
and cases are the same, and so are the results: 12 of 12 runs pass, lines
and branches at 99.5% and 97.5%, 27 of 30 mutants and 15 of 20 in control
logic caught, and the same eight survivors. The sign-off's own equivalence
proofs ended without a verdict on all eight, at a time or frame limit, so
the sign-off still counts them as survivors. ``make cases-check`` passed
for both levels, and ``make proofs`` gave all 28 runs as expected.

Two points stay open. The proof of mutant 6, like that of the one-lane
mutant 101, assumes that no end record is queued during a dump. That
rests on the input unit holding every start while a dump is armed and on
the end records leaving in the order of their integrations, and it is not
proved. The proof of mutant 101 holds only for a ``clk`` at least as fast
as ``pclk``, which the interface guide's clocks give but no check of the
block enforces.
