Interface
=========

The interference detector has one 96-bit bin stream in, one 128-bit record
stream out, an APB slave for settings and status, and the scan ports. This
page gives everything that can be seen at those ports, fully enough to
verify the block from. The processing behind the records is defined in
:doc:`specification`.

Ports
-----

Pins on the south edge follow the DFE's order from west to east, exactly as
listed in the first two groups. Every other pin is on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``bin_tdata[95:0]``
     - in
     - clk
     - Antenna n I at [24n+11:24n], Q at [24n+23:24n+12], two's complement
   * - ``bin_tvalid``
     - in
     - clk
     - One bin vector in this cycle. There is no TREADY.
   * - ``bin_tlast``
     - in
     - clk
     - Last bin (511) of a frame
   * - ``evt_tdata[127:0]``
     - out
     - clk
     - Record beat
   * - ``evt_tvalid``
     - out
     - clk
     - Beat valid
   * - ``evt_tlast``
     - out
     - clk
     - Last beat of a record
   * - ``evt_tready``
     - in
     - clk
     - The DMA bridge takes the beat
   * - ``clk``
     - in
     -
     - Core clock, 1.125 GHz
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asynchronous input
   * - ``presetn``
     - in
     -
     - APB reset, active low, asynchronous input
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB response
   * - ``scan_mode``
     - in
     -
     - Test mode. Low in functional operation.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk
     - Eight scan chains

Every stream and APB port is registered at its pin, except ``evt_tready``,
which loads the output registers directly. ``bin_tdata`` and ``bin_tlast``
are ignored in a cycle in which ``bin_tvalid`` is low. ``evt_tdata`` and ``evt_tlast`` have no reset and
carry no meaning while ``evt_tvalid`` is low. ``prdata`` and ``pslverr`` are
valid only in the cycle in which ``pready`` is high. ``scan_in`` is ignored
in functional operation. The chains are stitched after placement, so
``scan_out`` is constant zero in the RTL and follows the last flop of each
chain in the netlist (see :doc:`scan`).

Bin stream
----------

A beat is taken in every cycle in which ``bin_tvalid`` is high. Bins are
counted from the beat after a TLAST, so the beat with TLAST must be bin 511.
A TLAST on any other bin, or bin 511 without TLAST, is a framing error (see
:ref:`framing`). Frames may follow each other with no idle cycle, and idle
cycles may fall anywhere.

No beat is taken while the core is in reset or clearing its memories, and
the block then waits for a TLAST. The first integration therefore starts at
the first bin 0 after the clear. Beats that arrive before that are ignored
and not counted. A TLAST that arrives during the clear is ignored as well.

The input keeps frame sync as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - Any beat while out of sync, without TLAST
     - Ignored, not counted
   * - Beat with TLAST while out of sync
     - Dropped, not counted. The next beat is bin 0 of a frame in sync.
   * - TLAST on bin b of a frame in sync, b below 511
     - Framing error. The beat is dropped, and the next beat is bin 0.
   * - Bin 511 without TLAST
     - Framing error. The beat is dropped, and the input is out of sync
       until the next TLAST.

A TLAST on bin 0 is a framing error like any other. It starts no
integration and is not counted as a skipped frame. Every framing error in a
frame in sync is counted, whether or not the frame belongs to an
integration.

Integrations
------------

An integration starts at bin 0 of a frame in sync when no integration is
running, no dump is armed and no abandoned record waits to be sent. It takes
the next integration number, which is 0 for the first integration after the
core reset and wraps from 65535 to 0. It runs for exactly 2^k frames of its
own k, and the frame after its last frame can start the next one, so
integrations follow each other with no frame lost. The correlation exponent
is taken from EXPONENT at bin 0 of every frame, so it can change between
the frames of one integration.

A frame whose bin 0 cannot start an integration is skipped. It is counted
once, at its bin 0, and none of its beats reach the units. Frames are
skipped only while a dump is armed or an abandoned record waits to be sent.
Frames that arrive out of sync are not counted as skipped.

A bin 0 can start an integration if it is at the pins in the cycle after
the one in which the abandoned record is accepted, or after the one in
which the dump's last beat leaves for the output registers. With the port
free, that is the cycle in which the last beat first shows at
``evt_tvalid``. A bin 0 one cycle earlier is skipped.

