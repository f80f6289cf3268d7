callanish-rv specification
==========================

callanish-rv is the response validator of one 400GbE port of a storage and
application traffic test appliance. Requests from the load generator pass
through it on a 512-bit AXI4-Stream. On the way the block writes a stream
number, a 24-bit sequence and a 32-bit send time into each request header and
records them in an outstanding-request table. Responses come back on a second
512-bit AXI4-Stream. Each response header finds its table entry, the payload
is regenerated from the stream's key and compared beat by beat, the latency
goes into a per-stream histogram, and every response yields a 64-bit verdict
record. A sweeper retires entries that time out as losses. Software loads keys
and timeouts and reads the counters over AXI4-Lite.

The block is one flat level, ``callanish_rv``, in ASAP7, of about 95,000
cells and ten SRAM macros. It runs at 1.125 GHz
(888.9 ps) and accepts one beat per cycle on each stream, which is 576 Gb/s
against the port's 400 Gb/s. Ports, their timing and the register map are in
the interface document (Callanish-rv interface). This document gives the
function, the pipelines, the memories, the floorplan and the clocking.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 6 to 8 (8 planned)
     - payload generator lanes, 64 bits a cycle each
   * - streams
     - 64
     - ``req_in_tid`` and the header's stream field are 6 bits
   * - slots per stream
     - 16
     - requests in flight per stream, indexed by ``seq[3:0]``
   * - time tick
     - 6.4 ns
     - one ``ts_clk`` cycle, the unit of send time, latency and timeout

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Logic
   * - ``core_clk``
     - 1.125 GHz
     - main clock
     - request and response paths, table, lanes, counters, all ten SRAMs
   * - ``cfg_clk``
     - 562.5 MHz
     - same source, 2:1, rising edges aligned, timed with ``core_clk``
     - AXI4-Lite slave and register file
   * - ``ts_clk``
     - 156.25 MHz
     - asynchronous
     - time capture and Gray encoder
   * - ``scan_clk``
     - 100 MHz
     - shift mode only
     - every scan flop, through a test clock mux at each clock root

There are two modes. In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In
``shift`` mode both are 1 and ``scan_clk`` clocks every flop through the clock
mux at the root of each tree. Each functional clock domain has its own
active-low reset pin. Each pin is sampled by a two-flop synchronizer in its own
domain, and every other flop of the domain has a synchronous reset from that
synchronizer, because no ASAP7 scan flop has an asynchronous reset. The
synchronizers assert and release the internal reset two edges after the pin.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Survives
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - request and response pipelines, sequence counters, valid bits, write
       buffers, pending-loss counts, overrun flags, verdict FIFO, time-valid
       flag and ``now``; starts the clearing walk
     - keys, timeouts, configured bits (cfg domain), SRAM contents of the
       table and context
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - AXI4-Lite slave, configured bits, key and timeout staging registers
     - everything in the core and time domains
   * - ``ts_rst_n``
     - 4 ``ts_clk`` cycles
     - time capture and Gray registers; the core's time-valid flag
     - ``now`` holds its last good value

The minimum lengths cover the two synchronizer edges and one clearing edge of
the slowest clock that each reset must clear, with margin. A reset of one
domain alone has these effects on the others:

* ``core_rst_n`` alone. The AXI4-Lite port stays up. Any access that needs the
  core (counters, context write) gets SLVERR while the core is in reset or
  walking, and has no effect. After the walk, both stream sources must restart
  with the first beat of a packet, and the sink of ``req_out_`` discards a
  packet that it received without ``tlast``; the block takes the first beat
  that it accepts on ``req_in_`` and on ``rsp_in_`` after a core reset as a
  header. Responses to requests sent before the reset are given UNKNOWN (see
  Table, Epoch guard).
* ``cfg_rst_n`` alone. Every stream becomes unconfigured, so responses get
  UNCONFIGURED until software configures the streams again. A context write
  or counter access that had already reached the core completes there; its
  AXI4-Lite response is dropped.
