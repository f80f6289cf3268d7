Callanish-rv interface
======================

callanish-rv sits in the path of one 400GbE port. Requests from the load
generator enter on ``req_in_``, get a stream number, sequence and send time in
their header, and leave unchanged otherwise on ``req_out_``. Responses enter on
``rsp_in_`` and are checked against the outstanding-request table and the
stream's payload, and each one yields a 64-bit verdict record on ``vrd_``.
Software configures streams and reads the counters over a 32-bit AXI4-Lite
slave. This note gives what is seen at the ports and the registers, so that
the block can be verified from it. The function itself is in the
callanish-rv specification.

Ports
-----

Every port but the clocks, resets and mode pins is registered inside the
block. A budget is the delay outside the block, counted from the mean clock
arrival at the port registers, and applies to inputs as input delay and to
outputs as output delay. Outside drivers are ``BUFx4_ASAP7_75t_R`` and every
output drives 5 fF. The west side has 850 pins and the east side 1,164.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Side
     - Budget
   * - ``core_clk``
     - 1
     - in
     - 1.125 GHz
     - west
     - clock
   * - ``cfg_clk``
     - 1
     - in
     - 562.5 MHz, 2:1 from ``core_clk``, rising edges aligned
     - west
     - clock
   * - ``ts_clk``
     - 1
     - in
     - 156.25 MHz, asynchronous
     - west
     - clock
   * - ``scan_clk``
     - 1
     - in
     - 100 MHz, shift mode only
     - west
     - clock
   * - ``core_rst_n``, ``cfg_rst_n``, ``ts_rst_n``
     - 1 each
     - in
     - asynchronous, synchronized in their own domain
     - west
     - none
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - static, 0 in ``func`` and 1 in ``shift``
     - west
     - none
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - west
     - 4.0 ns (40%)
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - west
     - 4.0 ns (40%)
   * - ``req_in_tdata``
     - 512
     - in
     - ``core_clk``
     - west
     - 360 ps
   * - ``req_in_tkeep``
     - 64
     - in
     - ``core_clk``
     - west
     - 360 ps
   * - ``req_in_tlast``, ``req_in_tvalid``
     - 1 each
     - in
     - ``core_clk``
     - west
     - 360 ps
   * - ``req_in_tid``
     - 6
     - in
     - ``core_clk``
     - west
     - 360 ps
   * - ``req_in_tready``
     - 1
     - out
     - ``core_clk``
     - west
     - 400 ps
   * - ``req_out_tdata``
     - 512
     - out
     - ``core_clk``
     - east
     - 400 ps
   * - ``req_out_tkeep``
     - 64
     - out
     - ``core_clk``
     - east
     - 400 ps
   * - ``req_out_tlast``, ``req_out_tvalid``
     - 1 each
     - out
     - ``core_clk``
     - east
     - 400 ps
   * - ``req_out_tid``
     - 6
     - out
     - ``core_clk``
     - east
     - 400 ps
   * - ``req_out_tready``
     - 1
     - in
     - ``core_clk``
     - east
     - 360 ps
   * - ``rsp_in_tdata``
     - 512
     - in
     - ``core_clk``
     - east
     - 400 ps
   * - ``rsp_in_tkeep``
     - 64
     - in
     - ``core_clk``
     - east
     - 400 ps
   * - ``rsp_in_tlast``, ``rsp_in_tvalid``
     - 1 each
     - in
     - ``core_clk``
     - east
     - 400 ps
   * - ``rsp_in_tready``
     - 1
     - out
     - ``core_clk``
     - east
     - 400 ps
   * - ``vrd_data``
     - 64
     - out
     - ``core_clk``
     - west
     - 450 ps
   * - ``vrd_valid``
     - 1
     - out
     - ``core_clk``
     - west
     - 450 ps
   * - ``vrd_ready``
     - 1
     - in
     - ``core_clk``
     - west
     - 450 ps
   * - ``axil_awaddr``, ``axil_araddr``
     - 14 each
     - in
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``axil_wdata``
     - 32
     - in
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``axil_wstrb``
     - 4
     - in
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``axil_awvalid``, ``axil_wvalid``, ``axil_bready``, ``axil_arvalid``, ``axil_rready``
     - 1 each
     - in
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``
     - 1 each
     - out
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``axil_bresp``, ``axil_rresp``
     - 2 each
     - out
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``axil_rdata``
     - 32
     - out
     - ``cfg_clk``
     - west
     - 710 ps
   * - ``ts_time``
     - 48
     - in
     - ``ts_clk``
     - west
     - 3.2 ns (half a period)

