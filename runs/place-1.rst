First placement of the full design
==================================

The first run through global and detailed placement on the real netlist
(LANES 8, 95,006 cells from synthesis), made from the working tree just
before the table RTL was committed (the parent of 67d955a), with 8 threads.
It decided three changes to the flow and gave the RTL its list of timing
fixes.

Floorplan
---------

The outline came from the synthesised area: 14,926 um2 of cells times 1.12
plus 5,722 um2 of macros at 54%, a core of 178.8 x 232.7 um. The nine macros
stand flush with the north edge, the context SRAM in the south-west corner.

Timing
------

Global placement read -336 ps at SS (TNS -675 ns, 4,083 endpoints); the worst
path ran from the ``req_out_`` output register through the insert's
eviction check into the pending-loss counts. Repair brought it to -45 ps and
detailed placement left -52.6 ps::

    place: setup WNS -52.6 ps TNS -36127.9 ps (slow), hold WNS -14.0 ps (fast)
    -52.6 u_req_path.out_beat[4]_reg u_otable.entry_seq[87]_reg
    -51.2 u_lane_array.u_compare.diff[137]_reg u_lane_array.u_compare.sum_count[40]_reg
    -48.2 u_otable.commit_stream[0]_reg u_verdict_track.entry_latency[34]_reg

Three path families remain: the insert at the ``req_out_`` handshake into the
write-buffer entries, the packet popcount sum, and the commit result into the
verdict queue. The hold misses (-14 ps at FF) are SRAM input pins, which the
clock tree's hold repair handles.

Congestion and size
-------------------

::

    place: 102140 cells, cell area 15981.2 um2, taps 165.9 um2, macros 5722.7 um2,
           core 41625.1 um2, utilization 52.5%
    Layer   Resource   Demand    Usage   Overflow
    M2      1267956    346201    27.30%  0
    M3      1648797    497581    30.18%  0
    M4      1351904    234117    17.32%  0
    Total   7788589   1149878    14.76%  0

No overflow; wire length 823 mm.

What changed after this run
---------------------------

* The first congestion estimate stalled for over 14 minutes on ``scan_en``
  and the scan tie net (21,000 loads each). The estimate now skips nets of
  more than 500 loads, which the clock tree and scan stitching build later.
* ``scan_en`` had no buffer tree, because the functional SDC holds it at 0
  and repair then sees no load limit on it. Placement now lifts that hold for
  one ``repair_design`` (1,269 buffers, 1.9% of cell area).
* The RTL got the timing list above and the trial synthesis's own (the
  sequence counter broadcast in the request path at -335 ps before repair).

Not checked here: hold repair, clock tree, routing; the picture in
``runs/place.png`` is of this run.
