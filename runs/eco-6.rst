ECO-6: route-11's timing ECO with slew buffers, then its clock and setup ECOs
=============================================================================

Route-11 (route-11.rst) ended with two sign-off misses on its final
database: functional setup at SS by 1.1 ps on one endpoint, and slew on the
far loads of two nets that placement buffers drive (47 pins over the
320 ps limit, worst 341 ps). Neither can be mended after the timing ECO's
reroute as the flow stood: the slew needs new cells, and the ECO made no
setup pass after its reroute. Two flow changes answer them:

- The timing ECO (41c632a) now also finds, after its swaps, every signal net
  with a load over 280 ps of slew at SS or FF (nets with a clock on a load
  are left to the tree), splits its loads over 140 ps into groups of up to
  20 along the net's longer side, and puts a ``BUFx6f_ASAP7_75t_L`` at each
  group's centre. The buffers are placed with the scan-input hold buffers
  and routed in the same whole-block reroute. The ECO's checks count them
  (``check_buffer_count``) and check that no other cell moved or changed.
- A setup ECO stage (``make setup-eco``, dfb6495) runs after the clock ECO
  on the rerouted block's parasitics. It swaps cells of paths under 3 ps of
  setup slack to the next faster flavour while hold keeps 2 ps, and stops
  if a wire, pin or cell size changed. The final stage takes its database.

The run was ``make gds`` in route-11's build folder with the scripts of
41c632a (5efcbb6 adds only run records). Synthesis to detailed route were
up to date, so it began at the timing ECO.

Timing ECO
----------

The ECO's own figures (two corners in one session, constraints read before
the parasitics)::

    eco_before: setup WNS 0.5 ps TNS 0.0 ps (slow), hold WNS -10.4 ps (fast)
    eco_shift_before: setup WNS 776.6 ps TNS 0.0 ps (slow), hold WNS -13.3 ps (fast)
    ECO: 1 swaps to faster flavours for setup
    ECO: 1 swaps to slower flavours for hold
    ECO: 17 swaps to slower flavours for shift-mode hold
    ECO: 19 cells changed master, no wire changed
    eco_after: setup WNS 7.7 ps TNS 0.0 ps (slow), hold WNS -6.8 ps (fast)
    ECO: net13850, 66 loads, worst 341.6 ps, 66 far loads in 4 groups
    ECO: net13516, 67 loads, worst 284.0 ps, 66 far loads in 4 groups
    ECO: net14590, 70 loads, worst 295.7 ps, 55 far loads in 3 groups
    ECO: net12721, 81 loads, worst 325.0 ps, 62 far loads in 4 groups
    ECO: net14322, 69 loads, worst 291.8 ps, 51 far loads in 3 groups
    ECO: u_req_path.g_sequence[21].u_gate.en, 6 loads, worst 286.3 ps, 6 far loads in 1 groups
    ECO: 19 load groups over the slew target
    ECO: 1 scan inputs short of shift-mode hold after the swaps
    ECO: 1 hold buffers on scan inputs, 19 slew buffers, 33819 other nets rerouted
    eco_route: setup WNS 5.1 ps TNS 0.0 ps (slow), hold WNS 2.3 ps (fast)
    eco_shift_route: setup WNS 775.9 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)

Besides the two nets that sign-off named (``net13850`` and ``net12721``),
four more came over the ECO's 280 ps target, among them the scan-enable
nets of the table's and the output register's clock gates. The same 19
swaps as route-11's ECO were chosen, since the database and the swap rules
had not changed. Detailed placement moved no cell more than 1.4 um.

The whole-block reroute from the global route's guides ended with no
marker after 18 iterations (27,104, 4,274, 3,265 and 199 markers after the
first four) in 1 h 58 min on 12 threads, with the router's peak at
41.3 GB; the ECO stage took 2 h 12 min in all. Wire: 749,203 um.

Clock and setup ECOs
--------------------

The clock ECO gave the ts_clk test clock mux its SLVT master again, with no
wire changed. Its one-corner sessions, which read the parasitics before the
constraints as sign-off does, read functional setup at SS at -0.0 ps (a
few hundredths of a picosecond under zero) and hold at FF at +2.3 ps. The
setup ECO then made one swap::

    setup_eco_before: setup WNS 0.1 ps TNS 0.0 ps (slow), hold WNS 2.3 ps (fast)
    setup ECO: wire15429 from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    setup ECO: 1 swaps to faster flavours, 1 cells changed master, no wire changed
    setup_eco func slow: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 20.2 ps
    setup_eco func fast: setup WNS 134.9 ps TNS 0.0 ps, hold WNS 2.3 ps
    setup_eco shift slow: setup WNS 775.9 ps TNS 0.0 ps, hold WNS 2.6 ps
    setup_eco shift fast: setup WNS 825.1 ps TNS 0.0 ps, hold WNS -2.8 ps

The path it mended ran from the input ``req_in_tvalid`` through two
16-wide buffers to the clock-gate enable ``u_req_path.u_gate_pin.u_icg_149/ENA``
(+0.1 ps before). The shift-mode sessions choose the port delays' reference
register without the gated registers, so their -2.8 ps at FF does not
settle shift-mode hold (route-11.rst); sign-off's slack item below does.
The final stage wrote the final database and the GDS::

    final: setup WNS 5.1 ps TNS 0.0 ps (slow), hold WNS 2.3 ps (fast)

.. image:: eco-6.png
   :alt: routed layout of route-11 after eco-6, signal layers M2 to M7

Sign-off items run alone
------------------------

``signoff run --only electrical,slack`` on the final database, before the
views were renewed::

    PASS  electrical   13 of 13 items passed, 676 s
    FAIL  slack        36 of 37 items passed, 679 s
            fail pending/setup/func/SS: nothing fails under the pending row callanish_rv:slack:setup/func/SS: remove the row
    figures: period_ns=0.8889 setup_slack_ns=0.005058 hold_slack_ns=0.001463

The one failing item is the pending row of route-11's setup miss, which no
longer fails; the row was removed. The worst slew is now 266.0 ps at
``u_req_path.u_gate_pin.u_icg/SE`` (SS), under the 320 ps limit at every
corner in both modes. The slack items:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - setup, func
     - +5.1 ps, ``u_otable.read_bank[0]_reg/QN`` to ``commit_age[14]_reg/D``
     - +92.5 ps
     - +134.9 ps
   * - hold, func
     - +20.2 ps
     - +10.6 ps
     - +2.3 ps, ``u_rsp_path.iss_data[35]_reg`` to ``u_lane_array.u_data_buffer.store[0].row[35]_reg/D``
   * - setup, shift
     - +775.9 ps
     - +808.9 ps
     - +825.1 ps
   * - hold, shift
     - +5.4 ps
     - +9.6 ps
     - +1.5 ps, ``scan_in[0]`` to a lane register's SI

The views (``make views``, 21 min) were then renewed from this database.
Their per-corner sessions, whose constraints leave out the board's driving
cell and load for the timing models, print hold at -5.4 ps (SS), -0.5 ps
(TT) and 0.0 ps (FF); those are input ports without their driver, and the
models carry them as hold arcs for the chip to meet. The full sign-off of
this database is signoff-9.