``ts_time`` must advance by at most one per ``ts_clk`` cycle, because it
crosses into the core in Gray code. While ``ts_rst_n`` is low, ``ts_time`` may
take any value. Only bits [31:0] are used, so every time below is a 32-bit
tick count that wraps after 2^32 ticks (27.5 s). The core's time ``now``
trails ``ts_time`` at the pins by the crossing (callanish-rv specification,
section Time). A testbench that compares a stamp with ``ts_time`` should
accept a value up to three ticks behind it and never one ahead. It should
allow one tick below and two above on a latency that it computes from
``ts_time`` at two handshakes, while ``ts_time`` advances every ``ts_clk``
cycle. The send time is the ``now`` of the ``req_out_`` handshake cycle, and
the lookup takes ``now`` three cycles after its header's handshake, later by
any cycle that the header waits at the input (at most two, see Where
requests meet). So the latency is ``D`` or ``D + 1``, where ``D`` is the
difference of ``ts_time`` at the two handshakes, and can be ``D + 2`` after a
wait.

Modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both
at 1). In ``shift`` every flop is clocked by ``scan_clk`` and the sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]``. Nothing else in this note
applies in ``shift``.

Request stream
--------------

``req_in_`` and ``req_out_`` are AXI4-Stream interfaces with the usual rules.
A source holds ``tvalid`` and its payload until the handshake, and the block
does the same on ``req_out_``. Packets are not interleaved. The first beat of
a packet is its header, and the beat after one with ``tlast`` starts the next
packet whatever its ``tid``.

Every beat leaves on ``req_out_`` in order, with ``tkeep``, ``tlast`` and
``tid`` as it came in. The header of a configured stream ``s = req_in_tid``
is stamped, which replaces ``tdata[63:0]`` whatever the header's ``tkeep``
with::

    {2'b00, s[5:0], seq[23:0], now[31:0]}

``seq`` is the stream's sequence counter, which starts at 0 after a core
reset and advances by one for each stamped header, modulo 2^24. A header of
an unconfigured stream passes unchanged, takes no sequence and makes no
table entry. Whether a stream is configured is sampled when its header is
stamped.

A stamped header enters the table at its handshake on ``req_out_``, with that
cycle's ``now`` as its send time. The latency in the record is measured from
that handshake, not from the time in the header, so a transport that holds
``req_out_tready`` low adds nothing to the latency and cannot time a request
out. For example, a header stamped at tick 100 that leaves at tick 300 and is
answered at tick 350 reports a latency of 50.

``req_in_tready`` is low in these cases:

* The core is in reset or its clearing walk is running (STATUS bit 0 low).
* Time is not valid (STATUS bit 1 low).
* The stamp stage holds a header until a write-buffer entry of its table
  bank and room in its stream's pending-loss count are free (see Where
  requests meet).
* ``req_out_`` is held back, and the request pipeline and its skid buffers
  are full. The path holds seven beats: the input register and its two skid
  entries, the stamp stage, and the output register and its two skid
  entries.

Response stream
---------------

