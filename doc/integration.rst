Callanish-rv integration notes
==============================

callanish-rv is delivered as one hardened block, ``callanish_rv``, with ten
SRAM macros inside it. The chip carries eight copies, one for each port. This
note is for whoever places the block and closes the chip around it. The
ports, registers and their behaviour are in the callanish-rv interface, and
the floorplan and clocking in the callanish-rv specification.

Route-13, after its timing, clock and setup ECOs, is the layout that is
handed over, and the views are its own. It passed ``make signoff`` with
``--release`` in signoff-12, and the figures below are from that run unless
a table names another.

Placement and pins
------------------

The die is 183.168 x 237.060 um, with west and east as the long sides. There
are no pins on north or south. Signal pins sit on the die edge, 0.192 um
deep, and alternate between M4 (0.024 um wide, on the 0.048 um track grid)
and M6 (0.032 um wide, on the 0.064 um grid), so each bus has half of its
bits on each layer. Signal routing inside the block uses M1 to M7, and the
block's own power mesh runs on M8 and M9. The abstract obstructs every layer
from M1 to M9, so the chip routes around the block, not over it.

.. list-table:: Pins by side, from north to south (route-13 abstract)
   :header-rows: 1

   * - Side
     - Pins
     - Span of y (um)
     - Layers
   * - west
     - ``req_in_tdata``, ``req_in_tkeep``, ``req_in_tlast``, ``req_in_tid``,
       ``req_in_tvalid``, ``req_in_tready``
     - 120.58 to 191.83
     - M4 and M6
   * - west
     - ``core_clk``, ``cfg_clk``
     - 119.52 and 117.50
     - M4 and M6
   * - west
     - ``vrd_data``, ``vrd_valid``, ``vrd_ready``
     - 88.00 to 116.33
     - M4 and M6
   * - west
     - ``axil_*``
     - 40.19 to 87.62
     - M4 and M6
   * - west
     - ``ts_clk``, ``ts_time``
     - 18.91 to 39.77
     - M4 and M6
   * - west
     - ``core_rst_n``, ``cfg_rst_n``, ``ts_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 2.35 to 18.46
     - M4 and M6
   * - east
     - ``req_out_tdata``, ``req_out_tkeep``, ``req_out_tlast``,
       ``req_out_tid``, ``req_out_tvalid``, ``req_out_tready``
     - 118.56 to 191.83
     - M4 and M6
   * - east
     - ``rsp_in_tdata`` and ``rsp_in_tkeep`` by 64-bit word, each word's
       eight keep bits after its data, then ``rsp_in_tlast``,
       ``rsp_in_tvalid``, ``rsp_in_tready``
     - 2.26 to 118.44
     - M4 and M6
   * - top
     - ``VDD``, ``VSS``
     - M9 straps over the whole core
     - M9

The west side has 850 signal pins and the east side 1,164. The request
pass-through runs straight across the block, so ``req_in_`` and ``req_out_``
sit at the same height on opposite sides.

Clocks
------

``core_clk`` and ``cfg_clk`` enter together near the middle of the west edge
and must come from one source at 2:1 with rising edges aligned, because the
block times the paths between the two domains as synchronous. ``ts_clk`` is
asynchronous to both, and ``scan_clk`` runs only in scan shift. Each clock
passes a test clock mux at its pin and then the block's own tree.

The insertion delay is the arrival of the rising edge at the registers,
counted from the clock pin, late and with the 5% late derate. The load
generator and the transport engine balance their own registers to the mean
below, because every port budget counts from the mean arrival at the port
registers. The cap of 350 ps applies to every sink at both corners.

