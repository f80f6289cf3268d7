ECO-7: route-11's timing ECO with port buffers beside their pins
================================================================

Signoff-9 (signoff-9.rst), on route-11 after eco-6, gave SIGNOFF PASS but
failed ``make signoff`` at the timing model check: the Liberty model's
clock-to-output arc of ``rsp_in_tready`` was 9.2, 10.3 and 11.1 ps earlier
than the flat block at SS, TT and FF, against the check's 10 ps. The pin
stands at the south end of the east side (y 2.3 um), and global placement
had left its output buffer ``output1910`` at y 113 um, so 111 um of wire lay
between buffer and pin. The model puts the output load at the pin and
carries that wire only in part.

Nothing in the flow kept a port's buffer beside its pin. On route-11's
final database after eco-6, 111 ports had their buffer (or the first cell
on the port's net) more than 20 um from the pin, the farthest 153 um
(``scan_in[11]``); the ports' median was 9.4 um.

Flow change (f8fd64f)
---------------------

The timing ECO, before its whole-block reroute, now lists every port whose
net reaches exactly one cell and that cell is a buffer, leaving out test
clock ports, whose buffer feeds the clock muxes. For each it finds the
point of the core nearest the pin that no macro, grown by its 1 um halo,
covers: where a macro faces the pin, that point lies past the macro. The
west pins below y 50 um face the context SRAM in the south-west corner
(2.16 to 35.41 um by 2.16 to 48.96 um), so their point is at y 49.96 um.

A port buffer that stands more than 20 um beyond that point's distance from
its pin gets a new ``BUFx4_ASAP7_75t_L`` at the point. The port keeps its
net; the old buffer's pin on it moves to a new net, and the old buffer stays
where it is, as a repeater on the wire to the pin, so no placed cell moves.
Detailed placement legalises the new buffers with every other cell locked,
and they are routed in the same whole-block reroute as the hold and slew
buffers. After the reroute ``check_port_buffers`` stops the stage if any
port buffer stands beyond that reach; the stage records the new buffers in
``eco_port_buffers.txt``.

A placement-level trial on eco-6's swapped database added the same 33
buffers, legalised within 2.5 um, with the same worst setup and hold at
placement estimates before and after and no pin over the slew or
capacitance limit. A first trial that moved the old buffers to their pins
instead left the old buffers' drivers on 90 to 150 um of wire, four pins
went over the 320 ps slew limit at placement estimates, and the
approach was dropped.

Run
---

``make final`` in route-11's build folder with the scripts of f8fd64f.
Synthesis to detailed route were up to date, so it began at the timing
ECO. The swaps, the hold pin and the slew groups were those of eco-6
(eco-6.rst), since the routed database and their rules had not changed::

    ECO: 19 cells changed master, no wire changed
    ECO: 19 load groups over the slew target
    ECO: 1 scan inputs short of shift-mode hold after the swaps
    ECO: 33 port buffers stand over 20.0 um beyond the free point nearest their pins
    ECO: 1 hold buffers on scan inputs, 19 slew buffers, 33 port buffers, 33425 other nets rerouted
    ECO: every port buffer within 19.9 um of the free point nearest its pin
    eco_route: setup WNS 3.8 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)
    eco_shift_route: setup WNS 774.1 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)

The 33 ports are 21 outputs (six AXI4-Lite outputs, 14 request outputs
from ``req_out_tdata[56]`` to ``[72]``, ``req_out_tid[0]``, ``tid[2]`` and
``tkeep[63]``, and ``rsp_in_tready``) and 12 inputs (``axil_rready``,
``req_in_tdata[71]`` and ``[75]``, ``rsp_in_tlast``, seven scan inputs
and ``ts_rst_n``). Detailed placement moved no buffer more than
2.5 um. ``rsp_in_tready``'s buffer ``port_eco_rsp_in_tready`` now stands
4.6 um from its pin, and ``req_out_tid[0]``'s 3.9 um (102.4 um before).
Over all 2,009 port buffers the median distance is 9.2 um and the largest
51.1 um (``core_rst_n``, whose pin faces the context SRAM; 17.8 um beyond
its free point).

The reroute from the global route's guides ended with no marker after 17
iterations (26,970, 4,257, 3,181 and 192 markers after the first four) in
2 h 15 min on 12 threads, with the router's peak at 40.8 GB.

Clock and setup ECOs, final stage
---------------------------------

::

    clock ECO: u_clock_reset.u_ts_mux.u_mux from AO22x2_ASAP7_75t_R to AO22x2_ASAP7_75t_SL
    clock ECO: 1 cells changed master, no wire changed
    setup ECO: 0 swaps to faster flavours, 0 cells changed master, no wire changed
    setup_eco func slow: setup WNS 3.8 ps TNS 0.0 ps, hold WNS 21.4 ps
    setup_eco func fast: setup WNS 138.5 ps TNS 0.0 ps, hold WNS 2.1 ps
    setup_eco shift slow: setup WNS 774.1 ps TNS 0.0 ps, hold WNS 6.3 ps
    setup_eco shift fast: setup WNS 826.1 ps TNS 0.0 ps, hold WNS -2.2 ps
    final: setup WNS 3.8 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)

No path came under the setup ECO's 3 ps target, so it made no swap, and
eco-6's one setup swap (``wire15429``) is not in this layout. The
shift-mode sessions choose the port delays' reference register without the
gated registers (route-11.rst), so their -2.2 ps at FF does not settle
shift-mode hold; sign-off's slack item does (signoff-10.rst).

.. image:: eco-7.png
   :alt: routed layout of route-11 after eco-7, signal layers M2 to M7

Checks
------

``make eco-checks-selftest`` on this ECO's databases (15 min)::

    pair swaps: pass, 19 cells changed master
    pair hold buffers: pass, 53 hold, slew and port buffers, every port buffer within 19.9 um of the free point nearest its pin
    bad port_far (port_eco_axil_bresp_1_ moved 60.0 um along x): caught, ECO: buffer port_eco_axil_bresp_1_ of port axil_bresp[1] stands 60.4 um beyond the free point nearest its pin, over 20.0 um
    eco checks: 12 of 12 bad inputs caught

``make views`` (22 min) and ``make model-check`` (5 min) on the final
database::

    late rsp_in SS   +0.63 ps over 1 ports, worst rsp_in_tready    +-10.0 ps  PASS
    late rsp_in FF   +0.66 ps over 1 ports, worst rsp_in_tready    +-10.0 ps  PASS
    late req_out SS  +0.27 to +1.69 ps over 584 ports, worst req_out_tdata[356]  PASS
    model check: 45 PASS, 0 FAIL at SS TT FF

Every clock-to-output arc now agrees with the flat block within 1.69 ps,
against 11.1 ps before. The views were copied into views/ (1b45cbf).
