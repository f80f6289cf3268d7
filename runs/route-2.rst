Second routed layout: planned tree, configured copy, 2 um M9 straps
===================================================================

Commit 969f8bb: the planned clock tree of cts-2.rst at the fixed outline,
the response path's local copy of the configured bits (d03f62c), and M9
straps 2 um wide (grid-1.rst), moved 1 um east so that no strap edge lands
on a channel's rail ends. Every stage ran from synthesis in a clean clone
on 8 threads.

The first try of this floorplan, with the straps at the old offset, stopped
in placement's grid check: a VSS strap overlapped the rails of the channel
east of the table banks by 0.3 um, pdngen placed no via there (PDN-0110)
and did not repair the channel either::

    [WARNING PDN-0110] No via inserted between M2 and M9 at (139.8600, 193.3120) - (140.1600, 193.3280) on VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

Floorplans at offsets of 0, 0.5, 1.0, 1.5 and 2.0 um gave two channels that
pdngen could not repair, 77 and 87 rail ends without a via, and at 2.0 um
none, with both nets passing check_power_grid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Utilization
   * - placement (ideal clocks)
     - -11.9 ps / -0.25 ns
     - -10.3 ps
     - 49.6%
   * - clock tree, after repair in both modes
     - -46.4 ps / -12.10 ns
     - +2.6 ps
     - 53.1%
   * - global route, after repair
     - -43.4 ps / -0.21 ns
     - +3.9 ps
     - 53.2%

Global routing used 24.1% of the resources with no overflow (M2 44.8%, M3
43.1%, M4 32.2%). The clock-tree stage's setup repair stopped after 1,200
moves with 643 endpoints still failing (cts-2 made 3,600), and global
route's repair took them to seven. The worst is still the configured lookup
on the response header's stream bits::

    -43.4 ps  rsp_in_tdata[57] to u_rsp_path.iss_configured_reg
    -10.6 ps  u_req_path.stamp_beat[1]_reg to u_req_path.g_in_skid[1].u_gate.u_icg_723

The local copy took the configured flops out of the path but not the
select's fan-out and the 64-way select, about 400 ps from the pin, and the
register is clocked early: 234.8 ps at SS early against a mean of 313.5 ps
late at the port registers. Its output feeds the table and context SRAM
addresses in the next cycle, which are clocked 80 ps early, so no clock
offset helps both sides. The lookup has to leave the pin path.

On the clock-tree database, the port registers of core_clk arrive at SS
between 281.6 and 342.9 ps against a mean of 312.7 ps (3,783 registers), so
none is further than 31 ps from the mean, inside the 5% of the period that
sign-off allows.

Detailed route (stopped)
------------------------

The detailed route ran 2 h 15 min on 8 threads (peak 42 GB) and came down
to 40 markers by its 5th iteration, 39 of them "Rect Only" on M5 and one
metal spacing on M3, then stayed between 40 and 65 through the 17th::

    [INFO DRT-0199]   Number of violations = 40.
    Viol/Layer          M3     M5
    Metal Spacing        1      0
    Rect Only            0     39

route-1, with 1.2 um straps, reached 0 by its 17th iteration. It was
stopped there, since the remaining 47 iterations would have taken about 90
minutes and the RTL had changed since (ab79106), and the machine was needed
for the flow of that change and the CI run. No routed database was saved.
Every grid of the runs so far, this one, route-1's and the 1.6 um trial,
draws its M4 to M9 stacks with M5 and M6 landings of two different via
shapes at the same point (a cross, not a rectangle), so those landings alone
do not explain the markers. The router writes its marker report only when it
ends, so where they sit was not seen.

Clock tree
----------

The clock report on the clock-tree database (estimated parasitics,
``scripts/clock_report.tcl``) gave 52 PASS and 0 FAIL:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion, core_clk / cfg_clk
     - 318.1 / 308.0 ps
     - 230.2 / 180.1 ps
   * - skew, core_clk / with cfg_clk
     - 51.0 / 51.0 ps
     - 31.9 / 70.5 ps
   * - table SRAMs (intended -80 at SS)
     - -94.9 to -76.9 ps
     - -64.9 to -48.4 ps
   * - context SRAM
     - -81.2 ps
     - -62.3 ps
   * - histogram and statistics SRAMs (intended 0)
     - +5.3 to +18.3 ps
     - +7.5 to +11.7 ps
   * - latest sink (cap 350 ps)
     - 347.6 ps
     - 248.8 ps

SLVT cells are 5.82% of the cells and hold buffers 4.14% of the cell area.
The latest sink is 2.4 ps under the cap, closer than cts-2's 5.5 ps.
