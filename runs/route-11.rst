Route-11: the block rebuilt from synthesis with the response-ready and AXI4-Lite fixes
======================================================================================

Route-11 lays the block out again from synthesis at 37cb3d4, whose RTL has
two fixes made after release 1.0. ``rsp_in_tready`` now waits for a record
slot a cycle ahead (``verdict_room`` from ``verdict_out``), and the AXI4-Lite
slave goes on from TakeWrite and TakeRead only while the valids are still
high. The flow scripts are those of the release, with two changes. The
timing ECO, global placement and placement now rerun when the files they read
change (the shift constraints, ``setup.tcl`` and the floorplan settings), and
routing runs on 12 threads instead of 8. The run began in an empty build
folder on a new machine, with ``make gds``.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-10 (43d2fb1)
     - Route-11 (37cb3d4)
   * - synthesis, cells
     - 89,372
     - 89,439
   * - global placement, setup WNS (ideal clocks)
     - n/a
     - -156.0 ps
   * - placement, setup WNS / TNS
     - n/a
     - -11.9 ps / -177.5 ps
   * - clock tree, setup WNS / TNS after both repairs
     - -19.3 ps
     - -25.7 ps / -1,340.4 ps
   * - global route, setup WNS / TNS before repair
     - -70.9 ps / -21.0 ns
     - -65.6 ps / -16.7 ns
   * - global route, setup WNS / TNS after repair
     - -2.8 ps / -20.2 ps
     - -1.4 ps / -14.1 ps
   * - global route, hold WNS
     - +5.0 ps
     - +5.0 ps
   * - overflow, share of resources
     - 0, 23.61%
     - 0, 23.67%
   * - cells, cell area, utilization at global route
     - 104,835, 16,093.3 um2, 52.8%
     - 105,699, 16,183.4 um2, 53.0%

Timing is the flow's own estimate at SS in the functional mode (global-route
parasitics), not the sign-off. The clock tree stage again ended negative
after its shift-mode hold repair, and the global route's repair brought it
to -1.4 ps, as on route-10.

Detailed routing
----------------

The route ended with no marker after 18 iterations in 2 h 15 min, with
749,060 um of wire and 1,066,074 vias::

    0th optimization iteration. elapsed time = 00:32:30, memory = 34087.95 (MB), peak = 36525.29 (MB)
    1st optimization iteration. elapsed time = 00:39:51, memory = 36480.64 (MB), peak = 40018.02 (MB)
    2nd optimization iteration. elapsed time = 00:27:30, memory = 35912.39 (MB), peak = 40018.02 (MB)
    3rd optimization iteration. elapsed time = 00:18:26, memory = 35776.27 (MB), peak = 40018.02 (MB)
    4th optimization iteration. elapsed time = 00:03:41, memory = 35648.27 (MB), peak = 40018.02 (MB)
    cpu time = 24:25:03, elapsed time = 02:15:27, memory = 35529.32 (MB), peak = 40018.02 (MB)

Twelve threads did not make the route faster. Its first four iterations took
118 minutes against route-10's 102 on 8 threads, while a sign-off bench,
coverage and mutant run went beside it at low priority, and the peak rose
from 37.7 to 40.0 GB. So the four added threads gave no speed-up here, and
the cause was not traced. The setting stays at 12 for this build, because
changing it would route the block again.

Timing ECO
----------

The ECO read the extracted route and swapped 19 cells, and its checks
passed::

    eco_before: setup WNS 0.5 ps TNS 0.0 ps (slow), hold WNS -10.4 ps (fast)
    eco_shift_before: setup WNS 776.6 ps TNS 0.0 ps (slow), hold WNS -13.3 ps (fast)
    ECO: 19 cells changed master, no wire changed
    eco_after: setup WNS 7.7 ps TNS 0.0 ps (slow), hold WNS -6.8 ps (fast)
    eco_shift_after: setup WNS 776.6 ps TNS 0.0 ps (slow), hold WNS -9.6 ps (fast)
    ECO: 1 scan inputs short of shift-mode hold after the swaps