``rsp_in_`` is an AXI4-Stream slave without ``tid``, under the same rules.
The first beat of each packet is its header, and its word ``tdata[63:0]``
must be the header as stamped into the request::

    {2'b00, stream[5:0], seq[23:0], send_time[31:0]}

The header word is read whatever its ``tkeep``. Bits [63:62] are not
checked. Word ``k`` of beat ``b`` is
``tdata[64k+63:64k]`` with word index ``w = (8b + k) mod 2^16``, so the index
wraps after 8,192 beats. Every word but the header word (beat 0, word 0) is
compared with the expected word for ``w``, and byte ``j`` of a beat only where
``tkeep[j]`` is set. A word at ``w = 0`` after the wrap is compared like any
other. The expected words follow from the stream's key, the stream, the
sequence and ``w`` (callanish-rv specification, section Payload function).
The payload test vectors (``tests/cases/arx_vectors.txt``) give expected
words for edge cases, including an all-ones key, sequence 0xFFFFFF and the
wrap of ``w``.

Every beat of a packet is compared with the key that was read for its
header, so a key update never splits a packet. A packet may have any number
of beats from one up.

``rsp_in_tready`` is low in these cases:

* The core is in reset or its clearing walk is running.
* Time is not valid.
* A header taken in the next cycle might find no record slot. The block
  holds 19 records (16 in the verdict FIFO, one in the ``vrd_`` output
  register and two in its skid buffer). The ready is decided a cycle ahead
  as if a header issued in every cycle, so while ``vrd_ready`` is low the
  block takes the headers of 19 packets when they come back to back and of
  18 or 19 otherwise, never more. The further beats of the last packet
  taken then wait until a record leaves on ``vrd_``.
* A background user has been refused a port 16 cycles in a row, and the
  response path leaves an empty issue slot for it (one cycle).
* ``LANES`` is below 8 and the gearbox has no room for another beat.

Verdict records
---------------

Each response packet yields exactly one record on ``vrd_``, a valid/ready
interface, and records leave in the order of the packets. With
``vrd_ready`` held high, ``vrd_valid`` rises within 13 cycles of the header's
handshake on ``rsp_in_`` for a one-beat packet, and within 13 + (N - 1)
cycles for a packet of N beats. The FIFO behind ``vrd_`` holds 16 records.

.. list-table:: Record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - status (below)
   * - [61:56]
     - stream, from the header
   * - [55:32]
     - sequence, from the header
   * - [31:16]
     - mismatched bits of the packet, saturating at 65,535
   * - [15:0]
     - latency in ticks, saturating at 65,535, and 0 unless the status is
       PASS or CORRUPT

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Status
     - Condition
     - Counted
   * - 0
     - PASS
     - the lookup matched and no compared bit differs
     - one in the latency bin of the stream
   * - 1
     - CORRUPT
     - the lookup matched and some compared bits differ
     - one in the latency bin, and the packet's mismatched bits in the
       stream's mismatch counter
   * - 2
     - UNKNOWN
     - no valid entry of that stream holds that sequence, or the epoch guard
       refuses the header. The table is unchanged
     - nothing, though the record carries the mismatch count
   * - 3
     - UNCONFIGURED
     - the stream was not configured in the cycle after the header issued
     - nothing, and the table is untouched. Mismatch and latency are 0

A lookup matches when slot ``(stream, seq[3:0])`` is valid, holds the whole
24-bit sequence and passes the epoch guard (see Where requests meet), and a
match clears the slot. The latency is ``now -
send time`` modulo 2^32, with ``now`` taken at the lookup. The latency bin
uses the whole 32-bit latency ``L``: bin 0 holds ``L`` below 32, bin ``b``
from 1 to 14 holds ``2^(b+4) <= L < 2^(b+5)``, and bin 15 holds ``L`` of 2^19
and above. The mismatch counter adds the packet's full count, not the
saturated record field.

Register map
------------

The AXI4-Lite slave runs on ``cfg_clk`` with 14-bit byte addresses and
32-bit data, without ``awprot`` and ``arprot``. It takes one transaction at a
time, and a new one only after the response of the last has been taken. A
write arrives when both ``awvalid`` and ``wvalid`` are high, and is accepted
with ``awready`` and ``wready`` in the same cycle. A read and a write that
arrive in the same cycle are done write first. A read whose ``arvalid`` is
high while only one of ``awvalid`` and ``wvalid`` is high arrives alone and
is done first. A transfer takes place only in a cycle with its valid and
ready both high, so a write or read whose valids fall while the readies are
high (a master in reset) has no effect. Responses are OKAY (0) or SLVERR (2).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - constant
     - ``{16'hCA11, 8'h01, 4'h0, LANES[3:0]}``, 0xCA110108 at ``LANES = 8``
   * - 0x0004
     - STATUS
     - RO
     - 0 in core reset
     - [0] core ready (out of reset and walk done), [1] time valid,
       [2] context write busy, the rest 0
   * - 0x0010
     - CONFIGURED_LO
     - RW
     - 0 on cfg reset
     - bit ``s`` set: stream ``s`` is configured, streams 0 to 31
   * - 0x0014
     - CONFIGURED_HI
     - RW
     - 0 on cfg reset
     - the same for streams 32 to 63 (bit ``s - 32``)
   * - 0x0018
     - OVERRUN_LO
     - RO, W1C
     - 0 on core reset
     - sticky overrun flag of streams 0 to 31, set by an eviction
   * - 0x001C
     - OVERRUN_HI
     - RO, W1C
     - 0 on core reset
     - the same for streams 32 to 63
   * - 0x0020 to 0x002C
     - KEY0 to KEY3
     - RW
     - 0 on cfg reset
     - key staging. KEY0 is ``key[31:0]`` and KEY3 is ``key[127:96]``, and
       ``k0`` of the payload function is ``key[63:0]``
   * - 0x0030
     - TIMEOUT
     - RW
     - 0 on cfg reset
     - timeout staging in ticks, 0 for never
   * - 0x0034
     - CTX_WRITE
     - WO
     -
     - ``wdata[5:0]`` is a stream. The staged key and timeout go into that
       stream's context row in one SRAM write, and the write response
       follows once it is done
   * - 0x1000 + 64 s + 4 b
     - HIST(s, b)
     - RO, write clears
     - 0 after core reset
     - histogram counter of stream ``s``, bin ``b``, 32-bit saturating
   * - 0x2000 + 8 s
     - MISMATCH(s)
     - RO, write clears
     - 0 after core reset
     - mismatched bits of matched responses of stream ``s``, 32-bit
       saturating
   * - 0x2004 + 8 s
     - LOSS(s)
     - RO, write clears
     - 0 after core reset
     - losses of stream ``s`` (retires and evictions), 32-bit saturating.
       A read includes losses still pending

RW registers honour ``wstrb``. A write that clears a counter clears it
whatever its data and strobes, a W1C write clears the flags whose
``wdata`` bits are 1 whatever the strobes, and CTX_WRITE takes
``wdata[5:0]`` whatever the strobes. Keys, timeouts and configured bits
survive a core reset, and the counters and overrun flags survive a cfg
reset. After power-up the context SRAM holds no defined key or timeout, so
software must write a stream's context before it sets the stream's
configured bit.

Software configures a stream by writing KEY0 to KEY3 and TIMEOUT, then
CTX_WRITE with the stream number, then its bit in CONFIGURED. A CTX_WRITE
always writes both key and timeout from the staging registers, so changing
only the timeout writes the staged key again.

An access gets SLVERR, has no effect and, for a read, returns 0 in these
cases:

* An address that the map does not list, including one with bits [1:0] not
  zero.
* A write to ID or STATUS, or a read of CTX_WRITE.
* An access to OVERRUN, CTX_WRITE, HIST, MISMATCH or LOSS while the core is
  in reset or walking (STATUS bit 0 low).

ID, STATUS, CONFIGURED, KEY and TIMEOUT answer OKAY in every core state.

Resets and restart
------------------

Each reset pin is synchronized in its own domain. The minimum low times and
what each reset clears are in the callanish-rv specification, section Clocks
and resets. No port takes a transfer while the logic behind it is in reset
or still initializing.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Streams and verdicts
     - AXI4-Lite
   * - ``core_rst_n``
     - ``req_in_tready``, ``rsp_in_tready``, ``req_out_tvalid`` and
       ``vrd_valid`` are low in reset. Beats and records inside are lost.
       The two treadies rise once the walk is done and time is valid
     - stays up. Core accesses get SLVERR until STATUS bit 0 is set
   * - ``cfg_rst_n``
     - every stream becomes unconfigured, so requests pass unstamped and
       responses get UNCONFIGURED until software configures the streams
       again
     - accepts nothing and drives ``bvalid`` and ``rvalid`` low in reset. An
       access that had already reached the core completes there, and its
       response is dropped
   * - ``ts_rst_n``
     - time is invalid from within three ``core_clk`` cycles of the pin
       falling until the synchronized reset has been high for 64
       ``core_clk`` cycles, and both treadies are low from within four
       cycles of the pin falling until then. ``req_out_``
       and ``vrd_`` keep draining. ``now`` holds its last value
     - STATUS bit 1 is low while time is invalid

After a core reset both stream sources must restart with the first beat of a
packet. The block takes the first beat that it accepts on ``req_in_`` and on
``rsp_in_`` after the reset as a header. A packet that was cut by the reset
leaves ``req_out_`` without its ``tlast``, and the sink of ``req_out_`` must
discard it. Sequence counters restart at 0, every table slot is empty, and the
histogram, mismatch and loss counters and the overrun flags read 0.

Where requests meet
-------------------

Requests from the two streams, the sweeper and software meet on table slots,
counters and the context. This section gives the outcome of each meeting, or
says that the order is free. Where the order is free, exactly one of the
outcomes given must be seen, and the counters must agree with it.

Lookups (from response headers), retires (from the sweeper) and inserts (at
``req_out_`` handshakes) take effect in the commit stage, in the order of the
cycles in which they reach it, and within one cycle as lookup, then retire,
then insert. Each one judges the newest data of its slot (callanish-rv
specification, section Commit stage). An insert commits in the cycle of its
``req_out_`` handshake or the next one, and a lookup at least three cycles
after its header's handshake on ``rsp_in_``. So an insert whose handshake
comes before a response header's handshake is ordered before that lookup,
and a lookup whose record has left on ``vrd_`` is ordered before any later
insert. Between these the order is free.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A response to sequence X and the insert of X + 16 on the same slot,
       in one cycle
     - The lookup goes first. The response matches (PASS or CORRUPT), no
       loss is counted, no overrun flag is set, and X + 16 is valid.
   * - The same two, the insert first
     - X is evicted: one loss on the stream and its overrun flag set. The
       response gets UNKNOWN. Which of these two rows applies follows the
       commit order above.
   * - A duplicate response, directly behind the first or later
     - The first matches and the duplicate gets UNKNOWN with its own
       mismatch count. Only the first counts in the histogram and the
       mismatch counter.
   * - An insert into a slot that is still valid
     - The older entry is evicted. It counts one loss on that stream and
       sets the stream's overrun flag, and a later response to it gets
       UNKNOWN.
   * - A response whose header has the right slot but another sequence
     - UNKNOWN. The entry in the slot stays valid.
   * - A response and the retire of its entry, in one cycle
     - The lookup goes first. The response matches, with a latency that may
       exceed the timeout, and the retire is dropped, so no loss is counted.
   * - A response racing the retire of its entry in other cycles
     - The order is free. Either the response matches and no loss is
       counted, or one loss is counted and the response gets UNKNOWN.
   * - A retire and the insert of X + 16 on the retired slot, in one cycle
     - The retire goes first and counts one loss. The insert finds the slot
       empty, so no overrun flag is set, and X + 16 is valid.
   * - The same two, the insert first
     - The insert evicts X (one loss, overrun flag set), and the sweeper
       judges X + 16, which has not expired. In both rows exactly one loss is
       counted and X + 16 stays valid.
   * - A retire whose slot has changed since the sweeper judged it (a
       response matched it, or a newer insert took it)
     - The retire is dropped and no loss is counted.
   * - A response or a sweeper probe of an insert that is still in its
       bank's write buffer
     - The buffer is searched, so the buffered entry is judged. A response
       that matches a buffered insert passes and clears it, and the sweeper
       never retires a newer buffered insert because of an older word in the
       SRAM. Draining is not seen at the ports.
   * - Two inserts into one slot while the first is still buffered
     - The second replaces the buffered entry, and the first counts as an
       eviction if it is still valid.
   * - A stamped header and a full write buffer or a nearly full
       pending-loss count
     - The header waits in the stamp stage, having reserved nothing, and
       ``req_in_tready`` falls. It leaves only with a write-buffer entry of
       its bank and room for one loss in its stream's 4-bit pending count
       reserved, so an insert never finds a full buffer and the count never
       wraps. The sweeper likewise waits for room. Every loss is counted.
   * - Histogram or statistics updates of one counter in consecutive cycles
     - All count, including back-to-back increments of one bin and losses
       that arrive in the same cycle as a read-modify-write of their row,
       which stay pending and count later.
   * - A background user (write-buffer drain, sweeper read, context write,
       counter access, pending-loss flush) and a response on one port
     - The response keeps the port. A background user takes an idle port
       cycle, and after 16 refusals in a row the response path leaves one
       empty issue slot that reaches the user's port idle. No update of a
       response already in the pipeline is displaced, and every update
       counts. ``rsp_in_tready`` may fall for that cycle.
   * - A counter read and updates of that counter
     - The read returns every update committed before it, with pending
       losses folded in. It includes every response whose record was taken
       on ``vrd_`` and every eviction whose ``req_out_`` handshake happened
       before the read's AR handshake, and no response whose header
       handshake follows the read's R handshake. Between these the order is
       free for each update.
   * - A counter clear and updates of that counter
     - The clear sets the counter to zero after every update committed
       before it, pending losses included, and later updates count from
       zero. The bounds are those of a read, with the AW and B handshakes in
       place of AR and R.
   * - An OVERRUN write-one-to-clear and an eviction on that stream
     - An eviction committed before the clear is cleared, and one after it
       sets the flag again. The bounds are those of a counter clear.
   * - A CTX_WRITE and the packets of that stream
     - The context row is written whole in one SRAM write, and every packet
       uses the key read for its header for all its beats. A packet whose
       header handshake follows the write's B handshake uses the new key,
       and one whose header handshake comes before the AW handshake uses the
       old one. Between these it is free, but never a mix. The sweeper uses
       the new timeout from its next read of the stream's row, which is not
       fixed.
   * - A CONFIGURED write and headers of that stream
     - A request header sees the bit as it stands when it is stamped, which
       can be as late as its ``req_out_`` handshake. A response header's bit
       is sampled in the cycle after it issues, and it issues at most two
       cycles after its handshake. A response header whose handshake follows
       the write's B handshake sees the new bit, and one whose handshake
       comes before the AW handshake sees the old one. Between these it is
       free.
   * - A response of an unconfigured stream and the table
     - UNCONFIGURED. No slot or counter is touched, and the stream's entries
       stay valid. The sweeper skips the stream while it is unconfigured.
   * - An AXI4-Lite read and write that arrive together
     - The write is done first. A read of a counter that arrives with its
       clear therefore returns only updates after the clear.
   * - A CTX_WRITE or counter access while the core is in reset or walking
     - SLVERR and no effect.
   * - A cfg reset while a context write or counter access is in the core
     - The access completes in the core. Its response is dropped.
   * - A ts reset alone and traffic
     - Time-valid falls before the Gray register resets, and ``now`` holds.
       Stamping, lookups and the sweeper pause (both treadies low). An insert
       at a ``req_out_`` handshake meanwhile takes the held ``now``. Time is
       valid again after the synchronized ``ts_rst_n`` has been high for 64
       ``core_clk`` cycles. The epoch start does not move.
   * - A response to a request sent before a core reset
     - The path saves ``now`` as the epoch start E when it first opens after
       the reset. While ``(now - E) mod 2^32 < 2^30`` at the lookup, a header
       whose send time lies before E (``hdr_time - E`` negative as a 32-bit
       signed number) is UNKNOWN, even if its stream and sequence match a new
       entry, and that entry stays valid. After 2^30 ticks the guard stays
       off until the next core reset.
   * - A packet cut by a core reset
     - The sources restart with a first beat, the block takes the first beat
       that it accepts on each input as a header, and the sink of
       ``req_out_`` discards the packet received without ``tlast``. A
       response packet whose header was accepted before the reset gets no
       record.

Outcomes that are not fixed
---------------------------

A few outcomes are left open by the specification, and a testbench must not
check them:

* How long after its timeout an entry is retired. An entry is expired when
  ``(now - send time) mod 2^32`` exceeds its timeout, and the sweeper
  retires it on some later visit. A response that arrives in between still
  matches.
* STATUS bit 2 just after the response of a CTX_WRITE, while the request and
  acknowledge between the two clock domains return to idle.
* The response and effect of a CTX_WRITE or counter access that is already
  in the core when a core reset begins.