.. list-table:: Clock insertion (route-13, extracted parasitics, clock report of signoff-12)
   :header-rows: 1

   * - Clock
     - Frequency
     - Mean at SS
     - Latest at SS
     - Mean at FF
     - Latest at FF
   * - ``core_clk``
     - 1.125 GHz
     - 307.4 ps
     - 341.5 ps
     - 223.3 ps
     - 245.7 ps
   * - ``cfg_clk``
     - 562.5 MHz, 2:1 from ``core_clk``
     - 304.6 ps
     - 313.2 ps
     - 178.9 ps
     - 181.9 ps
   * - ``ts_clk``
     - 156.25 MHz, asynchronous
     - padded to the ``core_clk`` target, not reported
     -
     -
     -
   * - ``scan_clk``
     - 100 MHz, shift only
     - reaches every flop through the test clock muxes
     -
     -
     -

Inside the block, the table banks and the context SRAM are clocked early on
purpose. The skew schedule view lists every offset group with its intended
offset and the earliest, mean and latest arrival at its SRAM clock pins and
its adjacent registers, at SS and at FF. None of this is visible at the
ports, but a chip-level check that reads the netlist and parasitics will find
those SRAM clock pins early, as the schedule intends.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the port registers, for inputs as input delay and for outputs as output
delay, with 0 as the minimum. The constraints assume a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, and the
chip must not be worse than that.

.. list-table:: Port budgets (functional constraints)
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``req_in_*``, ``req_out_tready``
     - ``core_clk``
     - 360 ps
     - 400 ps (``req_in_tready``)
   * - ``req_out_*``
     - ``core_clk``
     -
     - 400 ps
   * - ``rsp_in_*``
     - ``core_clk``
     - 400 ps
     - 400 ps (``rsp_in_tready``)
   * - ``vrd_*``
     - ``core_clk``
     - 450 ps (``vrd_ready``)
     - 450 ps
   * - ``axil_*``
     - ``cfg_clk``
     - 710 ps
     - 710 ps
   * - ``ts_time``
     - ``ts_clk``
     - 3.2 ns, half a period
     -
   * - ``scan_in``, ``scan_out``, chains 0 to 13
     - ``core_clk``, functional mode
     - 444.45 ps, half a period
     - 444.45 ps
   * - every data port in scan shift
     - ``scan_clk``
     - 4.0 ns, 40% of the period
     - 4.0 ns

Scan chain 14 is timed against ``cfg_clk`` and chain 15 against ``ts_clk``,
each at half of its period. The reset pins are asynchronous and bounded to
one ``core_clk`` period from the pin to the first synchronizer stage.

Resets
------

Each functional domain has its own active-low reset pin, sampled by a
two-flop synchronizer in its own domain. The resets need no order among
themselves. Each may be asserted and released alone, and the block holds its
ports closed until the logic behind them is ready (callanish-rv interface,
Resets and restart). At power-up the chip can release all three together.
The block is ready for traffic once STATUS bit 0 (core out of reset and the
clearing walk done) and bit 1 (time valid) are set, and software configures
the streams over AXI4-Lite after ``cfg_rst_n`` is released.

.. list-table:: Reset pins
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles
   * - ``ts_rst_n``
     - ``ts_clk``
     - 4 ``ts_clk`` cycles

What each reset clears is in the callanish-rv specification, section Clocks
and resets. The clocks must run during reset, because each reset acts
through its synchronizer and the synchronous resets behind it.

Test
----

.. list-table:: Test controls and scan chains (route-13)
   :header-rows: 1

   * - Item
     - Function
   * - ``test_mode``
     - selects ``scan_clk`` at the test clock mux of every tree, and is 0 in
       the functional mode
   * - ``scan_en``
     - shift enable of every scan flop and of every clock gate, and is 0 in
       the functional mode
   * - ``scan_clk``
     - clocks every flop in shift, 100 MHz
   * - chains 0 to 13
     - ``core_clk`` flops, 1,382 or 1,383 each, ``scan_in[i]`` to
       ``scan_out[i]``
   * - chain 14
     - 375 ``cfg_clk`` flops
   * - chain 15
     - 98 ``ts_clk`` flops

