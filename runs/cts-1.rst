First clock tree with the stock builder
=======================================

The first clock tree stage (``make cts``: flow/callanish_rv/cts.tcl) on the
placement with scan chains (place-3, cc2d46a), with the tree builder's own
structure: BUFx12 LVT buffers, sink clustering of 30 cells within 60 um, the
M5 clock wire setting, the fifteen SRAM clock pins taken off the macro tree
and fed each by its own BUFx12 from the nearest ungated register leaf, then
the SDC read again with the tree built, setup and hold repair, and detailed
placement. It ran in 11 minutes 32 seconds on 6 threads. The project's clock
report (``make clock-report``, scripts/clock_report.tcl) measured it; the
figures are late, derated arrivals from the clock port.

.. list-table::
   :header-rows: 1

   * - Target
     - SS
     - FF
   * - core_clk mean insertion (at most 350 ps)
     - 397.3 ps, fail
     - 234.4 ps
   * - cfg_clk mean insertion
     - 290.1 ps
     - 156.7 ps
   * - core_clk skew (80 ps)
     - 97.4 ps (355 to 452), fail
     - 62.7 ps
   * - cfg_clk skew
     - 25.1 ps
     - 12.8 ps
   * - core_clk and cfg_clk together (80 ps)
     - 175.7 ps, fail
     - 123.6 ps, fail
   * - SRAM clock pins against the mean (120 ps either way)
     - +10 to +98 ps
     - +3 to +72 ps
   * - hold buffers (under 8% of cell area)
     - 7.03% (15,824 cells, 1,154 of 16,410 um2)
     -

::

    after the tree:   setup WNS -248.5 ps TNS -24.1 ns (SS), hold -84.2 ps (FF)
    after the stage:  setup WNS -40.4 ps TNS -0.67 ns (SS), hold -31.0 ps (FF)
    utilization 56.2%

Why it misses
-------------

The builder puts the 166 clock gates on a tree of their own, so gated
registers sit behind the macro tree, the gate and a subtree, and the
ungated tree is padded with three delay buffers to match; the clock port
(47 ps) and the test clock mux (31 to 37 ps) come on top. The gates are
clocked about 200 ps before their registers, and the gating checks are the
worst setup paths after the tree. cfg_clk is not padded to core_clk (107 ps
apart at SS). The SRAMs land late rather than on the planned early offsets,
which leaves the hold misses at the table SRAMs' write-data pins. Hold
repair ran with ``scan_en`` held at 0, so shift-mode hold is not repaired.

What follows
------------

The plan's structure: a trunk from each clock mux to the core centre and an
H-tree of BUFx12 on M5 to M7 with a double-width, double-spacing rule,
registers and gate clock pins moved onto its taps and the tree built with
``-clk_nets`` on the tap nets, the gates at one level from the leaves with
the ungated branches padded to match, the table and context SRAM pins moved
early by up to 120 ps with ``insert_buffer -load_pins``, cfg_clk padded to
core_clk, and a shift-mode hold pass. The report still lacks the offset
groups' intended-against-achieved lines and the clock-pin slew.