An integration ends cleanly when the bin 511 of its last frame is taken. A
framing error in a frame that belongs to a running integration abandons it,
and this includes a TLAST on bin 0 of one of its later frames. Every unit
drops the unfinished work of that integration, and the classifier queues an
end record marked abandoned. Sub-bands that were classified before the error
still give their events, which go out ahead of the abandoned record, and the
record counts them. The history pointer does not move. An error after the
first history word of the last frame has been written (bin 31) leaves the
slot invalid with part of its words overwritten, and an earlier error leaves
the slot as it was. The matrices keep every sub-band sum that was
written before the error, so a dump after an abandoned integration carries a
mix of that integration's partial sums and older ones. History word w counts
as written once bin 32w + 31 of the last frame has been taken, and the
matrix sum of sub-band s once bin 8s + 7 of the frame has been taken.

Record stream
-------------

Every record is one beat with ``evt_tlast`` high, except a dump, which is
769 beats with ``evt_tlast`` on the last. ``evt_tvalid`` never falls while a
beat waits for ``evt_tready``, and the beat does not change meanwhile. Any
pattern of ``evt_tready`` is allowed.

Records leave in the order in which they are queued: the events of an
integration by sub-band, then its end-of-integration record, then a dump if
one was taken at that integration's end. A dump is never interleaved with
other records.

The classifier gives at most one event per sub-band, so events are lost only
under back-pressure. Up to 16 events wait in the event queue, and two more
records can wait in the output registers, one at the port and one behind it.
An event that finds the queue full is dropped and counted. The end record
waits in a register of its own. While it is there, a newer end record
replaces it, is counted as a replacement, and is sent after every event
queued before it. An end record that has moved on to the output registers is
sent and is never replaced. An abandoned record is never replaced, because
no integration starts until it has been accepted at the port.

The bits of each record type follow. Bits not listed are zero.

.. list-table:: Event record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:124
     - Type, 1
   * - 123:120
     - Class table entry that matched (the lowest matching index)
   * - 119:104
     - Integration number
   * - 101:96
     - Sub-band
   * - 95:88
     - Class table generation
   * - 87:80
     - Power excess
   * - 79:72
     - Peak-to-mean ratio
   * - 71:64
     - Cyclic strength
   * - 63:56
     - Largest mean code in the sub-band
   * - 50:48
     - Lane enables of the integration (lane l at bit 48+l)
   * - 14:0
     - Lane offsets of the integration, lane l at [5l+4:5l], two's
       complement; zero for a lane that the block does not have

.. list-table:: End-of-integration record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:124
     - Type, 2
   * - 123
     - Abandoned (a framing error ended the integration)
   * - 119:104
     - Integration number
   * - 103:96
     - Class table generation used by the integration's events
   * - 95:80
     - Integrations ended, count
   * - 79:64
     - Events dropped, count
   * - 63:48
     - End records replaced, count
   * - 47:32
     - Frames skipped, count
   * - 31:16
     - Framing errors, count
   * - 15:12
     - History pointer after this integration (the next slot to be written)
   * - 11:8
     - k of the integration
   * - 7:0
     - Events the classifier generated for this integration, sent or dropped

The generation of an integration is taken at its first class table compare,
that is sub-band 0 of its last frame. An integration that is abandoned before
that point has no events, and its record carries a generation that was in
use at some moment between its framing error and the queueing of the record.
A dump after such a record can therefore carry a newer generation in its
header than the record does.

The five counts are free-running from the core reset, 16 bits wide, and
stop at 65535. They are sampled when the record is queued, at most 30
cycles after the integration's last bin, or the beat with its framing error,
is at the pins, so they include whatever was counted in between. A record
that replaces another carries every count of the one it replaced, and the
count of replaced records includes the replacement being made.

.. list-table:: Counts
   :header-rows: 1
   :widths: 30 70

   * - Count
     - Steps by one for
   * - Integrations ended
     - Every end record queued, clean or abandoned, including one that is
       later replaced
   * - Events dropped
     - Every event that found the event queue full
   * - End records replaced
     - Every end record replaced by a newer one
   * - Frames skipped
     - Every frame in sync whose bin 0 could not start an integration
   * - Framing errors
     - Every framing error in a frame in sync

