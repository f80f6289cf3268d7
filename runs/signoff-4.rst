Fourth full sign-off run: route-7
=================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the clean clone of
route-7 (route-7.rst, commit b1ceaf5). The command took 70 min on 8 jobs,
with the next route's tree and global route stages running beside it. Its
figures are in runs/signoff.csv.

::

    SIGNOFF OPEN callanish_rv (not signed off): 25 passed; open: ir, slack
    fail hold/shift/SS: -0.004918 ns (at least 0), axil_wdata[18] to
      u_axil_regs.wdata_q[18]_reg/D; 5 of 42126 endpoints miss, by 0.01337 ns in all
    fail hold/shift/FF: -0.001958 ns (at least 0), scan_in[9] to
      u_req_path.pin_beat[502]_reg/SI; 2 of 42126 endpoints miss, by 0.002763 ns in all
    fail drop/VDD: 15.46 % (at most 3), 108 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    fail drop/VSS: 14.408 % (at most 3), 101 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)

Setup passes in both modes at every corner for the first time, and the
functional mode passes hold at every corner. Shift-mode hold misses on
seven port paths (route-7.rst), against 196 endpoints in signoff-3. The
register bank's paths into the context store, which failed by 11.7 ps
there, are gone. Routing, DRC (no marker outside the 16 rules that stock
blocks break, 92 of 456 windows), LVS, electrical, gate-level runs (24 of
24), power, equivalence, RTL match, crossings, clocks, coverage and mutants
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-6)
     - signoff-4 (route-7)
   * - setup, func, SS / TT / FF
     - -1.2 / +91.0 / +135.2 ps
     - +5.9 / +98.6 / +145.0 ps
   * - hold, func, SS / TT / FF
     - +14.2 / +8.5 / +1.9 ps
     - +12.3 / +6.1 / +1.2 ps
   * - setup, shift, SS / TT / FF
     - +797.8 / +825.8 / +839.5 ps
     - +798.5 / +824.8 / +838.2 ps
   * - hold, shift, SS / TT / FF
     - -2.3 / +8.5 / -11.7 ps
     - -4.9 / +0.3 / -2.0 ps
   * - shift hold endpoints missing (SS, FF)
     - 1, 195
     - 5, 2
   * - drop, VDD / VSS
     - 15.5% / 14.4%
     - 15.5% / 14.4%
   * - power at the workload
     - 120.0 mW
     - 120.1 mW (SRAMs 71.8, clock 17.4, leakage 1.5)
   * - wire length
     - 750,740 um
     - 752,131 um
   * - coverage, lines / branches
     - 99.4% / 98.0%
     - 99.4% / 98.0%
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%

The project's steps after the command: the clock report passed 52 of 52
lines (core_clk 301.8 ps at SS and 220.6 ps at FF, cfg_clk 309.5 and
182.3 ps, skew with cfg_clk 50.2 and 68.5 ps, latest sink 328.6 ps, hold
buffers 3.92% of cell area, SLVT 5.67% of cells), the floorplan check 20
of 20, and the scan shift simulation passed::

    SCAN PASS: 16 chains, 19769 flops, 1635 cycles

The views step wrote 11 of 11 files. ``make signoff`` took 1 h 24 min in
all and failed, as it must while the command does not pass.

The IR drop row stays open with the cause given in signoff/pending. The
figures that rest on the SRAMs (their paths, power and drop) are estimates,
since the SRAMs have typical views only.
