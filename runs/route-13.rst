Route-13: the flow with grid-6's band lines
===========================================

``make route``, then ``make eco clock-eco setup-eco final views``, in a
checkout of 00dff9a, on a machine of 15 cores and 47 GB. Synthesis and the
floorplan came from the same build folder, made from the same files. The
only change to the flow since route-12 is the M8 band lines of grid-6,
which clear the other net's via stacks by 80 nm, so this is the first
layout whose M8 keeps the kit's spacing rules at short edges.

Synthesis to detailed route
---------------------------

The band lines are M8 only, and signals stay on M1 to M7, so every
placement, tree and global route figure equals route-12's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-12
     - Route-13
   * - synthesis, standard cells
     - 89,439
     - 89,439
   * - global placement, setup WNS / TNS (ideal clocks)
     - -156.0 ps / -57,665.6 ps
     - -156.0 ps / -57,665.6 ps
   * - placement, setup WNS / TNS
     - -11.9 ps / -177.5 ps
     - -11.9 ps / -177.5 ps
   * - clock tree, setup WNS / TNS after both repairs
     - -25.7 ps / -1,340.4 ps
     - -25.7 ps / -1,340.4 ps
   * - global route, setup WNS / TNS after repair
     - -1.4 ps / -14.1 ps
     - -1.4 ps / -14.1 ps
   * - overflow, share of resources
     - 0, 23.67%
     - 0, 23.67%
   * - cells, cell area, utilization at global route
     - 105,699, 16,183.4 um2, 53.0%
     - 105,699, 16,183.4 um2, 53.0%
   * - detailed route, markers after iterations 0 to 4
     - 26,871, 4,171, 3,067, 185, 28
     - 26,907, 4,166, 3,098, 176, 25
   * - detailed route, iterations, wire, vias
     - 18, 749,066 um, 1,066,080
     - 18, 749,060 um, 1,066,074
   * - detailed route, time and peak memory
     - 2 h 12 min, 39.8 GB
     - 1 h 7 min (cpu 11 h 51 min), 39.6 GB

Global placement to the end of the detailed route took 2 h 5 min. The
detailed route took half of route-12's time, with the same 12 threads, on
another machine of the same size. Its wire and vias equal route-11's
(749,060 um, 1,066,074), and not route-12's, from the same global route.

Grid
----

The grid spacing check on the GDS of the routed database (streamed with
the flow's script from its DEF) finds the same M8 as on the floorplan::

    M8: 2081 polygons, 10480 edges, gaps under the rules: 0
    M9: 45 polygons, 180 edges, gaps under the rules: 0
    grid spacing: PASS, no gap under the M8 and M9 spacing rules

Timing ECO
----------

Before its swaps the ECO read +0.5 ps of setup and -10.4 ps of hold, as in
route-12. It made 19 swaps (1 for setup, 1 for hold, 17 for shift-mode
hold) and then read +7.7 ps and -6.8 ps in its own view. It added 19 slew
groups, one scan-input hold buffer and 33 port buffers, and routed the
whole block again, 33,425 nets beside the new ones. The reroute ended with
no marker after 17 iterations in 1 h 7 min (peak 40.3 GB), with 1,066,814
vias; markers after iterations 0 to 4 were 26,970, 4,257, 3,181, 192 and
35. Every port buffer then stands within 19.9 um of the free point nearest
its pin. After the reroute the ECO reads::

    eco_route: setup WNS 3.8 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)
    eco_shift_route: setup WNS 774.1 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)

Clock and setup ECOs, final stage and views
-------------------------------------------

The clock ECO gave the ts_clk mux its SLVT master, and the setup ECO found
no path under its 3 ps, as in eco-7::

    clock ECO: u_clock_reset.u_ts_mux.u_mux from AO22x2_ASAP7_75t_R to AO22x2_ASAP7_75t_SL
    setup ECO: 0 swaps to faster flavours, 0 cells changed master, no wire changed
    final: setup WNS 3.8 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)
    SS: setup WNS 3.8 ps, hold WNS 16.4 ps
    TT: setup WNS 102.4 ps, hold WNS 8.2 ps
    FF: setup WNS 139.0 ps, hold WNS 1.4 ps
    views: 16 of 16 files in build/callanish_rv/views

``make model-check`` then gave ``45 PASS, 0 FAIL at SS TT FF``, and ``make
check-grid-spacing`` on the final GDS found no gap (2,081 M8 polygons, as on
the floorplan). Of the committed views only the three Liberty files changed
(4add584), no value by more than 0.00025 ps; the LEF, the
SDCs and the skew schedule equal eco-7's. The layout picture from ``make
route-picture`` is byte for byte eco-7's (runs/eco-7.png), since the two
layouts differ on M8 alone and the picture shows M2 to M7.
