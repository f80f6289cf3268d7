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

The tree stage of this commit still held a trial block in its shift-mode
session, committed by mistake, which stopped at its first command
(``[ERROR STA-0100] unsupported object type Port``) and held nothing; the
session went on without it, and the block is gone since.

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

It ran through in 1 h 42 min with 0 violations after 21 iterations. The
seventh iteration peaked at 47.8 GB and put 11 GB in swap::

    [INFO DRT-0267] cpu time = 12:30:02, elapsed time = 01:41:44, memory = 44456.56 (MB), peak = 47798.34 (MB)

ECO and final database
----------------------

The ECO stage (eco-3.rst) took setup from -16.1 ps to +0.2 ps with 25
faster flavours and hold from -5.0 ps to +0.5 ps with three slower ones.
Shift-mode hold needed no swap at +1.9 ps. The worst path before it came
from ``req_out_tready`` into the table's valid bits::

    eco_before: setup WNS -16.1 ps TNS -1310.2 ps (slow), hold WNS -5.0 ps (fast)
    eco_shift_before: setup WNS 797.8 ps TNS 0.0 ps (slow), hold WNS 1.9 ps (fast)
    ECO: 25 swaps to faster flavours for setup
    ECO: 3 swaps to slower flavours for hold
    ECO: 0 swaps to slower flavours for shift-mode hold
    ECO: 28 cells changed master, no wire changed
    eco_after: setup WNS 0.2 ps TNS 0.0 ps (slow), hold WNS 0.5 ps (fast)
    final: setup WNS 0.2 ps TNS 0.0 ps (slow), hold WNS 0.5 ps (fast)

The whole run from the global-route database to the GDS took 1 h 53 min.

Clock report on the final database (extracted)
----------------------------------------------

All 52 lines pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-6
   * - insertion core_clk, SS / FF
     - 303.7 / 220.4 ps
     - 298.2 / 218.2 ps
   * - insertion cfg_clk, SS / FF
     - 290.4 / 171.3 ps
     - 310.1 / 182.6 ps
   * - skew core_clk, SS / FF
     - 63.8 / 44.3 ps
     - 51.7 / 36.1 ps
   * - skew core_clk with cfg_clk, SS / FF
     - 63.8 / 87.3 ps (FAIL)
     - 54.4 / 65.1 ps
   * - latest sink, SS
     - 346.0 ps
     - 329.2 ps (a cfg_clk register)
   * - table and context SRAMs, SS (intended -80 ps)
     - -84.8 to -72.3 ps
     - -89.1 to -67.6 ps
   * - hold-buffer area, SLVT cells
     - 4.26%, 5.54%
     - 3.90%, 5.63%

.. image:: route-6.png
   :width: 320

Sign-off
--------

The full sign-off run on this layout is signoff-3.rst: 24 checks pass, and
slack (setup -1.2 ps at SS on 12 endpoints, shift-mode hold -11.7 ps at FF
on 195) and IR drop stay open. The shift-mode misses sit on registers
behind clock gates, which the flow's shift sessions did not time. The
floorplan check passed 20 of 20 at 52.7%.