Both hold misses after the swaps are one path, from ``scan_in[0]`` through
its port buffer and a hold buffer into the SI pin of
``u_lane_array.full.lane[6].u_lane.round[2].stage.a_out[59]_reg``, the head
of chain 0. In the functional mode the port's input delay counts from a
register clocked at 170.0 ps at FF, while that flop is clocked at 217.7 ps.
No flavour swap can mend it, since the buffers are already RVT, and it is the
scan input that the ECO gives a hold buffer, which lengthens both the shift
and the functional path. These are the ECO's own sessions (extracted
parasitics, constraints read before the parasitics), whose port delays count
from another register than sign-off's.

The ECO's views also list 32 pins over the 320 ps slew limit at SS, the
worst ``_114461_/B`` at 341.6 ps. The same pins are listed at global route
(342.7 ps), so they come from the tree and repair stages, not from routing.
They were not traced in this run. Sign-off's electrical check will judge
them on the final database.

With the hold buffer inserted, the ECO removed every wire and routed the
block again from its global route, as on route-10. The reroute ended with no
marker after 20 iterations in 2 h 19 min, with 749,076 um of wire and
1,066,931 vias::

    0th optimization iteration -> 27104, 1st -> 4244, 2nd -> 3285, 3rd -> 199, 4th -> 33
    7th stubborn tiles iteration -> 2 ... 19th stubborn tiles iteration -> 0
    cpu time = 25:14:32, elapsed time = 02:18:45, memory = 34664.74 (MB), peak = 40805.25 (MB)
    ECO: 1 hold buffers on scan inputs, 32825 other nets rerouted
    eco_route: setup WNS -1.1 ps TNS -1.1 ps (slow), hold WNS 2.9 ps (fast)
    eco_shift_route: setup WNS 776.8 ps TNS 0.0 ps (slow), hold WNS 1.9 ps (fast)

As on route-10, the reroute cost setup margin chosen on the first route's
parasitics: +7.7 ps after the swaps became -1.1 ps on one endpoint in the
ECO's view, and the stage makes no second pass. The functional hold miss on
the chain head is gone (+2.9 ps). Route-10's ECO view read +0.7 ps there and
its sign-off +3.9 ps, because sign-off reads the parasitics before the
constraints, so this figure does not yet say whether sign-off will pass.

Clock ECO
---------

The clock ECO gave the ts_clk test clock mux its SLVT master, with no wire
changed, and timed each mode and corner in a session of its own, reading the
parasitics before the constraints as sign-off does::

    clock ECO: u_clock_reset.u_ts_mux.u_mux from AO22x2_ASAP7_75t_R to AO22x2_ASAP7_75t_SL
    clock ECO: 1 cells changed master, no wire changed
    clock_eco func slow: setup WNS -1.1 ps TNS -1.1 ps, hold WNS 20.3 ps
    clock_eco func fast: setup WNS 148.2 ps TNS 0.0 ps, hold WNS 2.9 ps
    clock_eco shift slow: setup WNS 776.8 ps TNS 0.0 ps, hold WNS 3.4 ps
    clock_eco shift fast: setup WNS 825.5 ps TNS 0.0 ps, hold WNS -1.9 ps

On route-10 these functional figures matched sign-off's to 0.1 ps, so the
functional setup miss at SS is most likely real. It is a single endpoint,
``u_otable.commit_age[21]_reg/D``, from a table bank's read into the age
compare, at -1.1 ps (the next are ``commit_age[20]`` at +2.6 ps and
``commit_age[14]`` at +3.0 ps). The timing ECO chose its swaps on the first
route's parasitics and makes no pass after its reroute, which is where the
margin went. The shift-mode sessions choose the port delays' reference
register without the gated registers and read -3.8 and -2.9 ps on route-10
where sign-off gave +1.7 and +2.5 ps, so the -1.9 ps here does not settle
shift-mode hold.

