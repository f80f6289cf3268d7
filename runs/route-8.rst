Route-8: scan_clk padding short of the functional order, ECO shift pass at both corners
=======================================================================================

Commit 0494579 from the tree stage to GDS in a clean clone, 8 threads, on
route-6's synthesis, floorplan and placement databases, with the ECO of
e8a32c1 (its shift session frees scan_en, reads SS and FF and aims at 3 ps).
The tree stage kept two delay buffers on the cfg_clk mux's scan input::

    scan_clk: cfg_clk root behind core_clk by 14.2 ps at FF with 2 delay buffers, functional 20.4 ps
    scan_clk: a delay buffer more would put it 24.5 ps behind
    [INFO RSZ-0046] Found 260 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 620 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7 (b1ceaf5)
     - route-8 (0494579, ECO of e8a32c1)
   * - clock tree, after the shift-mode hold repair
     - -7.5 ps / -0.09 ns, hold +4.1 ps
     - -7.5 ps / -0.09 ns, hold +4.1 ps
   * - global route, before its repair
     - -86.9 ps / -30.13 ns
     - -79.6 ps / -28.01 ns
   * - global route, after its repair
     - -6.8 ps / -0.07 ns, hold +4.5 ps
     - -2.8 ps / -0.01 ns, hold +3.8 ps
   * - overflow, share of resources
     - 0, 23.4%
     - 0, 23.4%
   * - detailed route
     - 0 violations after 37 iterations, 1 h 30 min, peak 47.7 GB
     - 0 violations after 21 iterations, 1 h 31 min, peak 36.8 GB
   * - wire length
     - 752,131 um
     - 750,781 um
   * - before the ECO, setup / hold / shift hold (ECO's view)
     - +3.3 ps / -3.1 ps / -1.0 ps (scan_en held)
     - -8.2 ps / -1.0 ps / -4.8 ps (scan_en freed)
   * - ECO swaps: setup, hold, shift hold
     - 0, 3, 0
     - 24, 1, 10
   * - after the ECO, setup / hold / shift hold (ECO's view)
     - +2.6 ps / +1.2 ps / +1.4 ps
     - -2.1 ps / +2.8 ps / -1.0 ps

Detailed routing left this block 8.2 ps short of setup where route-7 came
out 3.3 ps over, on the same path family as route-6's: ``req_out_tready``
into the table's valid bits, through a 38-load buffer and a 107 ps AND2.
The ECO's faster flavours brought it to -2.1 ps on one endpoint. Its shift
pass left one miss at FF in its view, ``scan_in[0]`` into the first flop of
its chain (-1.0 ps), whose port buffer and hold buffer are RVT already. The
tree stage had that path well over its margin on the placement estimate,
which puts 13 ps more on the port's wire than extraction does, so a shift
repair on the placement estimate cannot see it.
