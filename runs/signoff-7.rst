Seventh full sign-off run: route-10
===================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the clean clone of
route-10 (route-10.rst) at b57f19c, with the shared lock beside it. The
build folder held route-10's databases up to the final one and its GDS, so
make redid only synthesis, whose netlist came out byte-identical after the
gearbox change (ac8d81c), and went on to the views and the sign-off. For
its first 80 minutes a dry run of the test command (flow steps and unit
benches) ran beside it at low priority.

Before this run, the command was run on the same database with
``--only slack,parasitics,corners,power,ir,electrical``, which gave the
slack line below, and the miss went into signoff/pending (b57f19c). So the
best verdict that this run can give is OPEN.

Timing
------

Every timing item passes but one::

    OPEN  slack        35 of 36 items passed, 661 s
    fail hold/shift/SS: -0.002173 ns (at least 0), ts_time[2] to u_time_sync.time_q[2]_reg/D; 4 of 42222 endpoints miss, by 0.004077 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (route-9)
     - signoff-7 (route-10)
   * - setup, func, SS / TT / FF
     - +0.3 / +97.2 / +142.2 ps
     - +3.9 / +99.8 / +140.3 ps
   * - hold, func, SS / TT / FF
     - +19.1 / +10.2 / +3.3 ps
     - +17.5 / +10.3 / +2.7 ps
   * - setup, shift, SS / TT / FF
     - +796.8 / +823.7 / +837.1 ps
     - +797.9 / +824.3 / +837.8 ps
   * - hold, shift, SS / TT / FF
     - +1.2 / +7.0 / +2.6 ps
     - -2.2 / +5.4 / +1.6 ps
   * - insertion, core_clk, SS / FF
     - 301.3 / 220.4 ps
     - 300.4 / 219.6 ps
   * - skew, core_clk with cfg_clk, SS / FF
     - 49.7 / 66.3 ps
     - 52.9 / 77.2 ps
   * - latest sink, SS / FF
     - 328.3 / 239.6 ps
     - 329.9 / 241.2 ps
   * - hold buffers, share of cell area
     - 3.90% (8,596 cells)
     - 3.72% (8,220 cells, 2 of them the ECO's)
   * - SLVT share of cells
     - 5.64%
     - 5.55% (5,820 of 104,837)

The worst functional setup endpoints at SS are no longer the table's valid
flops. The slowest are the enables of the output register's clock gate
copies from ``req_out_tready`` (+3.9 to +10.4 ps), through the shift-mode
hold buffer that the clock tree stage put on the port net (route-10.rst, A
finding at the clock tree), then the sweeper's stream into table bank 3's
address (+10.0 ps). At signoff-6, sixteen of the twenty worst were valid
flops from ``req_out_tready`` (+0.3 to +7.2 ps).

The one miss is shift-mode hold at SS on four ``ts_time`` inputs into
``u_time_sync.time_q[*]_reg/D`` (-2.2, -1.1, -0.5 and -0.3 ps). In shift
mode these inputs count from the mean scan_clk arrival at the port
registers, 320 ps, and the ts_clk tree reaches ``time_q`` at 407 ps through
its delay buffers. The path is a hold buffer, the port buffer and an AND
gate, all RVT already, so no swap can slow it, and the ECO's hold buffers
go ahead of SI pins only. After its reroute the ECO reports shift-mode hold
at FF alone (+2.7 ps) and makes no further pass. The
worst at FF in shift mode is +1.6 ps (``rsp_in_tdata[110]`` into
``u_rsp_path.iss_data[110]_reg/D``).

The figures that rest on the SRAMs (their paths, power and drop) are
estimates, since the SRAMs have typical views only.

Other checks
------------

The command's closing line::

    SIGNOFF OPEN callanish_rv (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
    PASS  ir           2 of 2 items passed, 6374 s
    drop/VDD: 2.19 % (at most 3), 15.3 mV at clkbuf_sram_2 (36.342, 233.01)
    drop/VSS: 2.3431 % (at most 3), 16.4 mV at clkbuf_sram_8 (39.096, 233.28)
    power: 72.65 mW on the run test=workload, mode func, corner TT

The drop passes on both rails with the M8 lines over the macro row (grid-5
estimated 1.99% and 2.20% at global route), with the SRAMs at the
specification's 25 mW. Lock (the lock compared), rebuilt (8 of 8), placement,
size, design, structure, grid, crossings, equivalence, parasitics,
electrical, corners, LVS, bench (18 of 18), coverage, power, macros, the
gate-level runs (24 of 24), routing, DRC, RTL, mutants, exceptions, clocks,
constrained, sdc and goals passed. Antenna, frozen, levels and faults are not
applicable, and the record check wrote runs/signoff.csv (18 figures, power
72.65 mW, setup +3.9 ps, hold -2.2 ps, 750,072 um of wire). The whole
command took 1 h 54 min on 8 jobs, beside the test command's dry run for
its first 80 minutes.

``make signoff``'s own steps::

    views          PASS views: 16 of 16 files in build/callanish_rv/views
    model-check    PASS model check: 45 PASS, 0 FAIL at SS TT FF
    signoff        FAIL SIGNOFF OPEN callanish_rv (not signed off): 28 passed; open: slack; ...
    clock-report   PASS clock report: 60 PASS, 0 FAIL
    floorplan      PASS floorplan check: 20 PASS, 0 FAIL, 0 NOT CHECKED
    scan-sim       PASS SCAN PASS: 16 chains, 19834 flops, 1639 cycles
    sign-off: 5 of 6 steps passed, logs in build/callanish_rv/logs/signoff

``make signoff`` fails, as it must while the command gives OPEN rather than
PASS.
