Route-7: scan_clk padding and gated registers in the shift repair
=================================================================

Commit b1ceaf5 from the tree stage to GDS in a clean clone, 8 threads, on
route-6's synthesis, floorplan and placement databases, whose inputs are
unchanged. The tree stage is that of cts-6: three delay buffers ahead of the
cfg_clk mux's scan input and the shift repair with ``scan_en`` freed. The
ECO is that of eco-4 (setup target 3 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-6 (688fed3)
     - route-7 (b1ceaf5)
   * - clock tree, after the shift-mode hold repair
     - -7.5 ps / -0.09 ns, hold -3.2 ps
     - -7.5 ps / -0.09 ns, hold +4.1 ps
   * - global route, before its repair
     - -76.1 ps / -30.74 ns
     - -86.9 ps / -30.13 ns
   * - global route, after its repair
     - -8.8 ps / -0.50 ns, hold +5.0 ps
     - -6.8 ps / -0.07 ns, hold +4.5 ps
   * - cells, utilization at global route
     - 104,645, 52.7%
     - 104,711, 52.7%
   * - overflow, share of resources
     - 0, 23.4%
     - 0, 23.4%
   * - detailed route
     - 0 violations after 21 iterations, 1 h 42 min, peak 47.8 GB
     - 0 violations after 37 iterations, 1 h 30 min, peak 47.7 GB
   * - wire length
     - 750,740 um
     - 752,131 um
   * - after the ECO, setup / hold (ECO's view)
     - +0.2 ps / +0.5 ps
     - +2.6 ps / +1.2 ps

Detailed routing ran with the 24 GB swap file of route-6 on the machine.
The routed block came out of detailed routing with +3.3 ps of setup, so the
ECO made no setup swap, and three slower flavours took hold from -3.1 ps
to +1.2 ps::

    eco_before: setup WNS 3.3 ps TNS 0.0 ps (slow), hold WNS -3.1 ps (fast)
    eco_shift_before: setup WNS 798.5 ps TNS 0.0 ps (slow), hold WNS -1.0 ps (fast)
    ECO: 0 swaps to faster flavours for setup
    ECO: 3 swaps to slower flavours for hold
    eco_after: setup WNS 2.6 ps TNS 0.0 ps (slow), hold WNS 1.2 ps (fast)

Sign-off (signoff-4.rst) passed setup in both modes at every corner and
found the register bank's shift-mode hold misses gone. Seven port paths
missed shift-mode hold instead.

Shift-mode hold at the ports
----------------------------

At SS, five AXI4-Lite input registers missed by up to 4.9 ps. Their input
delays count from the mean scan_clk arrival, and the third delay buffer put
the cfg_clk tree 4 ps past the functional order at FF, and more at SS. The
tree stage's shift repair had left them above zero but under its margin at
SS (+0.1 ps on ``wdata_q[18]``), since it repairs at FF. With the third
buffer taken out of route-7's final database in a scratch session (scan_en
freed), shift hold at SS read +3.2 ps with no miss, and FF was unchanged,
with no path from cfg_clk into core_clk among its misses. The tree stage
now stops short of the functional order (0494579).

At FF, two scan inputs missed by up to 2.0 ps into the first flop of their
chains (``scan_in[9]`` into ``u_req_path.pin_beat[502]``). The tree stage
had these at +13.4 ps on the placement estimate, which put 46.2 ps on the
port's wire where extraction gives 33.5 ps. The ECO's shift view, with
``scan_en`` held at 1, read -1.0 ps at FF and nothing at SS. The ECO now
frees ``scan_en``, looks at both corners and aims at 3 ps (e8a32c1). Rerun
on route-7's routed database it made 30 slower swaps, and its shift view
went from -3.9 ps to -0.0 ps at FF, on ``scan_in[0]``, whose path is RVT
throughout. Functional setup stayed at +2.6 ps.
