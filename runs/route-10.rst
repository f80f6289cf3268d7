Route-10: the registered insert and the M8 lines, rebuilt from synthesis
=========================================================================

Route-10 rebuilds the block from synthesis at 43d2fb1 in a clean clone, at
the freeze outline, with the two changes that signoff-6 called for: the
table insert registered after the ``req_out_`` handshake (2bb0240) and the
M8 lines over the macro row (43d2fb1). It ran ``make gds`` with the flow's
pinned threads (8 for placement and routing, 6 for the clock tree).

Synthesis and placement
-----------------------

Synthesis gives 89,372 cells and 19,834 scan flops, 65 more flops than
before (the insert register's valid, stream, sequence, send time and bank
bits) and one more clock gate. The netlist's fan-out cone of
``req_out_tready`` now ends at seven endpoints: the output register's valid,
skid and pointer flops, its clock gate's enable, and ``insert_valid``. Before
the change it ended at 1,441, among them the 1,024 valid flops of the table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-8 (0494579)
     - Route-10 (43d2fb1)
   * - global route, setup WNS / TNS before repair
     - -79.6 ps / -28.0 ns
     - -70.9 ps / -21.0 ns
   * - global route, setup WNS / TNS after repair
     - -2.8 ps / -13.0 ps
     - -2.8 ps / -20.2 ps
   * - global route, hold WNS
     - +3.8 ps
     - +5.0 ps
   * - overflow, share of resources
     - 0, 23.45%
     - 0, 23.61%
   * - cells, cell area, utilization
     - 104,653, 16,063.0 um2, 52.7%
     - 104,835, 16,093.3 um2, 52.8%

Timing is estimated on global-route parasitics at SS in the functional mode.
The worst endpoints at global route no longer include the table's valid
flops. The twenty worst are the stamp stage into the output register and its
skid entries (-2.8 ps), the compare's popcount sums (-1.8 ps), the
sweeper's stream into table bank 3 (-0.9 ps), ``vrd_ready`` into the verdict
skid (-0.6 ps) and the insert register's stream into the statistics
pending-loss counts (-0.5 ps). At signoff-6 the slowest twenty setup
endpoints at SS were sixteen valid flops from ``req_out_tready`` (+0.3 to
+7.2 ps), and these no longer appear.

A finding at the clock tree
---------------------------

After the clock tree the functional repair left +0.1 ps, and the shift-mode
hold repair that follows then added 1,016 hold buffers. One of them
(``hold22950``) sits on the ``req_out_tready`` net at the port, because in
shift mode the functional inputs have a minimum input delay of 0 and the
port now reaches ``insert_valid`` and the output register's control flops
through a gate or two. That buffer is in every functional path from the
ready, and the stage ended at -19.3 ps, from ``req_out_tready`` through a
five-level buffer tree into the enables of the output register's clock gate
copies::

    req_out_tready (in)                         683.0
    hold22950/Y (BUFx2_ASAP7_75t_R)       28.4  711.4
    input656/Y (BUFx4_ASAP7_75t_SL)       38.5  749.9
    ...
    u_req_path.u_gate_out.u_icg_267/ENA          1072.5
    slack (VIOLATED)                             -19.3

The global route's repair mended it (its setup repair ends at +0.04 ps
before the hold repair and the incremental route). The cause stays in the
flow: a shift-mode hold buffer on a ready input's port net costs functional
setup that the shift session cannot see. The fix, left for the next
rebuild, is to keep the shift-mode hold repair off the functional input
ports' nets, so that it buffers the flop's own input instead.

Detailed routing
----------------

Detailed routing started at 12:19, with a bench run beside it for its first
45 minutes and nothing else after. The memory after each iteration, from the
route log (the stage's reports/route.memory.txt is written when it ends):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time
     - Memory, peak so far
   * - 0, optimization
     - 27,671
     - 26 min 22 s
     - 34.4 GB, 35.3 GB
   * - 1, optimization
     - 3,893
     - 34 min 8 s
     - 35.1 GB, 37.7 GB
   * - 2, optimization
     - 3,059
     - 24 min 2 s
     - 34.4 GB, 37.7 GB
   * - 3, optimization
     - 162
     - 18 min 25 s
     - 34.4 GB, 37.7 GB
   * - 4, optimization
     - 35
     - 2 min 40 s
     - 34.4 GB, 37.7 GB
   * - 5 and 6, guides tiles
     - 12, 12
     - 43 s together
     - 34.4 GB, 37.7 GB

Twelve markers survived the optimization iterations, so at 14:06 the router
started its first stubborn-tiles iteration, the case that added 10 to 13 GB
on route-6 and route-7 (runs/drt-memory.rst). Here it took 7 min 40 s, left
2 markers and added nothing. The later guides- and stubborn-tiles
iterations (8 to 19, 4 min 30 s together) cleared them, and the route ended
with no marker after 1 h 58 min. The stage's reports/route.memory.txt reads::

    7th stubborn tiles cpu time = 00:49:26, elapsed time = 00:07:40, memory = 34415.05 (MB), peak = 37661.07 (MB)
    19th stubborn tiles cpu time = 00:04:05, elapsed time = 00:00:40, memory = 34415.10 (MB), peak = 37661.07 (MB)

The whole route stayed at or under 37.7 GB, with the bench beside it for its
first 45 minutes, and left 750,113 um of wire and 1,058,214 vias (route-8:
750,782 um). The two markers of iteration 7 were not traced.

The ECO stage, with its checks now in flow/lib/eco_checks.tcl, read the
extracted route and swapped 40 cells, and its swap checks passed::

    eco_before: setup WNS 2.1 ps TNS 0.0 ps (slow), hold WNS -1.6 ps (fast)
    eco_shift_before: setup WNS 797.8 ps TNS 0.0 ps (slow), hold WNS -4.9 ps (fast)
    ECO: 40 cells changed master, no wire changed
    eco_after: setup WNS 3.5 ps TNS 0.0 ps (slow), hold WNS 3.1 ps (fast)
    eco_shift_after: setup WNS 797.8 ps TNS 0.0 ps (slow), hold WNS -1.3 ps (fast)
    ECO: 2 scan inputs short of shift-mode hold after the swaps

On route-9 the same view read -2.1 ps of setup before the ECO, so the
registered insert leaves functional setup positive on the extracted route
before any swap. These figures are the ECO's own session (extracted
parasitics, no OCV derate), not the sign-off.