Every one of the 19,834 flops is an SDFH scan flop with QN only, so a chain of
odd length inverts its data. No chain crosses a domain, and none starts or
ends on a synchronizer's first stage. In scan shift ``test_mode`` and
``scan_en`` are both 1. The shift simulation through all sixteen chains
passes on route-13's final netlist (1,639 cycles, signoff-12).

Power
-----

VDD and VSS reach the block on its M9 straps, 2 um wide and 8 um apart for
each net, running north to south. Below them M8 runs east to west, a rail
0.2 um wide over every cell rail and, across the macro row in the north, a
line of each net 0.3 um wide every 0.768 um over the SRAMs' M4 supply pins,
so the block leaves little M8 free for the chip. Via stacks join M9 to the
rails, and the M8 lines to M9 and to the macros' pins.

A line is notched around the other net's via stacks with 80 nm of
clearance (callanish-rv specification, section Power grid and routing), and
the M8 and M9 spacing check (``make check-grid-spacing``) finds no gap under
the rules S.1 to S.5 on the whole die.

The drop analysis assumes flip-chip bumps over the block on a 50 um pitch,
VDD and VSS alternating, each feeding the M9 straps under a 16 um pad
(``signoff/callanish_rv.bumps.toml``, written by ``make bump-sources``). That
bump map is an assumption, and the chip's real one must be checked against
it. The limit of 3% static drop for each rail belongs to the block, and a
drop in the chip's own grid adds to it.

.. list-table:: Static drop with the SRAMs at the specification's power (estimates)
   :header-rows: 1

   * - Grid
     - Drop
     - Run
   * - M9 straps alone over the macro row (route-9)
     - 3.61% VDD, 3.42% VSS
     - sign-off on route-9 with SRAM views without power
   * - M8 lines over the macro row, 40 nm notches (route-10)
     - 2.19% VDD (15.3 mV), 2.34% VSS (16.4 mV)
     - signoff-8, the release run of release 1.0
   * - the same grid (route-11 after eco-6)
     - 2.20% VDD (15.4 mV), 2.35% VSS (16.4 mV)
     - signoff-9
   * - M8 lines with 80 nm notches (route-13, handed over)
     - 2.24% VDD (15.7 mV), 2.37% VSS (16.6 mV)
     - signoff-12

SRAM views
----------

The ten SRAMs (``fakeram_256x64``, ``fakeram7_64x256``,
``fakeregfile_128x64`` and ``fakeregfile_64x64`` from the ASAP7 platform)
have typical Liberty views only. Timing inside the block uses them at every
corner with a derate of 10% on their cell delays (0.90 early, 1.10 late) on
top of the 5% OCV derate that every cell gets. Every figure that passes
through a macro, its paths, its power and the drop, is therefore an estimate.
The timing models carry no derate at all, as below, so the chip applies its
own OCV to them.

Views
-----

``make views`` writes every view from the final database of the sign-off
run into ``build/callanish_rv/views/``, and ``make signoff`` runs it first.
The text views that integration reads directly are also kept in ``views/``
at the top of the repository, each naming its generator in its first line,
and the sign-off compares them with the ones it has just built. After a new
final database, ``make views-update`` copies the built ones over them.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - In ``views/``
   * - ``callanish_rv.odb``, ``callanish_rv.def``
     - the routed database
     - copies of the final stage's
     - no
   * - ``callanish_rv.gds``
     - the layout, streamed with the platform's layer map, with the SRAMs as
       abstracts without layout
     - copy of the GDS stage's
     - no
   * - ``callanish_rv.lef``
     - abstract with every pin and an obstruction on each layer from M1 to M9
     - flow/callanish_rv/views.tcl
     - yes
   * - ``callanish_rv.v``, ``callanish_rv.pg.v``
     - gate-level netlist, without and with supply pins, and without taps,
       fill and decap
     - flow/callanish_rv/views.tcl
     - no
   * - ``callanish_rv_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each
     - flow/callanish_rv/views.tcl, one session a corner
     - yes
   * - ``callanish_rv_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics, the same in all three, since ASAP7 has one set
       of extraction rules
     - flow/callanish_rv/views.tcl, one session a corner
     - no
   * - ``callanish_rv.func.sdc``, ``callanish_rv.shift.sdc``
     - the constraints of each mode as the block was signed off, without the
       board's driving cell and load
     - flow/callanish_rv/views.tcl, one session a mode
     - yes
   * - ``callanish_rv.schedule.rst``, ``.csv``
     - the skew schedule, the ordinary sinks' arrival and skew, and the
       latest sink of each clock against the cap, at SS and FF
     - scripts/clock_report.tcl
     - yes

