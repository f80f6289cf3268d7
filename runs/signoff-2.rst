Second full sign-off run: route-4
=================================

``make signoff SIGNOFF_ARGS=--record`` in the clean clone of route-4
(route-4.rst: commit 87e7ae8 through detailed route, the ECO and final
stages of 0c81d2e), on 4 jobs. The sign-off command took 2 h 4 min, most of
it in the gate-level, power, drop and DRC checks; the project's steps
followed. Its figures are in runs/signoff.csv.

::

    SIGNOFF FAIL callanish_rv (not signed off): 22 passed; failed: drc, clocks;
      open: ir, slack, electrical
    fail setup/func/SS: -0.017797 ns (at least 0), u_req_path.stamp_beat[2]_reg/QN to
      u_req_path.u_gate_stamp.u_icg_135/ENA; 80 of 42194 endpoints miss, by 0.7407 ns in all
    fail hold/shift/FF: -0.01088 ns (at least 0), u_axil_regs.g_reg[6].g_byte[0].byte_q[7]_reg/QN
      to u_ctx_store.slot_data[135]_reg/D; 156 of 42190 endpoints miss, by 0.6195 ns in all
    fail slew/func/SS: 61 pins over; worst u_req_path.g_sequence[15].u_gate.u_icg_480/SE
      0.4091 ns (at most 0.32)
    fail drop/VDD: 15.469 % (at most 3), 108 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    fail drop/VSS: 14.423 % (at most 3), 101 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)

DRC and clocks failed only because their pending rows had nothing left
under them, so those rows are gone: the deck found no marker outside the 16
rules that stock blocks also break (92 of 456 windows), and the clock slew
of route-1 is gone with the planned tree. Routing (0 router markers, no
opens or shorts), LVS, gate-level runs (24 of 24), power, equivalence, RTL
match, crossings, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-1, stock tree)
     - signoff-2 (route-4, planned tree)
   * - setup func SS / TT / FF
     - -18.8 / +116.7 / +173.2 ps
     - -17.8 / +115.8 / +161.3 ps
   * - hold func SS / TT / FF
     - +0.9 / -1.2 / -3.2 ps
     - +16.9 / +8.9 / +0.5 ps
   * - setup / hold shift (SS / FF)
     - +776.9 / -213.5 ps
     - +776.1 / -10.9 ps
   * - router markers, DRC markers judged, LVS
     - 0, 25, pass
     - 0, 0, pass
   * - power at the workload (SRAMs)
     - 110.2 mW (71.8)
     - 119.3 mW (71.8), clock 17.4 mW
   * - IR drop VDD / VSS
     - 17.5% / 19.5%
     - 15.5% / 14.4%
   * - utilization
     - 56.4%
     - 53.0%

The project's steps of ``make signoff`` on the same database:

- clock report (extracted parasitics): 51 PASS, 1 FAIL. Insertion 303.7 ps
  at SS and 220.4 ps at FF on core_clk, 290.4 / 171.3 ps on cfg_clk; skew
  63.8 ps at SS and 44.3 ps at FF on core_clk, and 87.3 ps with cfg_clk at
  FF (FAIL); table -78.6 to -72.3 ps and context -84.8 ps at SS against -80;
  latest sink 346.0 ps; SLVT 5.54%; hold buffers 4.26% of the cell area.
- floorplan check: 20 of 20, utilization 53.0%.
- scan shift simulation: failed to build, since the planned tree leaves
  every clock gate an ICGx4 SLVT and the bench had a model of ICGx1 RVT
  only. With a model under each master in the netlist (2a7802f) it passes on
  the same database: 16 chains, 19,763 flops, 1,634 cycles.
- views: 11 of 11 files (abstract LEF, netlists with and without supplies,
  SDC, Liberty and SPEF at SS, TT and FF, GDS). Each corner's session reads
  setup -17.8 / +111.0 / +145.1 ps and hold +13.7 / +8.9 / +0.5 ps at SS,
  TT and FF.

``make signoff`` ended with 2 of its 5 steps passed (floorplan and views):
the sign-off command on its stale pending rows, the clock report on the
skew line, and the scan simulation before its model fix.

The one setup path crosses the die: the stamp register in the west launches
at 333.4 ps, and the copy of ``u_gate_stamp`` that clocks the stamp
register's eastern bits is clocked at 207.7 ps with the early derate (22.1
ps of it common path), since its branch of the tree is faster and a clock
gate sits a level above its registers. Shift hold misses are paths between
registers of the AXI4-Lite block and the context store, which the ECO does
not repair since it repairs functional hold only. The slew misses are on
scan_en at the SE pins of the clock-gate copies that the tree made after
placement's repair.
