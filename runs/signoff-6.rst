Sixth full sign-off run: route-9
================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the clean clone of
route-9 (route-9.rst: route-8's routed database with the ECO of 6bc8326),
twice. The command took 62 min and then 71 min on 8 jobs, beside the
detailed route of a power-grid trial on 8 threads (grid-4.rst). Its figures
are in runs/signoff.csv; both runs gave the same ones.

The first run (commit 6bc8326) passed every timing item and failed only on
the pending row that still stood for the shift-mode hold miss::

    SIGNOFF FAIL callanish_rv (not signed off): 25 passed; failed: slack; open: ir
    fail pending/*: nothing fails under the pending row callanish_rv:slack: remove the row
    fail drop/VDD: 15.451 % (at most 3), 108 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    fail drop/VSS: 14.402 % (at most 3), 101 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)

The row was removed (bbb4ae9) and the command run again on the same
database (b6cd80a), with the result below.

::

    SIGNOFF OPEN callanish_rv (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
    OPEN  ir           0 of 2 items passed
    fail drop/VDD: 15.451 % (at most 3), 108 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    fail drop/VSS: 14.402 % (at most 3), 101 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)

Every check but the drop passes. The drop stands in the pending list: the
check counts each SRAM at its Liberty power plus the specification's
estimate, and at the specification's power alone the committed grid's
estimate is 3.50%, still over 3% (grid-3.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-8)
     - signoff-6 (route-9)
   * - setup, func, SS / TT / FF
     - +0.3 / +96.2 / +142.3 ps
     - +0.3 / +97.2 / +142.2 ps
   * - hold, func, SS / TT / FF
     - +19.1 / +10.2 / +3.2 ps
     - +19.1 / +10.2 / +3.3 ps
   * - setup, shift, SS / TT / FF
     - +796.8 / +823.7 / +837.1 ps
     - +796.8 / +823.7 / +837.1 ps
   * - hold, shift, SS / TT / FF
     - +1.2 / +7.0 / -2.1 ps
     - +1.2 / +7.0 / +2.6 ps
   * - drop, VDD / VSS
     - 15.5% / 14.4%
     - 15.5% / 14.4%
   * - power at the workload
     - 120.1 mW (SRAMs 71.8, clock 17.4, leakage 1.5)
     - 120.1 mW (SRAMs 71.8, clock 17.4, leakage 1.5)
   * - wire length
     - 750,781 um
     - 750,787 um

The worst shift-mode hold path at FF is now ``scan_in[10]`` into
``u_req_path.pin_beat[413]_reg/SI`` (+2.6 ps); ``scan_in[0]`` with its new
hold buffer is no longer among the worst. The worst functional setup path
is still ``req_out_tready`` into ``u_otable.slot_valid[335]_reg/D``, at
+0.26 ps.

Routing (0 opens, 0 shorts, 0 router markers), DRC (no marker outside the
16 rules that stock blocks break, 92 of 456 windows), LVS, electrical (no
pin over its slew or capacitance limit), the gate-level runs (24 of 24),
power, equivalence, RTL match, crossings, clocks, coverage (99.4% of lines,
98.0% of branches) and mutants (96.7%, 100% in control) passed. Antenna is
not applicable: the kit has no antenna rules. The lock check had nothing to
compare in the clone, which has no locked copy beside it; CI compares it.

``make signoff``'s own steps on the final database: the clock report passed
52 of 52 lines (core_clk 301.3 ps at SS and 220.4 ps at FF, cfg_clk 310.0
and 182.6 ps, skew with cfg_clk 49.7 and 66.3 ps, latest sink 328.3 ps at
SS and 239.6 ps at FF, hold buffers 3.90% of cell area, SLVT 5.64% of
cells), the floorplan check passed 20 of 20, and the scan shift simulation
passed::

    SCAN PASS: 16 chains, 19769 flops, 1635 cycles

and the views step wrote 11 of 11 files. ``make signoff`` failed, as it
must while the command gives OPEN rather than PASS.

The first run's ``make`` was still writing the views when the second was
started in the same build folder. The two did not share a stage: the
second was in the sign-off command, which reads the final database and
GDS only. The first one's views line, written into the second one's fresh
summary file, was deleted by hand before the second reached its own
steps, whose lines are those above.

The figures that rest on the SRAMs (their paths, power and drop) are
estimates, since the SRAMs have typical views only.
