Callanish-rv integration notes
==============================

callanish-rv is delivered as one hardened block, ``callanish_rv``, with ten
SRAM macros inside it. The chip carries eight copies, one for each port. This
note is for whoever places the block and closes the chip around it. The
ports, registers and their behaviour are in the callanish-rv interface, and
the floorplan and clocking in the callanish-rv specification.

Views
-----

``make views`` writes the views from the final database into
``build/callanish_rv/views/``. Every view comes from the same database as the
GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``callanish_rv.gds``
     - the layout, streamed with the platform's layer map; the SRAMs are
       abstracts without layout
   * - ``callanish_rv.lef``
     - abstract with every pin and an obstruction on each layer from M1 to M9
   * - ``callanish_rv.v``, ``callanish_rv.pg.v``
     - gate-level netlist, without and with supply pins; taps, fill and decap
       are left out
   * - ``callanish_rv_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each
   * - ``callanish_rv_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics
   * - ``callanish_rv.sdc``
     - the functional constraints that the timing models were written with

Each timing model is written in an OpenROAD session that has only its own
corner's libraries loaded. With several corners loaded, the fast model gets
the slow clock-to-output, which would hide hold misses at the top. The models
are written from constraints without ``set_driving_cell``, because the model
writer counts the clock port's driver into every arc; the chip adds its own
drivers. Timing inside the block rests on the SRAMs' typical views with a 10%
derate at every corner, so every figure that passes through a macro is an
estimate.

Placement and pins
------------------

The block is a rectangle with west and east as the long sides. The request
input, the verdict output, AXI4-Lite, time, clocks, resets and scan pins are
on the west side, and the request output and response input on the east
side. There are no pins on north or south. Pins are on M4 and M6. Signal
routing inside the block uses M1 to M7, so the chip may route over it only on
M8 and M9, where the block's own power mesh runs.

Clocks
------

``core_clk`` and ``cfg_clk`` enter together near the middle of the west
edge and come from one source at 2:1 with rising edges aligned. The chip's
clock tree must deliver them with that alignment, because the block times
the paths between the two domains as synchronous. ``ts_clk`` is
asynchronous, and ``scan_clk`` runs only in scan shift. Insertion delay from
each clock pin to the registers is held to 350 ps at SS, which the generator
and the transport engine balance to. The measured insertion and the SRAM
clock offsets are in the README and the clock report of the sign-off run.

Power
-----

VDD and VSS reach the block on its M9 straps, 2 um wide and 8 um apart for
each net, running north to south. The drop analysis assumes flip-chip bumps
over the block on a 50 um pitch, VDD and VSS alternating, each feeding the M9
straps under a 16 um pad (``signoff/callanish_rv.bumps.toml``). That bump map
is an assumption, and the chip's real one must be checked against it. The
limit of 3% static drop for each rail belongs to the block; a drop in the
chip's own grid adds to it.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every flop is clocked
by ``scan_clk`` through the test clock mux at the root of each tree. There
are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``: 14 in
``core_clk``, one in ``cfg_clk`` and one in ``ts_clk``. In the functional
mode ``test_mode`` and ``scan_en`` must be held at 0.
