Placement with scan chains, from the committed flow
===================================================

The full flow of commit cc2d46a from a clean clone (``make place``: synthesis,
floorplan, global placement, scan stitching, placement repair; 8 threads).
It is the same RTL as the second placement, with the 16 scan chains stitched
before repair, so it is the figure the README gives.

::

    19701 scan flops in 16 chains, 98 to 1374 long, 30899 um between flops
    global_place: setup WNS -178.5 ps TNS -54445.4 ps (slow), hold WNS -14.3 ps (fast)
    place: setup WNS -15.1 ps TNS -210.9 ps (slow), hold WNS -10.3 ps (fast)
    place: 93236 cells, cell area 14765.6 um2, taps 155.3 um2, macros 5722.7 um2,
           core 39677.2 um2, utilization 52.0%
    cells 93236: SLVT 2471 (2.7%)
    Total   7400063   1145069   15.47%   0 overflow
    Total wirelength: 824179 um

    -15.1 u_lane_array.u_compare.diff_pairs[296]_reg  u_lane_array.u_compare.sum_count[26]_reg
    -12.8 u_lane_array.u_compare.diff_pairs[25]_reg   u_lane_array.u_compare.sum_count[55]_reg

The chains add 52 um of wire per 1,000 um (824 mm against 772 mm) and cost
2 ps of setup; the shift paths are not timed in the functional mode. The
remaining setup misses are all in the compare's popcount sum, 1.7% of the
period. Clocks are ideal; the clock tree is the next stage.