.. list-table:: Dump header, beat 0 of a dump
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:124
     - Type, 3
   * - 119:104
     - Integration number whose end record preceded the dump
   * - 103:96
     - Class table generation in use when that end record was queued
   * - 95:80
     - History slot valid bits, slot s at bit 80+s
   * - 79:76
     - History pointer (the next slot to be written)
   * - 75:64
     - Beats that follow the header, 768

Beats 1 to 256 carry the correlation matrices, four beats per sub-band in
sub-band order: MAT0 word s bits 127:0, MAT0 word s bits 255:128, MAT1 word
s bits 127:0, MAT1 word s bits 255:128. Beats 257 to 768 carry the history,
two beats per word in address order 0 to 255, bits 127:0 first. The word
layouts are given in :doc:`specification` under Memories. Every word is zero
after the core reset until an integration writes it.

APB
---

The slave follows APB3 with wait states. The request crosses to the core
clock and the response crosses back, each through a two-flop synchronizer.
With the specified clocks an access therefore has four wait states when the
slave is idle or the previous access was refused, and five when it follows
a served access with no idle cycle between them. An access that the slave
refuses because it already sees the core in reset or clearing its memories
has one wait state. An access always completes, whatever the bin stream or
the record stream do.

An access ends with ``pslverr`` and changes nothing when:

- its address is not in the register map, or is not a multiple of four;
- it writes a read-only register;
- it writes a value out of range (k above 14, an exponent above 4, an offset
  of -16);
- it writes the staged class table while a table commit is pending;
- the core is in reset or clearing its memories.

``prdata`` is zero on a write and on an error. Unused bits of a register
read as zero and are ignored on a write, and the range checks look only at
the bits of the field. The holes in the map (0x00C, 0x03C and everything from
0x0C0 up) end with ``pslverr`` on a read as well as on a write. A read
returns the register's value in one core cycle, so fields that change
together, such as GENERATION and STATUS bit 1 at a table copy, are never
seen half changed.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x1FD0, [15:8] version 1, [7:0] number of lanes (1 in this
       block)
   * - 0x004
     - CONTROL
     - WO
     - Write 1 to act, reads 0. [0] COMMIT: staged settings become pending.
       [1] TABLE_COMMIT: the staged class table becomes pending. [2]
       DUMP: request a dump. Bits set together act together.
   * - 0x008
     - STATUS
     - RO
     - [0] settings commit pending, [1] table commit pending, [2] dump
       requested and not yet taken, [3] dump in progress, [4] an integration
       has started and its end record is not yet queued
   * - 0x010
     - INTEGRATION
     - RW, staged
     - [3:0] k, 0 to 14. An integration is 2^k frames. Reset 0.
   * - 0x014
     - NOISE_FLOOR
     - RW, staged
     - [7:0] noise floor as a log code. Reset 0.
   * - 0x018
     - LANE_CONTROL
     - RW, staged
     - [LANES-1:0] lane enables, [8] sweep. Reset 0.
   * - 0x01C
     - EXPONENT
     - RW
     - [2:0] correlation exponent, 0 to 4, taken at each frame's bin 0.
       Reset 0.
   * - 0x020
     - INTEGRATIONS
     - RO
     - [15:0] integrations ended
   * - 0x024
     - EVENTS_DROPPED
     - RO
     - [15:0] events dropped
   * - 0x028
     - RECORDS_REPLACED
     - RO
     - [15:0] end records replaced
   * - 0x02C
     - FRAMES_SKIPPED
     - RO
     - [15:0] frames skipped
   * - 0x030
     - FRAMING_ERRORS
     - RO
     - [15:0] framing errors
   * - 0x034
     - HISTORY
     - RO
     - [3:0] history pointer, [31:16] slot valid bits
   * - 0x038
     - GENERATION
     - RO
     - [7:0] class table generation in use, 0 after reset, wraps from 255
       to 0
   * - 0x040 + 4i
     - OFFSET[i], i = 0..15
     - RW, staged
     - [4:0] cyclic offset a, two's complement, -15 to 15. Reset 0.
   * - 0x080 + 4i
     - CLASS[i], i = 0..15
     - RW, staged table
     - [7:0] least power excess, [15:8] least peak-to-mean ratio, [23:16]
       least cyclic strength, [31] entry enabled. Reset 0.

A read of a staged register or of CLASS returns the staged value, not the
one in use. The values in use appear only in the records (k in the end
record, lane enables and offsets in each event, the table through the
generation).

