Route-9: a hold buffer on the last short scan input, routed by ECO
===================================================================

Route-8's detailed-route database (commit 0494579 up to detailed routing)
with the ECO of 6bc8326, then the final database and GDS, 8 threads, in a
clean clone. The ECO script that ran differs from 6bc8326's only in its
first comment lines, which were rewritten before the commit, so the clone's
ECO stamp was written again by hand for the committed file rather than
running the 47-minute stage a second time. Everything up to detailed routing is route-8's, so the swaps
came out as on route-8 (24 for setup, 1 for hold, 10 for shift-mode hold)
and left one miss, ``scan_in[0]`` into
``u_lane_array.full.lane[6].u_lane.round[2].stage.a_out[61]_reg/SI``, at
-1.0 ps of shift-mode hold at FF in the ECO's view.

That path has nothing left to swap. The capture flop sits behind a lane
stage's clock gate, so its scan_clk arrives 47 ps after the reference flop of
the port delay, and the port buffer and the tree stage's hold buffer ahead
of it are RVT already. The capture flop's own flavour and size were tried by
hand on route-8's final database: SLVT, RVT, x2 and x3 read -2.1, -3.2, -1.5
and -2.9 ps, and only the x4, a wider cell, passed (+0.7 ps).

The stage now adds a hold buffer (BUFx2, RVT) ahead of every flop scan
input (SI pin) that the swaps leave under the 3 ps target. The fillers are removed, every other
cell is locked while the buffer is legalised (it moved 0.3 um), only the two
split nets lose their wires, and the detailed router runs on the block with
the rest of its routing in place::

    ECO: 1 scan inputs short of shift-mode hold after the swaps
    [INFO DRT-0199]   Number of violations = 158.     (iteration 0, 17 min 34 s)
    [INFO DRT-0199]   Number of violations = 158.     (iteration 1, 15 min 28 s)
    [INFO DRT-0199]   Number of violations = 158.     (iteration 2, 1 min 30 s)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 3)
    ECO: 1 hold buffers on scan inputs, 214 other nets rerouted
    eco_route: setup WNS -2.1 ps TNS -2.1 ps (slow), hold WNS 3.3 ps (fast)
    eco_shift_route: setup WNS 796.8 ps TNS 0.0 ps (slow), hold WNS 3.2 ps (fast)

The router's first two passes visit the whole block, as in a full route, and
found 158 metal-spacing markers on M1 and M2 that route-8's own route had
not left (63 on M1, 95 on M2); where they came from was not traced. Clearing
them rerouted 214 other nets, and the wire length stayed at 750,782 um. The
stage's memory peaked at 39.2 GB.

.. list-table::
   :header-rows: 1

   * - ECO's view (extracted)
     - route-8
     - route-9
   * - functional setup at SS
     - -2.1 ps / -0.002 ns
     - -2.1 ps / -0.002 ns
   * - functional hold at FF
     - +2.8 ps
     - +3.3 ps
   * - shift-mode hold at FF
     - -1.0 ps (``scan_in[0]``)
     - +3.2 ps
   * - cells added, router markers
     - 0, 0
     - 1, 0
   * - stage time, extraction included
     - 6 min 30 s
     - 47 min 30 s

The final stage read -2.1 ps of setup and +3.3 ps of hold on its own
extraction. The stage's new checks (cell count, each old cell's nets, a
wire on every routed net, an empty marker report) passed here; none of them
was seen to fail on a bad input.
