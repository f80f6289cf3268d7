Function checks in CI
=====================

A dry run of ``.ci/run`` from a clean clone of 9529b8c with an empty HOME,
in the CI's way (``make test``), took 19 minutes 39 seconds, with the RTL
checks and the flow side by side; a second one at cc2d46a, with the model
scenarios in the bench, took 20 minutes 26 seconds and gave the same
figures. A third at 9cd09c9, after the new checks below, passed all ten steps
in 25 minutes 49 seconds, the mutant check taking most of it: coverage 99.4%
of lines and 98.0% of branches, mutants 29 of 30 and 18 of 20. All ten steps passed: the reference
model's tests, the unit benches, the four-state reset check, sign-off's
function checks, synthesis, floorplan, global placement, scan stitching,
``signoff run --early`` on the stitched database, and the floorplan and scan
target check (20 of 20).

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     lines 99.4% (996 of 1002), branches 98.2% (448 of 456)
    PASS  mutants      28 of 30 caught, 18 of 20 in control logic
    figures: bench_response_gbps=567.3 bench_request_gbps=576 bench_lanes=8

New checks in the axil, eviction_storm, resets and losses runs (counter
accesses 1 to 4 cycles apart on one histogram bank, losses across a core
reset, counters from power-on, sweep order) catch the histogram forwarding
mutant; the mutant check then read 29 of 30 and 18 of 20.

The uncovered lines are mostly counter saturation (``rtl/compare.sv``) and
two AXI4-Lite response branches.

Surviving mutants
-----------------

Three mutants survived that check. Two of them act on one stream each, and
no run checked that stream where the fault shows:

* ``rtl/otable.sv:409`` inverts the reset condition of stream 53's valid
  flops, so they keep their value through a core reset.
* ``rtl/stats_store.sv:109`` ties the reset synchronizer's output low in the
  eviction term of stream 49's pending-loss count, so an eviction on that
  stream never reaches the count.

The resets run now ends with a pass over all 64 streams, configured with no
timeout. Every slot is filled, one more insert a stream evicts, and every
loss counter and both overrun words are read. A second round of evictions
is then cut by a core reset. After the clearing walk every loss counter and
overrun flag must read 0, the first 16 inserts of each stream must find
their slots free, and a response to a request sent before the reset must be
UNKNOWN while the new entry of the same sequence still matches. With each
mutation applied by hand to a scratch copy of the RTL, the resets run
fails::

    stats_store.sv:109  loss counter of stream 49 reads 0, expected 1
    otable.sv:409       loss counter of stream 53 reads 10, expected 1
                        OVERRUN reads 0020000000000000, expected 0000000000000000
                        loss counter of stream 53 reads 16, expected 0

(The resets run starts from random flop values, so stream 53 already holds
stale entries from power-on.)

The third survivor, ``rtl/sweeper.sv:138``, changes nothing at the ports
that the specification fixes. Yosys merges the line's multiplexer with the
one for ``running``, and the inverted input is the value that ``armed``
holds while ``running`` is low. So the mutant sets ``armed`` when the
sweeper is in its slot walk with nothing armed while time is invalid. Once time is valid again, the sweeper
probes the slot that it had found when the pause began (slot 0 if none was
left) and then walks the stream's slots again from slot 1. Every such probe
carries the stream's own number and timeout, and the table still retires
only an entry that has expired and still holds the judged sequence. What
changes is when an expired entry is retired and where the sweeper's forced
gaps fall. The Callanish-rv interface leaves both open (sections Outcomes
that are not fixed and Where requests meet, the row on background users),
so no check that follows from it can catch this mutant. We leave it as a
survivor. Applied by hand, it passes all twelve runs.

Note that no bench run resets ts_clk while a stream with a timeout is being
walked (the ts_clk reset of the resets run has every timeout at 0), so the
twelve runs never reach the mutant's state. A scratch run that did, with
all 64 streams timed and repeated ts_clk resets (seeds 1 to 3), reached it
22 to 31 times and passed on the RTL and on the mutant alike. It was not
added to the bench.

Pending-loss room for a probe
-----------------------------

A stamp stage that leaves out the probe in flight when it reserves room in
the pending-loss count was caught only by the table models. Scenario 5 of
the eviction_storm run now gives stream 9 a timeout of 1 tick instead of 4.
Nearly every entry that the sweeper probes has then expired, so retires land
while the count and the headers in flight already hold 15 losses. With the
probe term removed from the stamp stage's room test by hand, the count
wrapped 10 to 14 times a run over eight seeds, and every run failed on
stream 9's loss counter, 16 losses short for each wrap::

    loss counter of stream 9 reads 9037, expected 9261

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
     - Run that fails
   * - ``rtl/otable.sv:409``
     - survived
     - caught
     - resets
   * - ``rtl/stats_store.sv:109``
     - survived
     - caught
     - resets
   * - ``rtl/sweeper.sv:138``
     - survived
     - survived, no effect at the ports
     -
   * - stamp stage without the probe term
     - passed every run
     - caught
     - eviction_storm

Sign-off's function checks with these runs (``--only mutants``, then
``--only bench,coverage``)::

    PASS  mutants      all: 29 of 30 caught; control: 20 of 20 caught (2 others proved equivalent)
    PASS  bench        18 of 18 items passed
    PASS  coverage     lines 99.4% (996 of 1002), branches 98.0% (447 of 456)

The twelve runs take 3.1 s of simulation together, against 2.8 s before,
and the survivor left is ``rtl/sweeper.sv:138``.

