Grid-4: the finer M9 grid into detailed routing, stopped by memory
==================================================================

The trial of grid-3.rst (1 um M9 straps every 4 um for each net, offset
1 um, in place of 2 um every 8 um) went on from its global route in the
scratch clone at 6bc8326 with only the grid settings changed, 8 threads,
and with the bump feed points written again for the new straps
(``make bump-sources`` on its floorplan: 320 points a net, at least 32 a
bump). Global route had left it at -3.3 ps / -0.009 ns with hold +4.9 ps,
no overflow, utilization 52.7%.

Detailed routing ran beside route-9's sign-off (8 jobs) and was killed by
the kernel's out-of-memory handler 1 h 46 min in, in its ninth iteration,
with 34.6 GB resident and the sign-off's gate-level compile beside it::

    Out of memory: Killed process 14262 (openroad.bin) total-vm:49268164kB, anon-rss:34891112kB

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
   * - 0
     - 28,630
     - 19 min 19 s
   * - 1
     - 7,104
     - 30 min 50 s
   * - 2
     - 6,861
     - 22 min 19 s
   * - 3
     - 371
     - 17 min 2 s
   * - 4
     - 77
     - 4 min 27 s
   * - 5 to 7
     - 34, 31, 31
     - 2 min 17 s together
   * - 8
     - killed at 40%
     -

The run was converging as route-8's did, so the grid itself did not stop
it. Route-6's and route-7's detailed routes peaked at 47.8 and 47.7 GB in
a late iteration, and a route of that size does not fit beside a sign-off
run on this machine even with the 24 GB swap file. No timing, DRC or drop figure came from this run,
and the grid stays out of the committed flow until a full route and
sign-off of it stand.