* ``ts_rst_n`` alone. The core clears time-valid within three ``core_clk``
  cycles of the pin falling, before the Gray register resets, and ``now``
  holds its last good value. ``req_in_tready`` falls with time-valid, and the
  registered ``rsp_in_tready`` a cycle later, so both are low from within four
  cycles of the pin falling. A response beat taken in that cycle is looked up
  with the held ``now``. While time-valid is low the sweeper pauses, and an
  insert made at a ``req_out_`` handshake takes the held ``now``. Time-valid rises again once
  the synchronized ``ts_rst_n`` has been high for 64 ``core_clk`` cycles,
  which is over eight ``ts_clk`` cycles, so the Gray value seen in the core is
  settled and single-bit-changing again.

No port accepts a transfer while the logic behind it is in reset or still
initializing: ``req_in_tready`` is high only with the core out of reset, the
walk done and time valid; ``rsp_in_tready`` likewise; ``vrd_valid`` and
``req_out_tvalid`` are low in reset.

Time
----

``ts_time[47:0]`` is a count of ``ts_clk`` cycles from the timing unit, which
advances by at most one per ``ts_clk`` cycle. It is registered on ``ts_clk``,
Gray-encoded into a ``ts_clk`` register, synchronized into ``core_clk`` by two
flops a bit, decoded and registered as ``now``. Only ``now[31:0]`` is used;
all time arithmetic is modulo 2^32 ticks (27.5 s). The core sets time-valid
once the decoded value has been taken after the settling time above (after a
core reset too, which clears the synchronizer).

Request path
------------

The request path takes three cycles: the ``req_in_`` input register with its
skid buffer, the stamp stage, and the ``req_out_`` output register with its
skid buffer. Beats pass in order and unchanged but for the header word.
``req_out_tid``, ``tkeep`` and ``tlast`` are the input's.

