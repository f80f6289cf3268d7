Input skid gates from flops and split taps, through global route
================================================================

Commit 90a0bb7 (the input skid buffer's gates enabled from flops, 8dc7782,
and at most eight branches on an H-tree tap, cts-3.rst) from synthesis
through global route in a clean clone, beside route-4's detailed route, to
judge both changes before the next route.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-4 (87e7ae8)
     - route-5 (90a0bb7)
   * - placement, setup WNS / TNS (ideal clocks)
     - -12.1 ps / -0.22 ns
     - -15.3 ps / -0.23 ns
   * - clock tree, functional repair
     - -40.5 ps / -2.25 ns
     - +0.1 ps / 0
   * - clock tree, after the shift-mode hold repair
     - -40.7 ps / -2.44 ns, hold -4.0 ps
     - -28.6 ps / -6.42 ns, hold +3.5 ps
   * - global route, before its repair
     - -68.4 ps / -18.25 ns
     - -76.2 ps / -27.40 ns
   * - global route, after its repair
     - -44.7 ps / -3.35 ns, hold +0.6 ps
     - -28.8 ps / -0.24 ns, hold +4.9 ps
   * - cells, utilization at global route
     - 105,788, 53.0%
     - 105,968, 53.1%
   * - overflow, share of resources
     - 0, 23.8%
     - 0, 23.4%

The functional repair after the tree now closes setup, and the shift-mode
hold repair that follows it costs 28.7 ps (its buffers sit on paths that
are functional too). The worst path at global route is no longer a clock
gate's enable but the input skid's select into the sequence lookup::

    -28.8 ps  u_req_path.in_count[0]_reg to u_req_path.stamp_seq[21]_reg

``in_count`` selects between the skid head and the input register for
every bit of the beat, so its net is buffered to three levels (fanout 18,
40 and 50) before it reaches the 64-way lookup of the sequence counters.

Clock report on the clock-tree database: 51 PASS, 1 FAIL. Latest sink
348.5 ps at SS (cap 350), mean insertion 316.3 ps at SS and 229.5 ps at FF,
skew 53.7 ps at SS, and 80.8 ps between core_clk and cfg_clk at FF, 0.8 ps
over the target. SLVT cells 4.83%, hold buffers 3.94% of the cell area.
This run was not routed further.