The ECO's route of the hold buffers
----------------------------------

The stage was stopped by the end of a session in its incremental route, and
run again from the routed database at dd1b7a2. It made the same 40 swaps and
found the same two scan inputs short, and its detailed route stopped in
iteration 0::

    [ERROR DRT-1231] Pin u_verdict_out.g_row\[4\].row_data\[1\]_reg/SE does not have access point
    Error: eco.tcl, 350 child process exited abnormally

That flop is nowhere near the two new buffers. A trial that kept registers
out of the swaps (33 swaps, 5 scan inputs left for buffers) stopped on the
same pin, so the swaps were not the cause, and the change was dropped. Two
plain ``detailed_route -droute_end_iter 1`` runs on 5_route.odb as routed,
with no ECO change at all, one with the router's own pin access and one with
``-no_pin_access`` (the access points stored by the route), stopped on the
same pin in the same way. So the router cannot take up this finished route
again, whatever the ECO does to it.

The cause is in the geometry. The flop's SE pin is an M2 bar from x = 27.913
to 28.931 um. Iteration 0 cuts the block into routing windows of 7 global
routing cells (3.99 um) from the origin, so x = 27.930 um is a window edge,
17 nm inside the pin. The route left an M2 wire of the scan-enable net
(net13849) that ends on the pin at (27.930, 138.195) um, and the pin's
preferred access point lies at x = 28.917 um. In the router's source a
window takes every pin that a wire end of its net touches inside the
window, keeps only the pin's access points that lie inside it, and stops
when none is left. On a route from nothing no wire exists yet, so the case
cannot arise, and route-9's single-buffer ECO did not meet it.

A selective rip-up was looked at and not taken. Counting the nets whose M2
wire touches an M2 pin of their own outside the window of the pin's
preferred access point, with the windows shifted by 0, 2 and 5 routing
cells, gives
3,139 nets, among them flop D and clock nets, and only the preferred access
point of each pin can be read through the database's scripting interface, so the count is a coarse bound that
cannot name the few nets that stop the router.

The ECO now routes the block again from its global route when it inserts
hold buffers (60dfc01): every wire is removed after the buffers are placed,
the split nets get new guides from the incremental global route, and the
detailed router runs as in the route stage with the other guides as they
were.

The ECO ran again with that change at 60dfc01. Its swaps and its two scan
inputs were as before, and the reroute of the whole block from the guides
ended with no marker after 34 iterations in 2 h 36 min::

    0th optimization iteration -> 27865, 1st -> 3974, 2nd -> 3057, 3rd -> 143, 4th -> 16
    7th stubborn tiles iteration -> 1 ... 32nd stubborn tiles iteration -> 1
    33rd optimization iteration -> 0
    cpu time = 16:33:03, elapsed time = 02:36:18, memory = 35555.26 (MB), peak = 38589.69 (MB)
    ECO: 2 hold buffers on scan inputs, 33562 other nets rerouted
    eco_route: setup WNS 0.7 ps TNS 0.0 ps (slow), hold WNS 2.7 ps (fast)
    eco_shift_route: setup WNS 797.9 ps TNS 0.0 ps (slow), hold WNS 2.7 ps (fast)

The first iterations followed the route stage's own (27,671, 3,893 and
3,059 markers there). One marker then held from iteration 7 to iteration 32,
about half an hour, and was not traced. The router peaked at 38.6 GB, with
the ECO's parent session holding another 4.4 GB beside it, which left about
2 GB of the machine free. Of the block's nets, 33,562 came out with a wire
different from the first route's, and 750,071 um of wire and 1,057,923 vias
in all (first route: 750,113 um).

The reroute cost setup margin. The ECO's view after the swaps read +3.5 ps
on the first route and reads +0.7 ps on the second, and shift-mode hold
ended at +2.7 ps, under the ECO's 3 ps target. The swaps were chosen on the
first route's parasitics, and the stage makes no second pass after the
reroute. The sign-off of this database is signoff-7 (signoff-7.rst).