The STATUS bits change at these points.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bit
     - Set
     - Cleared
   * - 0
     - COMMIT
     - The integration start that takes the pending copy
   * - 1
     - TABLE_COMMIT
     - The table copy, which follows at once when the classifier is idle
   * - 2
     - DUMP
     - The end of the integration that takes the request
   * - 3
     - The end record of that integration is queued
     - The dump's last beat leaves for the output registers
   * - 4
     - An integration starts
     - Its end record is queued, unless a newer integration has started

Between the end of an integration that takes a dump and the queueing of its
end record, bits 2 and 3 are both low and bit 4 is high. Bit 3 falls while
the last one or two beats of the dump can still wait at the port.

Settings and commits
--------------------

The staged registers can be written at any time and never affect an
integration directly. A COMMIT copies every staged setting into the pending
copy at once, and the next integration start makes the pending copy active
for that whole integration. Staged writes after a COMMIT need another
COMMIT. EXPONENT is not staged.

A TABLE_COMMIT marks the staged table pending, and the classifier takes it
at its next point between two integrations (see :doc:`specification`, Class
table). When the classifier is idle, which it is except from an
integration's first compare to its end record, the copy follows at once, so
STATUS bit 1 is seldom seen. If the bin stream stops in a last frame after
its first compare, the copy waits until that integration's end record is
queued. A copy that waits for an end record is made in the cycle in which
the record is queued, so a dump after that record carries the generation
from before the copy, and the next integration uses the new table. Each
copy increments the generation. CLASS writes are refused while a copy is
pending, so generation g always holds the staged table as it stood at the
TABLE_COMMIT that made it. Neither commit holds ``pready``.

A DUMP request is taken at the end of the next integration, clean or
abandoned, that ends after the request. An integration ends when its last
bin, or the beat with its framing error, reaches the input. A request made
while the classifier still drains an ended integration therefore waits for
the next one, and a request waits as long as no integration ends. The dump
follows that integration's end record. No integration starts from the end
of the integration that takes the dump until the dump's last beat has left
for the output registers, and frames that arrive meanwhile are skipped and
counted.