The first beat of a packet (the first accepted after reset, and each beat
after one with ``tlast``) is its header. For a configured stream
``s = req_in_tid``, the stamp stage writes the header word::

    tdata[63:0] = {2'b00, s[5:0], seq[23:0], now[31:0]}

where ``seq`` is the stream's sequence counter, which then advances by one
(modulo 2^24). Sequence counters start at 0 after a core reset. Requests of an
unconfigured stream pass through unchanged, take no sequence and make no table
entry.

The insert of a stamped request is taken at its ``req_out_`` handshake, with
that cycle's ``now`` as the table's send time, so a request held back by the
transport is neither timed out inside the block nor charged for the wait. The
handshake loads the insert register, and the insert commits from that
register in the next cycle (Commit stage). ``req_out_tready`` arrives 360 ps
into the cycle, too late to set one of 1,024 valid flops and to feed the
commit stage's compares in the same cycle. It therefore drives only the output
register's enable, its skid buffer and the valid flop of the insert register.

.. list-table:: Insert register
   :header-rows: 1

   * - Register
     - Width
     - Loads
   * - valid
     - 1
     - in every cycle, high when the output register holds a stamped header
       and ``req_out_tready`` is high
   * - stream
     - 6
     - the output register's ``tid``, in every cycle in which it holds a
       stamped header
   * - sequence
     - 24
     - bits ``[55:32]`` of that header, likewise
   * - send time
     - 32
     - ``now``, likewise

The stream, sequence and send time load whether or not the header is taken,
so their enable does not depend on the ready. In the cycle after a handshake
they hold the header that was taken and ``now`` of the handshake cycle,
because a header stays in the output register until its handshake and is
loaded again in every cycle that it waits. In the cycle after a header was
held back the valid flop is low, and everything that reads the other three
is qualified by it, the forwarding register of the commit stage included.

Before a stamped header may leave the stamp stage, it reserves an entry in its
bank's write buffer and room for one loss in its stream's pending-loss count.
A header holds its reservation from the stamp stage until its insert commits,
in the two skid entries, the output register or the insert register, so at
most four are held. A header of stream ``s`` and bank ``b`` leaves the stamp
stage only while both of these hold, counting the held headers of that bank
or stream::

   write-buffer entries of bank b + held headers of bank b + 1       <= 4
   pending losses of stream s + held headers of stream s + probe + 1 <= 15

``probe`` is 1 from the cycle after a sweeper probe issues through its
commit cycle. A header that finds no room waits in the stamp stage, and the
skid buffers then lower ``req_in_tready``. The insert releases its
reservation as it commits, and from the next cycle the write buffer and the
pending-loss count hold its entry and any eviction instead, so an insert
never finds a full write buffer or count. The
sweeper issues a probe of stream ``s`` only while the stream has at most 10
pending losses, which leaves room for the probe's retire on top of four held
headers.

Table
-----

The table has 64 x 16 slots. Slot ``(s, q[3:0])`` holds the newest insert of
stream ``s`` whose sequence ends in ``q[3:0]``. Its valid bit is a flop, and
its data sits in one of four single-port 256x64 SRAM banks:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bank
     - ``(q[1:0] + s[1:0]) mod 4``
   * - row
     - ``{s[5:0], q[3:2]}``
   * - word
     - ``[63:56]`` zero, ``[55:32]`` sequence, ``[31:0]`` send time

The bank rotates with the stream, so a run of streams with aligned sequence
counters spreads over all four banks.

Commit stage
~~~~~~~~~~~~

The valid flops are the truth for a slot. Lookups (from response headers),
retires (from the sweeper) and inserts (from the insert register, in the cycle
after their ``req_out_`` handshake) read and write them only in the commit
stage, so they are ordered by the cycle in which they reach it. Within one
cycle the order is lookup, then retire, then insert.

A lookup or sweeper probe issues in cycle I, where it searches its bank's write
buffer and reads the SRAM, and commits in I+2. The inserts that commit in I and
I+1 reach neither the search nor the read, so the read stage (I+1) takes them
from two forwarding sources. The data that the operation judges is the newest
of, in order of priority:

1. the insert register, whose insert commits in I+1;
2. the forwarding register, which holds the insert committed in I;
3. the slot's entry in its bank's write buffer, searched in I;
4. the SRAM word read in I.

The forwarding register loads slot, sequence and send time from the insert
register in every cycle, and its own valid flop from the insert register's
valid flop. Core reset clears that flop, and a source hits only while its
valid flop is set. The valid flop is needed because the insert register's
fields also hold a header that the transport has not taken. Say X =
0x000103 of stream 5 is valid in the SRAM, and X + 16 = 0x000113 waits in the
``req_out_`` register from cycle 10 until its handshake in cycle 20. The response to X handshakes on ``rsp_in_`` in cycle 12, and its read
stage in cycle 14 finds slot (5, 3) with sequence 0x113 in both sources,
with both valid flops low. X matches in cycle 15, and the insert in cycle 21
finds the slot empty, so no loss is counted and no overrun flag is set. A
forwarding register without a valid flop would give X UNKNOWN and then
evict it as a loss.

The read stage also registers the slot's valid bit as the commit will find
it: set when the insert register hits the slot, and otherwise the flop with
this cycle's clear applied. An insert that commits in I+2 comes after the
lookup or retire of that cycle, so it needs no forwarding. The two sources
cover exactly the two cycles between issue and commit, and no third entry is
needed. They never hit one slot together, since two inserts into a slot are
16 stamped headers of the stream apart.

For example, take a response header whose handshake on ``rsp_in_`` is in
cycle 0, so that its lookup issues in cycle 1 and commits in cycle 3, and an
insert of the same slot whose ``req_out_`` handshake is in cycle ``d``:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Insert commits
     - The lookup judges the insert from
   * - -1 or earlier
     - 0 or earlier
     - the write buffer or the SRAM
   * - 0
     - 1
     - the forwarding register
   * - 1
     - 2
     - the insert register
   * - 2
     - 3
     - nothing, since the lookup goes first in cycle 3
   * - 3 or later
     - 4 or later
     - nothing, since the lookup has committed

At commit:

* A lookup of ``(s, q)`` matches when the slot is valid and holds sequence
  ``q`` (and the epoch guard passes). A match clears the valid bit and gives
  the latency ``now - send time``. Otherwise the response is UNKNOWN and the
  table is unchanged.
* A retire clears the valid bit only if the slot is still valid and still
  holds the sequence that the sweeper judged; it then counts one loss.
* An insert sets the valid bit and writes its slot's entry in the write
  buffer. If the slot was valid, the older entry is evicted: it counts as one
  loss on that stream and sets the stream's sticky overrun flag.

Write buffers
~~~~~~~~~~~~~

Each bank has a four-entry write buffer. An insert is committed when it enters
the buffer; draining only writes the SRAM word. A buffer holds at most one
entry a slot, so a second insert into a buffered slot replaces that entry. An
entry drains in a cycle when the bank's port is idle. An insert that rewrites
an entry in the cycle that entry drains keeps the new word in the buffer.
Lookups and sweeper probes search the buffer of their bank. On a bank's port a
drain goes before a probe; a starved user owns the gap it asked for, and a
drain wins when both are starved. The table models (run by ``make model``)
check these rules with the reservations of the request path.

Epoch guard
~~~~~~~~~~~

After a core reset, sequence counters restart, so a response to a request
sent before the reset could match a new request of the same stream and
sequence. When the request path opens after a core reset, the block saves
``now`` as the epoch start. For the next 2^30 ticks (6.9 s) a response whose
header send time lies before the epoch start (``hdr_time - epoch`` negative as
a 32-bit signed number) does not match and is UNKNOWN. A response to a request
of the current epoch always carries a send time at or after the epoch start,
because every request after the reset is stamped with a valid ``now``.

Sweeper
~~~~~~~

The sweeper walks the streams in order. For each configured stream it reads
the timeout from the context SRAM. A timeout of 0 means never, and the stream
is skipped. It then probes each slot of the stream whose valid bit is set: the
probe reads the slot like a lookup and judges it expired when
``(now - send time) mod 2^32 > timeout``. At commit, an expired probe becomes a
retire. The sweeper pauses while time is invalid and while the stream's
pending-loss count has no room (more than 10 losses, see Request path).

The sweeper keeps at most one probe in flight. Its busy flag, the ``probe``
term of the request path's loss rule, rises in the cycle after a probe
issues and falls after the probe's commit cycle, and no probe issues while
it is high. The next probe therefore issues in the cycle after the previous
commit at the earliest. The loss rule counts a single probe, so it relies on
this.

A pause holds the walk where it stands. While time is invalid the sweeper
starts no timeout read and picks no slot. A timeout read already under way
completes, and a slot picked before the pause is probed after it. Otherwise
the next slot is picked once time is valid again, from the valid bits of
that cycle, so an entry inserted during the pause is probed in the same pass
unless the walk has already passed its slot. For example, if the pause
begins during the timeout read of a stream whose only entry sits in slot 15
and an insert fills slot 0 meanwhile, slot 0 is probed first.

Background users and port priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response path has priority on every SRAM port it uses: the table banks and
the context SRAM for every header at issue (configured or not), a histogram
bank three cycles later, and the statistics SRAM at the verdict. Background
users (write buffer drains, sweeper reads, context writes from AXI4-Lite,
counter accesses from AXI4-Lite and pending-loss flushes) take a port cycle
that the response path leaves idle. A background user refused 16 cycles in a
row asks for a gap: the response path then issues nothing for one cycle at its
issue stage, and the user takes the port when that empty slot reaches it.
``rsp_in_tready`` may fall for a cycle as a result. No response's access is
ever displaced, so every update counts. The sweeper's work is not urgent, so
after a forced gap it asks for the next one no sooner than 64 cycles later;
under a full response load a sweep then takes about 70,000 cycles (62 us), and
the response path keeps over 98% of its beat rate.

Response path and payload
-------------------------

The first beat of each response packet is its header. Its word
``tdata[63:0]`` is::

    {2'b00, stream[5:0], seq[23:0], send_time[31:0]}

as stamped into the request. Word ``k`` of beat ``b`` is
``tdata[64k+63:64k]``, and its word index is ``w = (8b + k) mod 2^16``. Every
word but the header word is compared with its expected value, byte ``j`` of
the beat only where ``tkeep[j]`` is set.

Payload function
~~~~~~~~~~~~~~~~

The expected words come from the stream's 128-bit key ``{k1, k0}``
(``k0 = key[63:0]``), the stream, the sequence and ``w``. ``rotl`` is a 64-bit
left rotation and ``+`` is addition modulo 2^64.

Seed round, once a packet::

    m      = {34'b0, stream[5:0], seq[23:0]}
    t      = (k0 ^ m) + k1
    seed_a = t ^ 64'hA076_1D64_78BD_642F
    seed_b = rotl(k1, 23) ^ t

Lane rounds, for word ``w``::

    a0 = seed_a ^ {48'b0, w[15:0]}
    b0 = seed_b
    for i in 0..3:
        t      = a_i + b_i
        a_(i+1) = t ^ C_i
        b_(i+1) = rotl(b_i, R_i) ^ t
    expected = b4

.. list-table::
   :header-rows: 1

   * - Round i
     - C_i
     - R_i
   * - 0
     - ``64'h9E37_79B9_7F4A_7C15``
     - 13
   * - 1
     - ``64'hBF58_476D_1CE4_E5B9``
     - 29
   * - 2
     - ``64'h94D0_49BB_1331_11EB``
     - 41
   * - 3
     - ``64'hD6E8_FEB8_6659_FD93``
     - 53

Mismatched bits are counted over the whole packet:
``popcount((word ^ expected) & byte_mask(tkeep))``.

Verdict
~~~~~~~

Every response packet yields one 64-bit record on ``vrd_``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - status: 0 PASS, 1 CORRUPT, 2 UNKNOWN, 3 UNCONFIGURED
   * - ``[61:56]``
     - stream, from the header
   * - ``[55:32]``
     - sequence, from the header
   * - ``[31:16]``
     - mismatched bits of the packet, saturating at 65,535
   * - ``[15:0]``
     - latency in ticks, saturating at 65,535; 0 unless the lookup matched

A response whose stream is not configured (sampled in the cycle after its
header issues) is UNCONFIGURED: its beats are consumed, no counter or slot
changes and the mismatch field is 0. Its header still reads
the table and the context SRAM, which has no effect. Otherwise the payload is
compared, and the status is PASS for a match with no mismatched bit, CORRUPT
for a match with some, and UNKNOWN where the lookup did not match (no valid
entry with that sequence: after a loss, a duplicate, an eviction or a core
reset). An UNKNOWN record still carries its mismatch count.

Records leave in the order of the responses. ``vrd_valid`` rises for a
one-beat response within 13 cycles of its header's handshake on ``rsp_in_``,
and for an N-beat response within 13 + (N - 1) cycles, with ``vrd_ready`` held
high. The verdict FIFO holds 16 records, and with the ``vrd_`` output
register and its two-entry skid buffer the block holds 19. ``rsp_in_tready``
is registered, and it is low in any cycle in which a header taken could not
issue for want of a record slot, so a header never waits at the input for
``vrd_ready`` and its lookup takes ``now`` within a cycle or two of its
handshake.

Histogram
~~~~~~~~~

A matched response (PASS or CORRUPT) adds one to bin ``b`` of its stream,
where for a latency of ``L`` ticks::

    b = min(15, max(0, floor(log2 L) - 4)),   b = 0 for L = 0

so bin 0 is under 32 ticks (204.8 ns) and bin 15 is 2^19 ticks (3.36 ms) and
above. Counters are 32 bits and saturate. The 64 x 16 counters sit in four
128x64 1R1W banks: bank ``s[1:0]``, row ``{s[5:2], b[3:1]}``, half ``b[0]``
(half 0 in bits ``[31:0]``). Each bank takes one read and one write a cycle:
the read issues in the cycle after commit, and in the next cycle the word (or
a forwarded newer value) is selected into the write register and incremented
on its way to the write port, which writes it at the end of that cycle. The
last two writes are forwarded, so back-to-back updates of one counter both
count.

Statistics
~~~~~~~~~~

The 64x64 1R1W statistics SRAM holds, a row a stream, the mismatched bits of
matched responses in ``[31:0]`` and the losses in ``[63:32]``, both 32-bit and
saturating. A matched response adds its packet's mismatch count when its
verdict is assembled. Losses (retires and evictions) first go into a 4-bit
pending-loss count per stream, in flops. Every read-modify-write of a stream's
row folds that stream's pending count into the loss counter; losses that
arrive in the same cycle stay pending. A stream with a pending count and no
response gets a flush read-modify-write as a background user. The count never
overflows: inserts reserve room (Request path) and the sweeper waits for it.

Configuration and counters
--------------------------

Keys, timeouts and the per-stream configured bits belong to the cfg domain.
Key and timeout of a stream sit in row ``s`` of the 64x256 context SRAM,
``[127:0]`` key, ``[159:128]`` timeout in ticks (0 is never), the rest zero.
Software stages a key and a timeout in registers and writes them to a stream's
row with one register write, which becomes one SRAM write, so a response
never sees half a key. Every beat of a packet uses the context read for its
header. Counter reads and clears travel from the cfg domain to the core as
requests to the counter pipelines and are ordered there like updates: a read
returns every update committed before it, including pending losses (the read
folds them), and a clear sets the counter to zero after every earlier update.

Pipelines
---------

With ``LANES = 8``, a header beat moves as follows (cycle 0 is its handshake
at the ``rsp_in_`` pins). A beat that finds nothing waiting loads from the pins
straight into the issue registers; a beat that cannot issue waits there, and
``rsp_in_tready`` is high only while no beat waits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Header beat
   * - 0
     - at the pins
   * - 1
     - issue: context and table addresses, write buffer search
   * - 2
     - SRAMs read (218 ps). Insert register and forwarding register
       compared, and the slot's valid bit at commit registered. Configured
       bit looked up, and an unconfigured lookup dropped. Seed round.
       Sequence check and ``now - send time``
   * - 3
     - commit, before that cycle's insert. Seed broadcast and lane round 1.
       Latency bin
   * - 4
     - lane round 2. Histogram read
   * - 5
     - lane round 3. Histogram word incremented with forwarding and written
   * - 6
     - lane round 4, XOR with the buffered data under the byte mask, first
       popcount level
   * - 7
     - per-word popcount
   * - 8
     - popcount sum, packet accumulation
   * - 9
     - packet result registered; verdict assembled into the FIFO
   * - 10
     - verdict register at the ``vrd_`` pins; statistics read-modify-write

Further beats follow one a cycle, and each waits five cycles in the data
buffer (5 x 578 bits) for its expected words, so a packet of N beats finishes
at 9 + N, three cycles inside the bound. The XOR shares the fourth round's
cycle because a separate XOR and popcount stage came to about 1,240 ps. A
last beat that arrives while a background user's gap is forced waits one
cycle in the issue registers, and its packet finishes at 10 + N.

Below 8 lanes a packet can take three cycles more. Between issue and the
packet result the gearbox adds up to two, because the lanes take their
operands from registers of their own and the eight words of a beat need two
cycles of ``LANES`` words. The third is a cycle in the issue registers, where
the last beat waits when it arrives with ``lane_ready`` low or while a gap is
forced. A packet then finishes at 12 + N, and the bound holds with no cycle to
spare. The throttle registers two decisions for the next cycle, one for a
beat issued in this cycle and one for none, and ``iss_valid`` picks between
them. A cycle in which ``lane_ready`` is high and no beat issues, such as a
forced gap, is therefore followed by ``lane_ready`` high, and a last beat held
by the gap issues in the next cycle. Counting every cycle with ``lane_ready``
high as an issue would be simpler, but that beat could then wait a second
cycle and finish at 13 + N.

With ``LANES`` below 8, each lane keeps its own seed register, so words of two
packets can share a cycle. A gearbox assembles expected beats from
``LANES`` words a cycle, ``rsp_in_tready`` follows the gearbox's state, and
the data buffer becomes a FIFO matched to the keystream. Six lanes give
6/8 of a beat a cycle, 432 Gb/s, still above the port's 400. The floorplan does
not change with ``LANES``.

A stamped request header meets the table as follows (cycle 0 is its handshake
at the ``req_out_`` pins). The insert register lies outside the response path,
so the verdict bound above holds as it stands.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stamped request header
   * - 0
     - handshake at the pins. The insert register loads, its valid flop from
       ``req_out_tready``
   * - 1
     - commit from the insert register, after the lookup or retire of the
       cycle: valid bit set, write-buffer entry written, an evicted entry
       counted as a loss with the stream's overrun flag set. A lookup or probe
       in its read stage takes the insert from the insert register
   * - 2
     - valid flop, write buffer and pending-loss count show the insert in
       place of its reservation. A lookup or probe in its read stage takes
       the insert from the forwarding register, and one that issues in this
       cycle or later finds it by its write-buffer search

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - beat rate
     - 512 bits x 1.125 GHz
     - 576 Gb/s
   * - lane rate
     - 64 bits x 1.125 GHz
     - 72 Gb/s
   * - table
     - 64 streams x 16 slots, 4 banks of 256 words
     - 1,024 slots
   * - histogram
     - 64 x 16 counters of 32 bits, 4 banks of 128 x 64
     - 1,024 counters
   * - SRAM read budget
     - 888.9 ps - 218 ps access - 25 ps uncertainty - 5% derate
     - about 600 ps of logic after a table or context read
   * - lane stage
     - one 64-bit add, rotate and two XORs, about 480 ps at SS in RVT
     - one round a stage
   * - verdict bound
     - header to ``vrd_valid`` of a one-beat packet: 10 cycles at 8 lanes
       (11 behind a forced gap) and at most 13 at 6 and 7
     - 13 allowed
   * - size
     - trial synthesis at ``LANES = 8`` (fewer lanes gave more cells)
     - 95,006 cells, 14,926 um2, 21,386 scan flops
   * - core outline
     - 16,515 um2 of cells and taps at global route and 5,723 um2 of
       macros, at 54% and 1:1.3, rounded up to the placement grid
     - 178.848 x 232.740 um (41,625 um2), die 183.168 x 237.060 um;
       fixed in the floorplan settings
   * - hold buffers
     - area of the cells whose instance name begins with ``hold``, which is
       how the hold repair (``holdN``) and the ECO (``hold_eco``) name the
       buffers they add, over the area of all standard cells without taps,
       fill and decap
     - under 8%

Floorplan
---------

The west and east edges are the long sides. ``req_in_`` pins take the upper
west edge and ``req_out_`` pins the upper east edge, so the 512-bit request
pass-through runs straight across under the macro row. ``rsp_in_`` pins fill
the lower east edge. The verdict, AXI4-Lite, time, clock, reset and scan pins
take the lower west edge. No pins are on north or south.

Nine macros stand in a row flush with the north edge: the statistics SRAM,
the four histogram banks and the four table banks, in R0 and MY pairs whose
pin edges face shared 7 um channels. Each channel holds that macro's address,
data and capture registers and its hold buffers. The context SRAM sits in the
south-west corner, mirrored so that its pins face east into the seed mix. The
lane strips fill the lower band, one a lane, with their rounds running west to
east; at the east edge the data buffer and compare are sliced by word
position, so word k's compare sits where the ``rsp_in_`` pins of bits
``[64k+63:64k]`` enter. Only popcounts and status travel west to the verdict.

Macros are placed on the placement grid with a 1 um halo, and the channels
between them carry soft blockages against stray logic.

Clock trees
-----------

The ``core_clk`` and ``cfg_clk`` pins sit together at the middle of the west
edge. Each passes its test clock mux and drives a trunk to the core's center,
from which a tree on M5 to M7 with double spacing feeds the leaf clusters.
Its wires keep the minimum width, because the kit's rules allow no even
multiple of the minimum width on those layers and want each via exactly as
wide as the wire it lands on. The target mean insertion is about 260 ps at SS with the 5% late
derate, against the 350 ps cap. The ``cfg_clk`` tree is padded to the
``core_clk`` insertion at the registers where the two domains meet, because
those paths are timed as synchronous. Its padding is small buffers, whose
delay falls further from SS to FF than that of the H-tree's wires and large
inverters, so we pad it one delay step (about 18 ps extracted) past the
``core_clk`` target at SS. The two trees then stay within the skew target at
both corners, where padding to the SS insertion alone left ``cfg_clk`` 49 ps
early at FF. The ``ts_clk`` tree is padded to the ``core_clk`` target too.
Its crossing is asynchronous, but in shift mode ``scan_clk`` drives all
three trees, and an early ``ts_clk`` tree would need hold buffers on every
Gray bit into the core synchronizers. Skew among ordinary sinks is held to
80 ps. The offset window is taken mostly as early clock at the table and
context SRAM pins, up to 120 ps before the mean, to give the read paths time;
late offsets at capture registers stay within about 50 ps. The histogram banks
and their increment registers stay together so that their one-cycle loop sees
no offset.

Each SRAM forms an offset group with its adjacent registers, which are those
that launch into its inputs or capture its outputs through logic alone. The
table banks and the context SRAM are intended 80 ps before the ``core_clk``
mean at SS. That gives their read paths 80 ps beyond the SRAM read budget
above and keeps 40 ps of the 120 ps window in hand, more than the tolerance
that follows. The histogram banks and the statistics SRAM are intended on the
mean, and so are the adjacent registers of every group, which stay on the
ordinary tree. Intended offsets are set at SS. At FF the whole tree is faster,
the SRAM feeds included, so the intended offset is scaled by the ratio of the
mean ``core_clk`` insertion at FF to that at SS. On route-11 after eco-6
(signoff-9) that ratio is 223.1 / 306.8 ps, which turns -80 ps at SS into
-58.2 ps at FF. A group is on
schedule when each of its SRAM clock pins, and the mean of each SRAM's
adjacent registers, lands within 25 ps of the intended offset at SS and at FF,
with every sink under the 350 ps cap. The clock report checks this on the
final database, and the hand-off carries the achieved arrivals as the skew
schedule table.

Clock gates (ICG cells with SE from ``scan_en``) gate the data buffer rows,
lane stages, the request pipeline, the sequence counters, the table's
write-buffer entries, the verdict FIFO rows and the AXI4-Lite registers.

Power grid and routing
----------------------

VDD and VSS run on M1 and M2 rails under the cells. Above them, M9 straps
2 um wide stand every 8 um for each net, and an M8 rail 0.2 um wide doubles
each M2 rail, so that M8 and M9 form the mesh that spreads current from the
bumps. Via stacks two cuts wide join the rails to the M9 straps, and the
macros' M4 supply pins reach M9 through stacks of their own. M3 to M7 carry
only the landings of those stacks, and signals use M2 to M7.

No rows run over the macro row, so its M8 is drawn apart from the rails. M8
lines of both nets, 0.3 um wide, follow the supply pin rows of the histogram
banks (0.768 um apart for each net) from the west edge of the core through
every macro and channel of the row, and end where the rows east of the
macros begin. Where a line crosses an M9 strap of its net, a V8 joins the two,
either one of its own or the one in a macro's via stack. A line is notched
around the other net's via stacks with 80 nm of clearance, because the stack
pads and the notches have edges of 80 to 120 nm, which the kit's rule M8.S.5
holds 80 nm apart. The channel rails carry no M8 of their own. The lines
let the straps under the top row of bumps feed the whole macro row. Without them, a macro whose straps lie under no
bump of its net draws its current down those straps from the rows below, 10
to 40 um away. The lines add nothing on M2 to M7.

The static drop analysis assumes flip-chip bumps over the block on a 50 um
pitch, VDD and VSS alternating, each feeding the M9 straps under a 16 um pad.
This bump map is an assumption that chip integration must confirm. The
macros draw 3 mW for each 256x64, 4 mW for the 64x256, 2 mW for each 128x64
and 1 mW for the 64x64. Each rail must stay within 3% of the supply.

Scan
----

Every flop becomes an SDFH scan flop after synthesis. Sixteen chains are
stitched by placement after global placement: 14 in ``core_clk``, one in
``cfg_clk`` and one in ``ts_clk``, so no chain crosses a domain and no lockup
latch is needed. No chain ends on a synchronizer's first stage.
