Placement after the RTL timing fixes
====================================

Synthesis through detailed placement from a clean clone of commit bb5d2d6
(``make place``, 8 threads), after the RTL took the first placement's timing
list: sequence counters that increment on their own enables, the table's
forwarding choice and valid bit registered a cycle before commit, the
histogram increment after its write register, and the response path issuing
from the pins when nothing waits. It is the trial netlist's placed result.

Synthesis and floorplan
-----------------------

::

    standard cells 88838, cell area 13959.4 um2, scan flops 19701, clock gates 166
    SLVT 4.7%, LVT 23.9%, RVT 71.4%
    core 174.528 x 227.340 um (39677 um2), die 178.848 x 231.660 um

The outline follows the synthesised area (13,959 um2 x 1.12 plus 5,722 um2 of
macros at 54%, 1:1.30).

Timing at SS
------------

Global placement read -178.5 ps (TNS -54.4 ns); the worst paths were the
``rsp_in_`` stream field into the issue stage's configured bit and the
packet popcount sum. Repair and detailed placement left::

    place: setup WNS -13.0 ps TNS -278.6 ps (slow), hold WNS -14.0 ps (fast)
    -13.0 u_lane_array.u_compare.diff_pairs[83]_reg   u_lane_array.u_compare.sum_count[47]_reg
    -12.9 u_lane_array.u_compare.diff_pairs[301]_reg  u_lane_array.u_compare.sum_count[26]_reg
    -10.0 u_lane_array.u_compare.sum_first_reg        u_lane_array.u_compare.pkt_mismatch[9]_reg

That is 1.5% of the 888.9 ps period, inside the trial's 5% (-44 ps), with
scan flops, clock gates, 5% OCV, the macros' 10% derate and 25 ps of
uncertainty in. The clocks are still ideal. What is left sits in the popcount
adder tree of the compare; the hold misses are SRAM input pins that the clock
tree stage repairs.

Size and congestion
-------------------

::

    place: 93134 cells, cell area 14754.3 um2, taps 155.3 um2, macros 5722.7 um2,
           core 39677.2 um2, utilization 52.0%
    cells 93134: SLVT 2263 (2.4%), LVT 28256, RVT 62615
    Layer   Resource   Demand    Usage   Overflow
    M2      1203538    321006    26.67%  0
    M3      1564220    469033    29.99%  0
    M4      1277300    224054    17.54%  0
    M5      1251387     55389     4.43%  0
    Total   7400076   1082374    14.63%  0
    Total wirelength: 772019 um

No overflow. The layout picture (``runs/place.png``) colours cells by unit:
the request path runs across the upper band from the ``req_in_`` pins to the
``req_out_`` pins, the lanes fill the middle and east, the response path sits
at the east edge by its pins, and the verdict, statistics and AXI4-Lite logic
sit on the west side by their pins. The channels between the row macros stay
empty under their soft blockages; the macros' registers sit just below the
row.

Not done in this run: scan stitching (it now precedes placement), clock tree,
hold repair, routing.
