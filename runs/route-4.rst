Fourth routed layout: first route of the planned tree
=====================================================

Commit 87e7ae8 from synthesis to GDS in a clean clone, 8 threads (6 for the
clock tree), with two changes over route-3: the output skid buffer's and the
output register's clock gates take their enables from flops (40fe1c9), and
the tree's rule is double spacing at the minimum width (87e7ae8). The ECO
and final stages ran with the ECO script of 857cec1 (below).

Why the tree's rule changed
---------------------------

Route-2's detailed route stopped at 40 markers. Its marker report, written
every eighth iteration, put 39 of them on the H-tree's own nets::

    violation type: Rect Only
        srcs: net:clknet_tree_3_0
        bbox = (35.0760, 48.8880) - (35.1120, 48.9120) on Layer M5

Each was a via's M5 landing sticking 3 nm out past the end of a wire of
double width (48 nm), so the net's M5 shape was not a rectangle. The kit's
deck forbids that width anyway: M5 to M7 allow no even multiple of their
minimum width (M5.W.3 to M7.W.3), and a via must be exactly as wide as the
wire it lands on (V4.M5.AUX.2 and the like). The tree keeps double spacing
at the minimum width.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells, utilization
   * - placement (ideal clocks)
     - -12.1 ps / -0.22 ns
     - -10.3 ps
     - 93,322, 49.5%
   * - clock tree, functional repair
     - -40.5 ps / -2.25 ns
     - +5.0 ps
     -
   * - clock tree, after the shift-mode hold repair
     - -40.7 ps / -2.44 ns
     - -4.0 ps
     - 105,198, 52.9%
   * - global route, before its repair
     - -68.4 ps / -18.25 ns
     - -13.4 ps
     -
   * - global route, after its repair
     - -44.7 ps / -3.35 ns
     - +0.6 ps
     - 105,788, 53.0%
   * - detailed route, extracted (ECO's input)
     - -17.8 ps / -0.74 ns
     - -3.6 ps
     -
   * - after the ECO
     - -17.8 ps / -0.74 ns
     - +0.5 ps
     -
   * - final database
     - -15.5 ps / -0.54 ns
     - +0.5 ps
     -

Global routing used 23.8% of the resources with no overflow (M2 44.9%, M3
41.8%, M4 31.0%). The detailed route came down to 4 markers by its 8th
iteration, all metal spacing on M3 between a signal net and VSS, and to 0 by
its 52nd (1 h 44 min, 45 iterations, peak 38.9 GB), with 762,659 um of wire
and 1,078,411 vias. Synthesis to the routed database took 3 h 12 min.

The worst path at every stage from the clock tree on is the stamp decision
into the clock gates of the request path. On the final database it goes from
``u_req_path.stamp_beat[2]_reg`` (clock at 333.4 ps) through the bank and
loss-room checks into the enable of ``u_req_path.u_gate_stamp.u_icg_135``,
whose clock pin is timed at 207.7 ps with the early derate, 22.1 ps of it
given back as common path::

    -15.5 ps  u_req_path.stamp_beat[2]_reg to u_req_path.u_gate_stamp.u_icg_135/ENA

At global route the same path read -44.7 ps, and the input skid buffer's
gates came next (-44.0 ps at the end of the repair); 8dc7782 takes their
enables from flops.

The ECO stage
-------------

The ECO stage was run three times on this layout. The last run, with the
script of 0c81d2e, gave the database that was signed off (signoff-2.rst).

The first ECO run stopped on its own check::

    ECO: place11840 went from BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL, another size

The setup repair with the flavour sequence alone had also resized one buffer
and swapped the pins of 13 cells in its last gasp (RSZ-0043), and no check
looked at the pin swaps, which would have left routed wires on the wrong
pins. Commit 857cec1 turns the last gasp, pin swaps, sizing, cloning and
buffering off, and stops the stage if any pin of any cell joins another net.
Run again, the repair made 51 flavour swaps that moved neither WNS nor TNS,
and the hold pass made 6, which took hold at FF from -3.6 to +0.5 ps. A
second copy of the stage with the old repair command (pin swaps and last gasp
on) was run to see the new check fail on it, and it stopped there, before
the size check::

    [INFO RSZ-0043] Swapped pins on 13 instances.
    Error: eco_pinswap_demo.tcl, 140 ECO: pins of _102557_ moved to other nets

Clock tree
----------

The clock report on the clock-tree database (estimated parasitics) failed
two lines: the latest sink at SS, 361.8 ps against the 350 ps cap, and skew
between core_clk and cfg_clk at FF, 81.3 ps against 80. Both come from the
request path's region, whose tap drove 24 branches; cts-3.rst has the cause
and the fix (90a0bb7), which this layout does not have.

First sign-off attempt
----------------------

The first sign-off run, on the output of the second ECO run, was stopped
after an hour on two findings::

    fail opens: 160 of 107905 nets open: _001549_ (_125836_/A on M1 at 51.660 92.142 um does not reach _121462_/A), ...
    ERROR: Cannot add cell `\clkbuf_delay_0' because a signal with the same name was already created

The open nets had lost their detailed wires in the ECO: the incremental
global route that the resizer's setup repair needs had removed the wires of
the nets on every cell that it changed, and the stage's checks looked at
cells and pins only. Its 51 setup swaps had not moved WNS or TNS either, so
the stage now repairs hold alone and stops if any net's wire changes
(0c81d2e). The same stage with the setup repair put back stopped on the new
check::

    Error: eco_wire_demo.tcl, 152 ECO: the wire of _001549_ changed

The second finding stopped the gate-level, power and drop checks: the clock
tree named each delay buffer and its output net alike, which Verilog does
not allow. The tree now names the nets ``clknet_tree_delay_N`` (9a9ae19),
and for this layout, whose clock tree was not built again, the final stage
renamed the 121 nets that carried an instance's name. That rename has since
become a check that stops the final stage, since a build from the current
scripts gives no such name; run on this layout's ECO database it stopped on
``clkbuf_delay_0``.