The constraint views name internal pins: each port delay counts from the
clock pin of the register nearest the mean arrival, as in the block's own
constraints. They suit a flat or hierarchical check with the netlist and
parasitics. A chip that uses the timing models times the ports from the
budgets above instead.

``make release-record`` lists every view with its size and SHA-256, as a
table for the run record of a release.

Timing models
-------------

Each model is written in an OpenROAD session that has only its own corner's
libraries loaded. With several corners loaded, the fast model gets the slow
clock-to-output, which would hide hold misses at the top. The constraints of
the model leave out the board's driving cell and load. The model writer
counts the clock port's driver into every arc. It also counts the board's
load into each output arc, to which the chip then adds its own, and with the
load left in, route-9's outputs came out 6 to 9 ps late at SS.

The model writer leaves out every derate, the SRAMs' 10% included, and gives
each input a setup and a hold check against its clock and each output one
clock-to-output arc, indexed by load. That arc is the latest arrival. The
model has no early clock-to-output, so hold on a path from a block output
into a chip register must not be signed off on the model alone. Use the
netlist and parasitics views for those paths, or allow the early margin that
the model check reports.

``make model-check`` compares each model with the flat block at its corner,
port by port, for every port of ``req_in_``, ``req_out_``, ``rsp_in_``,
``vrd_`` and ``axil_``. Both sides get the same constraints: the clocks at
their pins, port delays of 0 against the clock edge, 5 fF on every output,
and no derate or uncertainty. The flat side reads the views' database and
SPEF with that corner's libraries, and the model side reads the abstract and
the model under a one-instance top. A setup or hold check must agree within
0.5 ps, and a clock-to-output arc within 10 ps, because the model puts the
load at the output pin where the flat block has the internal wire's
resistance in between. ``make model-check-selftest`` moves one setup check
and one clock-to-output arc of a copy of the SS model by 20 ps and requires
the check to fail on both.

Both sides report the slack at every port, and the check takes the model's
slack less the flat block's. A positive difference on a clock-to-output arc
means the model has the output arrive earlier than the flat block does.

.. list-table:: Model check (route-13 views, make model-check in signoff-12)
   :header-rows: 1

   * - Corner
     - Setup and hold checks
     - Clock-to-output, model earlier by
     - Early output arrival, model later by
   * - SS
     - under 0.01 ps
     - 0.3 to 1.7 ps
     - 19 to 51 ps, and 142 ps on ``req_in_tready``
   * - TT
     - under 0.01 ps
     - 0.3 to 1.5 ps
     - 12 to 39 ps, and 100 ps on ``req_in_tready``
   * - FF
     - under 0.01 ps
     - 0.3 to 1.5 ps
     - 8 to 33 ps, and 75 ps on ``req_in_tready``

``req_in_tready`` is its own register ANDed with the core's readiness flags,
so its earliest and latest arrivals are far apart. Every port buffer stands
within 20 um of the point of the core nearest its pin that no macro covers
(the timing ECO's check), so little wire lies between an output buffer and
its pin. ``rsp_in_tready``'s buffer stands 3.8 um from its pin, centre to
centre.
