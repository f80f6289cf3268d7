callanish-rv design review
==========================

The plan of callanish-rv was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it:
ordinary operation, limits and mode changes, and budgets. Its findings are
R1 to R10. The specification that came out of those fixes was reviewed a
second time, which gave S1 to S6. The registered table insert, which takes
``req_out_tready`` off the path into the valid flops, was reviewed from its
specification and table model before its RTL was written, which gave T1 to
T4. Each row below gives the
failing case, the fix now in the specification, and the run that covers
it. A bench run is named by its ``+test`` argument, and the bound
assertion on the verdict latency runs in every bench run. A row stays
planned until its run exists and passes; "passes" names runs that pass on the
current RTL (twelve bench runs at 8 lanes, the lane sweep at 6, 7 and 8, and
the two table models).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the bank taken from ``seq[1:0]``, streams whose counters run in
       step after a reset send a round robin of one-beat packets, and every
       lookup and the insert behind it land on one single-port bank. The
       write buffer fills and the request path falls to 288 Gb/s.
     - high
     - Bank ``(seq[1:0] + stream[1:0]) mod 4``, row ``{stream, seq[3:2]}``,
       so streams in step spread over the four banks.
     - ``+test=workload`` with aligned round-robin one-beat streams
     - passes (576 and 567.3 Gb/s)
   * - R2
     - A ready input registered at its pin cannot both hold a beat that
       was not taken and move on after one that was, so each stream
       moves a beat every other cycle (288 Gb/s).
     - high
     - Each ready input drives its output register enable and a two-entry
       skid buffer directly.
     - ``+test=backpressure``, ``+test=workload``
     - passes
   * - R3
     - Two ARX rounds a stage need 790 to 1,000 ps of logic at SS against
       about 750 ps, and the two spare cycles could not absorb one round
       each.
     - high
     - One round a stage over four lane stages, the seed round in the
       context read cycle, and the verdict at the pins in cycle 10 of 13.
     - placed timing at trial synthesis, bound assertion
     - bound passes (10 of 13 cycles); placed timing in the README
   * - R4
     - Commits used reads one or two cycles old. A duplicate one cycle
       behind its original saw the valid bit still set and passed too, a
       late response and its retire gave both a loss and a PASS, and an
       insert between a sweeper read and its retire was wiped.
     - high
     - Lookups, retires and inserts read and write the valid flops only in
       the commit stage, with a two-deep forwarding register of inserts. A
       retire needs the slot still valid with the sequence it judged.
     - ``make model``, ``+test=table_races``
     - passes
   * - R5
     - The unit estimates added up to 56,100 cells, not 52,000, so the
       sizing rule would have picked six lanes under a floorplan drawn
       for eight. With one seed for all lanes, six lanes ran short packets at
       288 to 384 Gb/s.
     - medium
     - Totals corrected to about 51,000 cells at eight lanes. Below eight
       lanes each lane keeps its own seed, a gearbox drives
       ``rsp_in_tready`` and the data buffer becomes a FIFO matched to the
       keystream. The compare is sliced by word position, so the floorplan
       does not depend on ``LANES``.
     - cell count at trial synthesis, ``make bench-lanes``
     - lane sweep passes; 95,006 cells at 8 lanes, fewer lanes gave more
   * - R6
     - Headers were inserted when stamped. A transport pause longer than a
       stream's timeout turned the waiting requests into losses, and
       shorter pauses were added to their latency.
     - medium
     - The insert enters the table at the ``req_out_`` handshake with that
       cycle's time.
     - ``+test=req_out_hold``
     - passes
   * - R7
     - The statistics SRAM takes one read-modify-write a cycle. CORRUPT
       one-beat responses on one stream beside an eviction storm on
       another overflow any small loss queue, and the loss counts come
       out wrong.
     - medium
     - A 4-bit pending-loss count a stream in flops, folded into every
       read-modify-write of its row. Inserts reserve room in it and the
       sweeper waits for room, so it never overflows.
     - ``+test=eviction_storm``, ``make model``
     - passes
   * - R8
     - With core and ts resets released together, requests were stamped
       with the reset value of the time and the first sweep retired them
       all. An eviction during the clearing walk went into a counter row
       that the walk then zeroed.
     - medium
     - A time-valid flag gates ``req_in_tready``, which rises only with
       valid time and the walk done.
     - ``+test=resets``
     - passes
   * - R9
     - At 280 ps mean insertion, a capture register 120 ps late arrives at
       about 420 ps with derate, over the 350 ps cap. An SRAM 120 ps early
       with its capture register 120 ps late also fails hold at FF by
       about 50 ps.
     - medium
     - The offset window is taken as early clock at the SRAM pins, late
       offsets stay within about 50 ps, and the mean insertion target is
       about 260 ps.
     - the skew schedule script at SS and FF
     - the planned tree clocks the table and context SRAMs 76 to 94 ps early
       at SS, with no late offsets and the latest sink at 344.5 ps; hold at
       FF repaired to +2.6 ps (clock-tree stage, estimated parasitics, not
       yet routed)
   * - R10
     - The locked limits let throughput fall to 400 Gb/s against one beat
       a cycle, and the size bar with its factor of 1.5 allowed 150,000
       cells.
     - medium
     - Goals of 432 Gb/s, 70 Gb/s a lane and 560 Gb/s on the request
       path. The size bar stays at twice the estimate, because synthesis
       settings alone move the count by half, and the planned size is met
       by setting ``LANES`` at trial synthesis.
     - ``+test=workload`` figures against the goals, cell count at trial
       synthesis
     - passes (567.3, 70.9 and 576 Gb/s; 95,006 cells)
   * - S1
     - A forced AXI4-Lite counter access or pending-loss flush took the
       counter port from a response already in the pipeline, and that
       response's update was lost.
     - high
     - A starved background user gets an empty issue slot, which reaches
       its port idle. No access of a response is displaced.
     - ``+test=axil``, ``+test=eviction_storm``, ``make model`` (table banks)
     - passes
   * - S2
     - Lowering ``req_in_tready`` came too late. Headers already past the
       stamp stage still inserted and overflowed the write buffer and the
       pending-loss count.
     - high
     - Before it enters the ``req_out_`` register, a stamped header
       reserves a write-buffer entry and room for one loss, counting the
       headers in flight and the sweeper's probe.
     - ``make model``, ``+test=one_bank``, ``+test=eviction_storm``
     - passes
   * - S3
     - When a buffered insert takes effect was left open, and both
       readings failed. Taking effect at the drain, a response to a
       buffered insert got UNKNOWN. Taking effect on entry with lookups
       reading only the SRAM, a lookup judged the slot's previous word.
     - high
     - An insert takes effect when it enters the buffer, a drain only
       writes the SRAM, and lookups and sweeper probes search the buffer.
     - ``make model``, ``+test=table_races``, ``+test=one_bank``
     - passes
   * - S4
     - A ts reset alone reset the Gray register while the core still took
       its value as time, so the sweeper retired live requests and
       latencies were wrong.
     - medium
     - Time-valid falls before the Gray register resets and ``now`` holds.
       The sweeper and both paths pause, and time-valid rises again 64
       core cycles after the synchronized reset is released.
     - ``+test=resets``
     - passes
   * - S5
     - After a core reset the sequence counters restart, and a late
       response to a request sent before the reset matched a new request
       with the same stream and sequence.
     - medium
     - Epoch guard. For 2^30 ticks after the request path opens, a
       response whose header time lies before the epoch start gets
       UNKNOWN.
     - ``+test=resets``
     - passes
   * - S6
     - A core reset in the middle of a packet made the next payload beat
       a header.
     - medium
     - The interface requires both stream sources to restart with a first
       beat after a core reset, and the ``req_out_`` sink to discard a
       packet that ended without ``tlast``.
     - ``+test=resets``
     - passes
   * - T1
     - The forwarding register loaded the insert register's fields in every
       cycle with no valid flop, and those fields also hold a header that
       waits at ``req_out_``. X = 0x000103 of stream 5 is valid in the SRAM,
       and X + 16 waits in the ``req_out_`` register from cycle 10 to its
       handshake in cycle 20. The response to X handshakes in cycle 12, its
       read stage in cycle 14 forwards sequence 0x113 for slot (5, 3), X
       gets UNKNOWN in cycle 15, and in cycle 21 the insert evicts X as a
       loss with the overrun flag set.
     - medium
     - The forwarding register has a valid flop, loaded in every cycle from
       the insert register's valid flop and cleared by core reset, and
       forwards only while it is set. X matches, with no loss and no
       overrun flag.
     - ``tb_otable`` (the case above and held-back headers in its random
       traffic), ``make model`` (the pipeline model keeps a held-back
       header's fields in the insert register), ``+test=table_races``
       (scenario 1, the seventeenth request held at ``req_out_`` while the
       response to the first arrives)
     - passes
   * - T2
     - The Pipelines table showed a stamped request header found by the
       write-buffer search only from the third cycle after its handshake,
       a cycle late.
     - low
     - A lookup or probe that issues in the second cycle after the
       handshake, or later, finds the insert in the write buffer.
     - ``tb_otable`` (lookup in I, insert in I-1, judged from the buffer)
     - passes
   * - T3
     - The pending-loss rule, 10 + 4 + 1 = 15, counts one probe, and the
       specification never said that the sweeper keeps only one probe in
       flight. The registered insert leaves the rule no slack.
     - low
     - The sweeper issues no probe while its busy flag is high, from the
       cycle after a probe issues through its commit cycle. The Sweeper
       section states the rule.
     - ``tb_sweeper`` (no probe offered while one is in flight), ``make
       model``
     - passes
   * - T4
     - The verdict bound disagreed with itself. The Pipelines section had
       the gearbox add up to two cycles with no cycle to spare, and the
       Sizes table gave 13 cycles at 6 and 7 lanes, which is three added
       cycles.
     - low
     - The Pipelines section counts two gearbox cycles between issue and
       the packet result and one in the issue registers, where the last
       beat waits for ``lane_ready`` or a forced gap. The gearbox registers
       its throttle decision both for a cycle that issues a beat and for one
       that does not, and ``iss_valid`` picks one. A forced gap is then
       followed by ``lane_ready`` high, so a last beat held by the gap
       issues in the next cycle and its packet finishes by 12 + N.
     - the bound assertion, ``make bench-lanes``, ``tb_issue_bound`` (a
       forced gap at every phase of the throttle, at 6, 7 and 8 lanes),
       ``tb_lane_array``, ``tb_response_chain``
     - passes

Power feed
----------

The static IR analysis needs a stated supply feed. It assumes flip-chip
bumps over the block on a 50 um pitch, VDD and VSS alternating, each
feeding the M9 straps under it. This is an assumption, and chip
integration must confirm it.

Table models
------------

Where lookups, retires and inserts meet on one slot, the table is checked
by two Murphi models at the smallest size at which they collide. ``make
model`` compiles each with rumur, builds the verifier with ``-O2 -mcx16``,
runs it on four threads with a limit of five minutes, and prints the states
explored. Both models keep a reference of the live insert of every slot,
apart from the design's own state, and compare every outcome with it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Size
     - Result
   * - table protocol, one atomic step a message (insert, lookup, probe,
       retire, eviction, key write)
     - one stream, two slots in one bank, sequences modulo 4, a one-entry
       write buffer, two headers in flight, a pending-loss count of 4
     - 1,955,352 states in 21 s, no error
   * - table pipeline, one step a cycle
     - one stream, one bank with two of its slots, sequences modulo 4, a
       two-entry write buffer drained in any order, two headers in flight
       and one in the insert register (for this bank or another), whose
       fields also hold a header that waits at ``req_out_``, a pending-loss
       count of 4, a starvation limit of 2 cycles instead of 16, sweeper
       probes of one slot
     - 6,001,044 states in 203 s, no error

Both check ownership (every insert ends exactly once, as a match, a retire
or an eviction, or is still live), data (every lookup, probe and retire
judges the newest word of its slot), that an insert never finds a full
write buffer, and that a loss never finds a full pending-loss count. For
order, the protocol model checks that inserts arrive in stamp order and the
pipeline model that a cycle's lookup, retire and insert take effect in
that order. The
protocol model also checks that a message never reaches a state that does
not expect it, that a key write is acknowledged only after its one SRAM
write, and, for deadlock, that the table can go idle from every state. The
pipeline model checks deadlock as bounded waiting: a drain is refused at
most the limit and a probe at most one cycle more.

What they leave out:

* Both: other streams and the other slots of the stream, resets, the epoch
  guard, time-valid, the timeout arithmetic (the sweeper judges an entry
  expired or not freely), the statistics port (a pending-loss flush may
  happen at any step) and the payload compare. A sequence is stamped again
  only when nothing of its last use is left, which stands in for the
  24-bit sequence space. A response comes once, twice or never, with at
  most two copies in flight.
* Protocol model: pipeline timing, and every beat of a packet, since a
  response is one lookup message. The send time is one bit that flips each
  time the sequence wraps. With a one-entry buffer only one header of the
  bank is in flight at a time, so loss room is left to the pipeline model.
* Pipeline model: the other three banks (a lookup there only takes the
  issue slot, an insert there may or may not evict) and the send time. A
  word is written whole, so the right sequence brings the right time.
  With two slots and two entries the buffer never needs a third entry, so
  buffer room is left to the protocol model. The empty issue slot comes in the cycle after the limit is reached, and a
  longer request path in the RTL only adds to the bound. With the send
  time and a liveness check the model ran past five minutes, so it was cut
  down to this size. With the insert register it ran to 294 s, so the
  sweeper probes only the first slot. The second still takes lookups and
  inserts, and its probes would meet the same rules.

The models fixed these points, which the specification left open:

* A drain whose entry an insert rewrites in the same cycle keeps the
  entry, because the SRAM only takes the older word. This case needs a
  drain order other than oldest first. With oldest-first draining the
  pipeline model shows that an insert never finds its own slot in the
  buffer, because between two uses of a slot the stream puts three other
  inserts into that bank, which fill the buffer together with the first.
* The sweeper's busy flag stays high from the cycle after the probe issues
  through its commit cycle, a header in the ``req_out_`` register counts
  as in flight during its handshake cycle, and a header in the insert
  register counts until its insert commits. The stamp stage's room for
  losses then holds with the sweeper's limit of 10, one below the limit of
  11 that served while the insert committed at the handshake.
* The forwarding register takes the insert register's valid flop along,
  because the insert register's fields also hold a header that waits at
  ``req_out_``. Without it a lookup judged the waiting header's sequence.
* On a table bank a drain goes before a probe. A starved user owns the
  empty issue slot it asked for, and when both are starved the drain wins.
* The model judges a probe in the read stage and checks at commit that
  the slot still holds the judged sequence. A retire may instead be judged
  at commit from the word that the probe read, and dropped when either
  forwarded insert hit the slot. We argue, without a model, that this
  gives the same outcome, because an insert in either forwarded cycle is
  younger than any nonzero timeout.

Rules of the table were also broken on purpose, one at a time, to see
that the models notice. Each counterexample is a directed scenario in the
document Table model counterexamples as bench scenarios.
