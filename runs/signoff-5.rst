Fifth full sign-off run: route-8
================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the clean clone of
route-8 (route-8.rst, commit 0494579 with the ECO of e8a32c1). The command
took 68 min on 8 jobs. Its figures are in runs/signoff.csv.

::

    SIGNOFF OPEN callanish_rv (not signed off): 25 passed; open: ir, slack
    fail hold/shift/FF: -0.002097 ns (at least 0), scan_in[0] to
      u_lane_array.full.lane[6].u_lane.round[2].stage.a_out[61]_reg/SI; 1 of 42126 endpoints miss
    fail drop/VDD: 15.451 % (at most 3), 108 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    fail drop/VSS: 14.402 % (at most 3), 101 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)

Timing passes 35 of its 36 items. The one miss is the scan input that the
ECO's shift view also left at -1.0 ps, and the AXI4-Lite input misses of
signoff-4 are gone at SS (+1.2 ps), since the cfg_clk tree no longer runs
past its functional order in shift. Setup passes at +0.3 ps, where the
ECO's own timing read -2.1 ps on its SPEF, so on this layout sign-off read
setup 2.4 ps above the ECO, where on route-6 it read 1.4 ps below.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (route-7)
     - signoff-5 (route-8)
   * - setup, func, SS / TT / FF
     - +5.9 / +98.6 / +145.0 ps
     - +0.3 / +96.2 / +142.3 ps
   * - hold, func, SS / TT / FF
     - +12.3 / +6.1 / +1.2 ps
     - +19.1 / +10.2 / +3.2 ps
   * - setup, shift, SS / TT / FF
     - +798.5 / +824.8 / +838.2 ps
     - +796.8 / +823.7 / +837.1 ps
   * - hold, shift, SS / TT / FF
     - -4.9 / +0.3 / -2.0 ps
     - +1.2 / +7.0 / -2.1 ps
   * - shift hold endpoints missing (SS, FF)
     - 5, 2
     - 0, 1
   * - drop, VDD / VSS
     - 15.5% / 14.4%
     - 15.5% / 14.4%
   * - power at the workload
     - 120.1 mW
     - 120.1 mW (SRAMs 71.8, clock 17.4, leakage 1.5)
   * - wire length
     - 752,131 um
     - 750,781 um

Routing, DRC (no marker outside the 16 rules that stock blocks break, 92 of
456 windows), LVS, electrical, gate-level runs (24 of 24), power,
equivalence, RTL match, crossings, clocks, coverage (99.4% of lines, 98.0%
of branches) and mutants (96.7%, 100% in control) passed.

The project's steps were run on the final database beside the command,
from a second make in the same build folder: the floorplan check passed 20
of 20 and the scan shift simulation passed::

    SCAN PASS: 16 chains, 19769 flops, 1635 cycles

That second make raced the first on the synthesis stamp, which made one of
them synthesise again (the same netlist, byte for byte) and stopped its
clock report. ``make signoff``'s own clock report then passed 52 of 52
lines: core_clk 301.3 ps at SS and 220.4 ps at FF, cfg_clk 309.9 and
182.5 ps, skew with cfg_clk 49.7 and 66.3 ps, latest sink 328.3 ps, hold
buffers 3.90% of cell area, SLVT 5.64% of cells. Its floorplan check passed
20 of 20 too, its scan shift simulation passed, and the views step wrote 11
of 11 files. ``make signoff`` failed, as it must while the command does not
pass. Two makes in one build folder race on the stamps, so the
project's steps are best left to ``make signoff``.

The figures that rest on the SRAMs (their paths, power and drop) are
estimates, since the SRAMs have typical views only.
