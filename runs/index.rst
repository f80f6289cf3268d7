Runs
====

Each run that decided something has its record here. Slack is at the slow
corner (SS, 0.63 V, 100 C) in the functional mode with ideal clocks until the
clock tree exists; hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis, LANES 8, 7, 6
     - 94b7918
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,926 / 16,729 / 15,634
     - trial-synthesis.rst
   * - first placement
     - parent of 67d955a
     - detailed placement
     - -52.6
     - -36.1
     - -14.0
     - 0
     - n/a
     - 15,981
     - place-1.rst
   * - scan stitching and shift simulation
     - 9529b8c (RTL before the timing fixes)
     - scan stage, placement
     - -98.1
     - n/a
     - -10.7
     - 0
     - n/a
     - n/a
     - scan.rst
   * - placement after the RTL timing fixes
     - bb5d2d6
     - detailed placement
     - -13.0
     - -0.28
     - -14.0
     - 0
     - n/a
     - 14,754
     - place-2.rst
   * - CI dry run (make test, clean clone)
     - 9529b8c
     - scan stage, function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - function.rst
   * - placement with scan chains
     - cc2d46a
     - scan stage, detailed placement
     - -15.1
     - -0.21
     - -10.3
     - 0
     - n/a
     - 14,766
     - place-3.rst
   * - CI dry run (make test, clean clone)
     - cc2d46a
     - scan stage, function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - function.rst
   * - first clock tree (stock builder)
     - a087966 with the clock tree stage
     - clock tree, setup and hold repair
     - -40.4
     - -0.67
     - -31.0
     - n/a
     - n/a
     - 16,410
     - cts-1.rst
   * - CI dry run after the new bench checks
     - 9cd09c9
     - scan stage, function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - function.rst
   * - first routed layout (stock tree, old outline)
     - 1460f01 with the stock clock tree of cts-1
     - detailed route, GDS, full sign-off run
     - -18.8
     - -0.02
     - -3.2
     - 0
     - 0 router markers
     - 16,515 at global route
     - route-1.rst, signoff-1.rst
   * - placement at the fixed outline
     - c93473b
     - detailed placement
     - -11.7
     - -0.34
     - -10.6
     - 0
     - n/a
     - 14,774
     - place-4.rst
   * - planned clock tree at the fixed outline
     - 0b1921c
     - clock tree, setup and hold repair (func and shift)
     - -60.1
     - -1.94
     - 2.6
     - n/a
     - n/a
     - 16,187
     - cts-2.rst
   * - global route with the planned tree
     - 0b1921c
     - global route and repair
     - -53.1
     - -0.08
     - 5.0
     - 0
     - n/a
     - 16,214
     - cts-2.rst
   * - flow after the first sign-off fixes (configured lookup, ties, scan-in buffers)
     - a016adf
     - global route and repair
     - -62.7
     - -0.08
     - 5.0
     - 0
     - n/a
     - 16,108
     - cts-2.rst
   * - first timing ECO on the routed layout (failed)
     - 5d8a7bd on route-1
     - ECO repair (stopped, RSZ-0074)
     - -18.8
     - -0.02
     - -3.2
     - n/a
     - n/a
     - n/a
     - eco-1.rst
   * - power grid estimate for the macro row (VDD only, scratch session)
     - 0b1921c global-route database, grids of d03f62c
     - drop estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grid-1.rst
   * - timing ECO by threshold-flavour swaps
     - c5dfec5 on route-1
     - ECO, setup and hold swaps, no wire changed
     - +5.0
     - 0
     - -2.6
     - n/a
     - n/a
     - n/a
     - eco-2.rst
   * - planned tree with the configured copy and 2 um M9 straps
     - 969f8bb
     - global route and repair; detailed route stopped at 40 markers
     - -43.4
     - -0.21
     - 3.9
     - 0
     - n/a
     - 16,250
     - route-2.rst
   * - configured lookup off the pins
     - ab79106
     - global route and repair
     - -58.2
     - -7.23
     - 4.7
     - 0
     - n/a
     - 16,176
     - route-3.rst
   * - planned tree routed, skid gates from flops, tree at minimum width
     - 87e7ae8 (ECO script of 857cec1)
     - detailed route, ECO, GDS, full sign-off run
     - -17.8
     - -0.74
     - 0.5 (func); -10.9 (shift)
     - 0
     - 0 router markers, 0 DRC
     - 16,180
     - route-4.rst, signoff-2.rst
   * - crowded clock-tree taps split, on route-4's placement
     - 90a0bb7
     - clock tree
     - -26.8
     - -1.68
     - 3.2
     - n/a
     - n/a
     - 16,135
     - cts-3.rst
   * - input skid gates from flops and split taps
     - 90a0bb7
     - global route and repair
     - -28.8
     - -0.24
     - 4.9
     - 0
     - n/a
     - 16,199
     - route-5.rst
   * - setup and shift-mode hold by flavour, on route-4's routed database
     - a91138b
     - timing ECO
     - -0.3
     - -0.0004
     - 0.5 (func); 1.1 (shift)
     - n/a
     - n/a
     - 16,180
     - eco-3.rst
   * - cfg_clk one delay step past core_clk, ts_clk padded
     - 688fed3
     - clock tree
     - -7.5
     - -0.09
     - -3.2
     - n/a
     - n/a
     - 16,010
     - cts-4.rst
   * - M9 straps every 6 um, drop estimate on route-3's database
     - 688fed3
     - power grid estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grid-2.rst
   * - feed register, padded cfg_clk and ts_clk trees, flavour ECO
     - 688fed3
     - final database and GDS
     - 0.2
     - 0
     - 0.5 (func); 1.9 (shift)
     - 0
     - 0 router markers
     - 16,062
     - route-6.rst
   * - full sign-off of route-6
     - 688fed3
     - sign-off
     - -1.2
     - -0.008
     - 1.9 (func); -11.7 (shift)
     - 0
     - 0 router markers, 0 DRC
     - 16,062
     - signoff-3.rst
   * - ECO setup target 3 ps, on route-6's routed database
     - 36ed27f
     - timing ECO, partial sign-off (slack, electrical)
     - 1.7
     - 0
     - 1.9 (func); -11.7 (shift)
     - n/a
     - n/a
     - 16,062
     - eco-4.rst
   * - shift-mode hold repair with scan_en freed, on route-6's placement
     - 94abf1b
     - clock tree
     - -60.1
     - -4.01
     - -5.7
     - n/a
     - n/a
     - 16,052
     - cts-5.rst
   * - scan_clk padded ahead of the cfg_clk mux, shift repair with scan_en freed, on route-6's placement
     - b1ceaf5
     - clock tree
     - -7.5
     - -0.09
     - 4.1
     - n/a
     - n/a
     - 16,018
     - cts-6.rst
   * - M9 straps 1 um every 4 um, drop estimate on route-6's database
     - 688fed3 grid
     - power grid estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grid-3.rst
   * - scan_clk padding and gated registers in the shift repair
     - b1ceaf5
     - final database and GDS
     - 2.6
     - 0
     - 1.2 (func); -1.0 (shift, scan_en held)
     - 0
     - 0 router markers
     - 16,067
     - route-7.rst
   * - full sign-off of route-7
     - b1ceaf5
     - sign-off
     - 5.9
     - 0
     - 1.2 (func); -4.9 at SS, -2.0 at FF (shift)
     - 0
     - 0 router markers, 0 DRC
     - 16,067
     - signoff-4.rst
   * - scan_clk padding short of the functional order, ECO shift pass at both corners
     - 0494579 (ECO of e8a32c1)
     - final database and GDS
     - -2.1
     - -0.002
     - 2.8 (func); -1.0 (shift)
     - 0
     - 0 router markers
     - 16,063
     - route-8.rst
   * - M9 straps 1 um every 4 um, to global route
     - 0494579 with the grid settings changed
     - global route
     - -3.3
     - -0.009
     - 4.9
     - 0
     - n/a
     - 16,064
     - grid-3.rst
   * - full sign-off of route-8
     - 0494579 (ECO of e8a32c1)
     - sign-off
     - 0.3
     - 0
     - 3.2 (func); 1.2 at SS, -2.1 at FF (shift)
     - 0
     - 0 router markers, 0 DRC
     - 16,063
     - signoff-5.rst
   * - hold buffer on the last short scan input by ECO, incremental route
     - 0494579 (ECO of 6bc8326)
     - final database and GDS
     - -2.1
     - -0.002
     - 3.3 (func); 3.2 (shift)
     - 0
     - 0 router markers
     - 16,063
     - route-9.rst
   * - full sign-off of route-9
     - 0494579 (ECO of 6bc8326)
     - sign-off
     - 0.3
     - 0
     - 3.3 (func); 1.2 at SS, 2.6 at FF (shift)
     - 0
     - 0 router markers, 0 DRC
     - 16,063
     - signoff-6.rst
   * - M9 straps 1 um every 4 um, detailed route (killed, out of memory)
     - 6bc8326 with the grid settings changed
     - detailed route, iteration 8
     - -3.3 (global route)
     - -0.009
     - 4.9
     - 0
     - 31 router markers when killed
     - 16,064
     - grid-4.rst
   * - detailed-route memory, iteration 0 on route-8's global route with one change each
     - 0494579
     - detailed route, 10% of iteration 0
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 16,063
     - drt-memory.rst
   * - SRAM views without power, drop on route-9's database
     - 7bec4e6 with the SRAM views, on route-9 (0494579, ECO of 6bc8326)
     - partial sign-off (slack, power, ir, corners, parasitics, macros, electrical)
     - 0.3
     - 0
     - 3.3 (func); 1.2 at SS, 2.6 at FF (shift)
     - n/a
     - n/a
     - 16,063
     - sram-views.rst
   * - ECO checks on route-9's ECO databases, as they are and doctored
     - 0494579 (ECO of 6bc8326), checks in procs
     - ECO checks, 11 of 11 bad inputs caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco-checks.rst
   * - M8 lines across the macro band, drop estimate and global route
     - 7bec4e6 with the grid changed
     - global route
     - -2.8
     - -0.013
     - 3.8
     - 0
     - n/a
     - 16,063
     - grid-5.rst
   * - registered insert and M8 lines over the macro row, rebuilt from synthesis
     - 43d2fb1
     - GDS; ECO with 2 hold buffers and a whole-block reroute (0 markers, 34 iterations, 2 h 36 min, 38.6 GB) after two stops on DRT-1231
     - +0.7 (ECO view)
     - 0.0
     - 2.7
     - 0
     - 0 router markers
     - 16,093
     - route-10.rst
   * - seventh full sign-off, route-10
     - b57f19c
     - sign-off: SIGNOFF OPEN, 28 passed, slack open (shift hold at SS); drop 2.19% / 2.34%
     - +3.9
     - 0.0
     - 2.7 (func); -2.2 shift at SS
     - 0
     - DRC and LVS pass
     - 16,093
     - signoff-7.rst
   * - clock ECO on route-10, the ts_clk test clock mux in SLVT
     - 4a0befa
     - final database and GDS; one cell changed master, no wire changed
     - +3.9 (one-corner STA on sign-off's parasitics)
     - 0.0
     - 2.7 (func); +1.7 shift at SS
     - 0
     - n/a
     - 16,093
     - eco-5.rst
   * - eighth full sign-off, route-10 after its clock ECO, release 1.0
     - 5a6ca83
     - sign-off with --release: SIGNOFF PASS, 30 passed; make signoff 6 of 6; drop 2.19% / 2.34%
     - +3.9
     - 0.0
     - 2.7 (func); +1.7 shift at SS, +2.5 at FF
     - 0
     - DRC and LVS pass
     - 16,093
     - signoff-8.rst, release-1.0.rst
   * - response ready with a record slot a cycle ahead and AXI4-Lite valids checked, rebuilt from synthesis on 12 routing threads
     - 37cb3d4
     - GDS; timing ECO with 19 swaps, 1 scan-input hold buffer and a whole-block reroute (0 markers, 20 iterations, 2 h 19 min, 40.8 GB); detailed route before it 0 markers after 18 iterations, 2 h 15 min, 40.0 GB
     - -1.1 (sign-off's slack item, 35 of 36 passed; one endpoint)
     - -0.001
     - 2.9 (func); shift +3.4 at SS, -1.9 at FF (clock ECO's sessions, not sign-off's reference register)
     - 0
     - 0 router markers
     - 16,183
     - route-11.rst
   * - setup ECO on route-11's clock ECO database, and sign-off's electrical item alone
     - dfb6495
     - setup ECO, 3 swaps, no wire changed; electrical FAIL, 47 pins over the slew limit on two placement-buffer nets (worst 340.8 ps at FF)
     - +8.1 (setup ECO's one-corner session)
     - 0.0
     - 2.9
     - 0
     - n/a
     - 16,183
     - route-11.rst
   * - eco-6: route-11's timing ECO with slew buffers, clock ECO and setup ECO
     - 41c632a
     - GDS; 19 swaps, 1 scan-input hold buffer and 19 slew buffers, whole-block reroute (0 markers, 18 iterations, 1 h 58 min, 41.3 GB); setup ECO 1 swap; sign-off's electrical (13 of 13) and slack items pass alone
     - +5.1 (sign-off's slack item)
     - 0.0
     - 2.3 (func); shift +1.5 at FF, +5.4 at SS
     - 0
     - 0 router markers
     - 16,186
     - eco-6.rst
   * - ninth full sign-off, route-11 after eco-6
     - 9ed3bcb
     - sign-off with --release: SIGNOFF PASS, 30 passed; make signoff 5 of 6, model check FAIL on ``rsp_in_tready``'s clock-to-output arc (10.3 ps at TT, 11.1 ps at FF, against 10); drop 2.20% / 2.35%
     - +5.1
     - 0.0
     - 2.3 (func); shift +5.4 at SS, +1.5 at FF
     - 0
     - DRC and LVS pass
     - 16,186
     - signoff-9.rst
   * - eco-7: route-11's timing ECO with port buffers beside their pins, clock ECO and setup ECO
     - f8fd64f
     - GDS; eco-6's 19 swaps, hold buffer and 19 slew buffers, and 33 port buffers; whole-block reroute (0 markers, 17 iterations, 2 h 15 min, 40.8 GB); setup ECO 0 swaps; model check 45 of 45
     - +3.8 (final stage)
     - 0.0
     - 2.1
     - 0
     - 0 router markers
     - 16,190 (eco-6's 16,186.3 and 33 BUFx4 of 0.102 from the cell LEF)
     - eco-7.rst
   * - tenth full sign-off, route-11 after eco-7 (cut off)
     - 1b45cbf
     - views 16 of 16 and model check 45 of 45 pass; 16 of the command's items pass, slack 36 of 36; cut off by a machine replacement before the SDC audit's items and drc had passed, no SIGNOFF line
     - +3.8
     - 0.0
     - 2.1 (func and shift)
     - 0
     - not reached
     - 16,190
     - signoff-10.rst
   * - eleventh sign-off, make signoff from an empty build folder (stopped)
     - 993b71c
     - synthesis to global route equal to route-11's; detailed route 0 markers after 22 iterations (2 h 27 min), 749,058 um, not route-11's; timing ECO 24 swaps, 12 slew groups, 33 port buffers; stopped during the ECO's reroute, no verdict
     - +3.8 (ECO after its swaps)
     - 0.0
     - -6.8 (ECO after its swaps, before hold buffering and reroute)
     - 0
     - 0 router markers (first route)
     - 16,183 (global route)
     - signoff-11.rst
   * - route-12: route-11's flow rebuilt from an empty build folder (stopped)
     - ee2b188
     - synthesis to global route equal to route-11's; detailed route 0 markers after 18 iterations (2 h 12 min, 39.8 GB), 749,066 um, neither route-11's nor signoff-11's; timing ECO 20 swaps, 19 slew groups, 33 port buffers; stopped during the ECO's reroute, no final database, views or verdict
     - +3.5 (ECO after its swaps)
     - 0.0
     - -6.8 (ECO after its swaps, before hold buffering and reroute)
     - 0
     - 0 router markers (first route)
     - 16,183 (global route)
     - route-12.rst
   * - grid-6: band-line notches cleared to 80 nm, floating line ends left out
     - a3d89a0
     - floorplan; grid spacing check on its DEF
     - n/a
     - n/a
     - n/a
     - n/a
     - 898 M8 gaps under S.1 to S.5 before (188 under M8.S.5), 0 after (own check, whole die)
     - n/a
     - grid-6.rst
   * - route-13: main's flow with grid-6's band lines, timing, clock and setup ECOs
     - a869bd6
     - final database and views; model check 45 of 45
     - +3.8
     - 0.0
     - +2.1
     - 0
     - 0 router markers after the ECO's reroute; 0 grid gaps on the final GDS
     - 16,190 (16,183 at global route)
     - route-13.rst
   * - twelfth sign-off, route-13, release run
     - 4add584
     - make signoff, 7 of 7 steps; SIGNOFF PASS, 30 passed
     - +3.8
     - 0.0
     - +2.1
     - 0
     - 0 outside the stock rules (92 of 456 windows); 0 grid gaps (whole die)
     - 16,190
     - signoff-12.rst