The final stage then wrote the final database and the GDS, and its
two-corner view agrees::

    final: setup WNS -1.1 ps TNS -1.1 ps (slow), hold WNS 2.9 ps (fast)

.. image:: route-11.png
   :alt: routed layout of route-11, signal layers M2 to M7

Sign-off's slack item, run alone on the final database
(``signoff run --only slack``), confirms the miss and passes every other
slack item in both modes at SS, TT and FF::

    FAIL  slack        35 of 36 items passed, 688 s
            fail setup/func/SS: -0.001082 ns (at least 0), u_otable.read_bank[0]_reg/QN to u_otable.commit_age[21]_reg/D; 1 of 42269 endpoints miss, by 0.001082 ns in all
    figures: period_ns=0.8889 setup_slack_ns=-0.001082 hold_slack_ns=0.002068

So shift-mode hold, which the clock ECO's sessions read at -1.9 ps, passes
at sign-off, as on route-10. The miss stands in signoff/pending. A setup
pass of flavour swaps after the reroute, with the ECO's checks that no wire
changes, is the next step for this database. The views and the full
sign-off had not been run on route-11 when this record was written.

Setup ECO and the slew check
----------------------------

The setup ECO (``make setup-eco``, dfb6495) was then run on the clock
ECO's database. It swapped three cells of the failing path to the next
faster flavour, with no wire changed::

    setup_eco_before: setup WNS -1.1 ps TNS -1.1 ps (slow), hold WNS 2.9 ps (fast)
    setup ECO: _095197_ from XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L
    setup ECO: _092638_ from XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L
    setup ECO: place13633 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    setup ECO: 3 swaps to faster flavours, 3 cells changed master, no wire changed
    setup_eco func slow: setup WNS 8.1 ps TNS 0.0 ps, hold WNS 20.3 ps
    setup_eco func fast: setup WNS 148.2 ps TNS 0.0 ps, hold WNS 2.9 ps

Sign-off's electrical item, run alone on route-11's final database before
the setup ECO (``signoff run --only electrical``), fails on slew at every
corner in both modes, and passes capacitance and fanout::

    FAIL  electrical   7 of 13 items passed, 735 s
            fail slew/func/SS: 25 pins over; worst _114461_/B 0.3354 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst _144338_/A1 0.3238 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst _144338_/A1 0.3408 ns (at most 0.32)

All 47 pins are loads of two nets driven by placement buffers:
``net13850`` (``place13850``, BUFx6f LVT, 67 loads) at SS and
``net12721`` (``place12721``, BUFx10 LVT, 82 loads) at TT and FF. Each net
runs about 30 um on M2 and M3 with some 9 kOhm of wire in all, and the slew
grows with the distance from the driver, from 24 ps at the nearest loads
of ``net12721`` at FF to 341 ps at the far end. The driver's own slew is
14 ps there, so a faster driver cannot help: swapping both drivers to SLVT
cleared SS and left 21 of the 22 pins at FF. The fix needs new cells on
these nets, which only the timing ECO's rerouted path allows.

The global route stage made these nets. Before its repair, its only slew
misses were 22 clock-gate SE pins on ``scan_en`` (up to 348.0 ps), and
after it the loads of ``net13850`` were listed (up to 342.7 ps). The stage
repairs slew first and setup after it, with a detailed placement last, so
the setup repair or the placement left these loads behind a buffer that
the slew repair had already judged. Which of the two did it was not
traced, and the stage's order was not changed, since that would rebuild
the block from global route.

The timing ECO now buffers such nets, and its run on this database, with
the clock and setup ECOs after it, is eco-6 (eco-6.rst), signed off in
signoff-9 (signoff-9.rst). Its rerun with port buffers beside their pins is
eco-7 (eco-7.rst). Its release sign-off, signoff-10 (signoff-10.rst), was
cut off when the machine was replaced, and route-11's databases went with
it.
