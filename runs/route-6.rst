Route-6: feed register, padded cfg_clk and ts_clk trees, flavour ECO
====================================================================

Commit 688fed3 from synthesis to GDS in a clean clone, 8 threads: the
request path's registered feed stream (150006f), scan_en repaired at global
route (6ed256c), cfg_clk padded one delay step past the core_clk target
(59b1bbf), ts_clk padded to it (cts-4.rst), and the ECO's setup and
shift-mode passes (eco-3.rst). The synthesis, floorplan and placement
databases are those of the first clone of 6ed256c, whose inputs to those
stages are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5 (90a0bb7)
     - route-6 (688fed3)
   * - placement, setup WNS / TNS (ideal clocks)
     - -15.3 ps / -0.23 ns
     - -15.0 ps / -0.22 ns
   * - clock tree, after the shift-mode hold repair
     - -28.6 ps / -6.42 ns, hold +3.5 ps
     - -7.5 ps / -0.09 ns, hold -3.2 ps
   * - global route, before its repair
     - -76.2 ps / -27.40 ns
     - -76.1 ps / -30.74 ns
   * - global route, after its repair
     - -28.8 ps / -0.24 ns, hold +4.9 ps
     - -8.8 ps / -0.50 ns, hold +5.0 ps
   * - cells, utilization at global route
     - 105,968, 53.1%
     - 104,645, 52.7%
   * - overflow, share of resources
     - 0, 23.4%
     - 0, 23.4%

The worst path at global route no longer runs into the sequence lookup; it
starts at the output register (``u_req_path.out_beat[3]``) and ends at the
statistics store's pending-loss counts (``u_stats_store.pend[126]``).

Detailed route
--------------

The first detailed route was killed by the kernel's out-of-memory handler
in its seventh iteration, the first on stubborn tiles, with 27 violations
left. That iteration's memory rose from 36 GB to 47 GB between 50% and 60%
of its tiles, where route-4's peaked at 38.9 GB::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
        Completing 50% with 27 violations.
        elapsed time = 00:06:58, memory = 38861.39 (MB).
        Completing 60% with 27 violations.
        elapsed time = 00:08:07, memory = 47170.00 (MB).

The machine has 47 GB and no swap. Since the router repeats exactly at a
fixed thread count, a 24 GB swap file was added to the machine and the
stage was run again unchanged, 8 threads.