A read or write takes effect in the core during its access, at least two
``pclk`` cycles before ``pready`` rises. The block's decisions are made when
a beat reaches the input register, one cycle after the pins. For a bench
this means the following. A COMMIT whose access has completed before bin 0
of a frame is at the pins is used if that frame starts an integration. A
DUMP whose access has completed before an integration's last bin is at the
pins is taken at that integration's end. An EXPONENT write that has
completed before bin 0 of a frame applies to that frame. An access still in
progress at that point can fall on either side, and a bench must not depend
on which.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - COMMIT while an earlier commit is pending
     - The pending copy is overwritten with the staged values. The earlier
       commit's values are never used.
   * - COMMIT that reaches the core in the cycle of an integration start or
       the cycle after it
     - The integration starts with the previous pending or active values.
       The new commit waits for the next start.
   * - COMMIT and TABLE_COMMIT in one write
     - Both act, each as if written alone.
   * - TABLE_COMMIT while a table commit is pending, or in the cycle of the
       copy
     - Completes without error and changes nothing. One copy is made.
   * - Write of CLASS[i] while a table commit is pending
     - ``pslverr``. The staged entry is unchanged.
   * - Staged table written while the classifier uses the active table
     - Allowed. The classifier only ever reads the active table.
   * - Read of GENERATION, STATUS or CLASS during a table copy
     - GENERATION and STATUS bit 1 are read either both before or both
       after the copy. CLASS reads the staged table, which the copy does not
       change.
   * - Read of a count, HISTORY or STATUS while it changes
     - The value from before or after the change, never a mix of the two. A
       count read can be ahead of the last end record, which took the
       counts when it was queued.
   * - Write of EXPONENT during a frame
     - The frame keeps the exponent taken at its bin 0. The new value
       applies from the next bin 0.
   * - TABLE_COMMIT during a dump
     - The classifier is idle, so the copy is made at once. The dump header
       keeps the generation it took when the end record was queued.
   * - DUMP while a dump is requested and not yet taken
     - One dump.
   * - DUMP while an ended integration drains, before its end record
     - Waits for the next integration's end. If a dump is armed for the
       draining integration, the new request is held until after that dump.
   * - DUMP while a dump is in progress
     - The request is held and taken at the end of the next integration
       after the dump.
   * - Bin stream during a dump
     - No integration runs during a dump. Every frame in sync whose bin 0
       arrives then is skipped and counted.
   * - Framing error while a dump is in progress
     - No integration runs, so none is abandoned. The error is counted and
       frame sync follows the rules above.
   * - Framing error in an integration that a dump was requested for
     - The abandoned integration takes the dump. Its record is marked
       abandoned and the dump follows it.
   * - Framing error in a skipped frame
     - Counted. Nothing else happens.
   * - End record while an earlier one waits in its register
     - The earlier one is replaced (see Record stream).
   * - Abandoned record held at the port by ``evt_tready``
     - No integration starts until it has been accepted. Frames that
       arrive meanwhile are skipped and counted.
   * - ``evt_tready`` low during a dump
     - The dump waits. Nothing overtakes it.
   * - ``rst_n`` during an APB access
     - The access ends with ``pslverr`` or completes normally, depending on
       whether the core's acknowledge crossed back before the reset. Either
       way the reset clears whatever the access changed.
   * - APB access that begins after ``rst_n`` falls
     - ``pslverr`` until the core takes accesses again after its clear (see
       Resets).
   * - ``rst_n`` during a dump
     - The dump stops. ``evt_tvalid`` is low within three cycles of
       ``rst_n`` falling and stays low until after the clear. The dump never
       gets its ``evt_tlast``.
   * - ``presetn`` during an APB access that the master abandons
     - The response is lost. The access is still performed if the slave
       was idle when its setup phase began, because the slave passes it to
       the core at the second ``pclk`` edge of the access, before the
       synchronized reset arrives. Otherwise it may or may not be
       performed. Read back any register it may have written. The next
       access after the reset is answered by its own result.
   * - ``presetn`` while the master holds the access
     - The slave answers the access after it has resynchronized and
       performs it then, a second time if it had already passed it to the
       core. A CONTROL write can therefore act twice.
   * - ``presetn`` during a dump or a table copy
     - No effect on the dump, on any integration or on the copy.
   * - Access begun while ``presetn`` is low, or in the first ``pclk``
       cycle after it rises
     - ``pready`` stays low until the interface has resynchronized with the
       core (at most six ``pclk`` cycles). The access is then performed once
       and completes normally.
   * - Bin beat in the first cycle after ``rst_n`` rises
     - Ignored, as are all beats until the clear has finished and a TLAST
       has been seen.

Resets
------

``rst_n`` resets the core domain: every setting, the active and staged
class tables, counters, the history ring, the integration number, a pending
dump request and any queued record. It is synchronized to ``clk`` by two
flip-flops and used synchronously, so ``clk`` must run while it is low. The
core enters reset within three ``clk`` cycles of ``rst_n`` falling and leaves
it within three cycles of ``rst_n`` rising. While the core is in reset
``evt_tvalid`` is low and no bin is taken. After reset the core writes every
SRAM word to zero (256 cycles), then waits for a TLAST. APB accesses end with
``pslverr`` from the core reset until the clear has finished. The core takes
accesses again at most 260 ``clk`` cycles after ``rst_n`` rises, and the
slave learns this through a two-flop synchronizer on ``pclk``. An access
whose setup phase begins after ``rst_n`` falls and before that point
therefore ends with ``pslverr``, one that begins two ``pclk`` cycles or more
after it is served, and one in between can end either way. The shortest
reset pulses are given in :doc:`integration`, Clocks and resets.

``presetn`` resets only the APB interface, in the same way with ``pclk``.
The core keeps running, and settings, tables and counters are unchanged.
While the interface is in reset ``pready`` is low. The core never holds an
acknowledge, so after ``presetn`` the interface only has to wait for the
core's acknowledge of an abandoned access to fall before it takes the next
one.

Test mode
---------

``scan_en`` is the shift enable of every scan flop and opens every clock
gate. It must stay low in functional operation. A cycle with ``scan_en``
high overwrites flops of both domains, so assert ``rst_n`` and ``presetn``
afterwards before you rely on any state.

With ``scan_mode`` high and ``scan_en`` low the block works as in
functional operation, except that each reset is taken straight from its pin
without the synchronizer. The core then enters reset at the first ``clk``
edge after ``rst_n`` falls, the interface at the first ``pclk`` edge after
``presetn`` falls, and each pin must meet setup and hold to its own clock.
Change ``scan_mode`` only while both resets are steady.
