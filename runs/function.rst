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
mutant; the mutant check then read 29 of 30 and 18 of 20. Three survivors
remain, and the ports show no difference for them, cycle for cycle:

* ``rtl/sweeper.sv:138``: ``armed`` inverted where the sweeper looks for a
  valid slot of its stream.
* ``rtl/otable.sv:409``: the valid bits' reset value inverted; the clearing
  walk and the epoch guard hide stale entries from the ports.
* ``rtl/stats_store.sv:109``: the pending-loss counts held in reset.

The uncovered lines are mostly counter saturation (``rtl/compare.sv``) and
two AXI4-Lite response branches.
