Eighth full sign-off run: route-10 after its clock ECO, release 1.0
====================================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` in route-10's clean
clone at 5a6ca83, with the locked limits beside it and nothing else running.
The build folder held route-10's databases, so make redid only what the
clock ECO changed: the clock ECO stage itself (eco-5.rst), the final
database, the GDS and the views. The command gave::

    SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults

and every step of ``make signoff`` passed::

    views          PASS views: 16 of 16 files in build/callanish_rv/views
    model-check    PASS model check: 45 PASS, 0 FAIL at SS TT FF
    signoff        PASS SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults
    clock-report   PASS clock report: 60 PASS, 0 FAIL
    floorplan      PASS floorplan check: 20 PASS, 0 FAIL, 0 NOT CHECKED
    scan-sim       PASS SCAN PASS: 16 chains, 19834 flops, 1639 cycles
    sign-off: 6 of 6 steps passed, logs in build/callanish_rv/logs/signoff

It took 66 min 24 s, of which the command took 59 min. Memory in use on
the machine, read every 30 s, peaked at 25.2 GB, and the largest process
at 12.0 GB.

A first attempt at cc7d67d asked for ``--release --record`` together, as the
release plan had it. The command refuses that (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``)
and ran nothing, while the project's own steps passed. The record was then
written by ``signoff run --only slack --record`` (36 of 36 slack items
passed, 3 figures written), committed at 5a6ca83, and the release run
compared its 20 figures with it.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (route-10)
     - signoff-8 (route-10, clock ECO)
   * - setup, func, SS / TT / FF
     - +3.9 / +99.8 / +140.3 ps
     - +3.9 / +99.8 / +140.3 ps
   * - hold, func, SS / TT / FF
     - +17.5 / +10.3 / +2.7 ps
     - +17.5 / +10.3 / +2.7 ps
   * - setup, shift, SS / TT / FF
     - +797.9 / +824.3 / +837.8 ps
     - +797.9 / +824.3 / +837.8 ps
   * - hold, shift, SS / TT / FF
     - -2.2 / +5.4 / +1.6 ps
     - +1.7 / +6.7 / +2.5 ps
   * - SLVT share of cells
     - 5.55% (5,820 of 104,837)
     - 5.55% (5,821 of 104,837)

The figures are those that the one-corner STA session of eco-5.rst gave
before the run. The worst shift-mode hold at SS is now ``scan_in[14]`` into
``u_axil_regs.g_reg[6].g_byte[3].byte_q[6]_reg/SI`` (+1.7 ps), then
``axil_araddr[2]`` into ``u_axil_regs.addr_q[2]_reg/D`` (+3.7 ps). At FF it
is ``rsp_in_tdata[110]`` into ``u_rsp_path.iss_data[110]_reg/D`` (+2.5 ps).
The worst functional setup is still the output register's clock-gate
enables from ``req_out_tready`` (+3.9 ps), and the worst functional hold at
FF is ``u_verdict_track.hdr1_seq[13]_reg/D`` (+2.7 ps). Every path through
an SRAM is an estimate, since the SRAMs have typical views only.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
   * - IR drop (estimate)
     - 2.19% VDD (15.3 mV at ``clkbuf_sram_2``), 2.34% VSS (16.4 mV at ``clkbuf_sram_8``)
   * - power at the workload, TT (estimate)
     - 72.65 mW, of which the SRAMs 25.03 mW, clock 16.94 mW, leakage 0.22 mW
   * - DRC
     - 258 rules on 92 of 456 windows, 0 markers outside the 16 rules that stock blocks break (37,573 markers there)
   * - LVS
     - 0 shorts, 0 of 106,954 nets open, every port labelled
   * - routing
     - 0 violations, 0 of 106,952 signal nets open, 750,072 um of wire, none above M7
   * - bench, gate level
     - 18 of 18 on RTL; 24 of 24 on the synthesised and final netlists
   * - coverage, mutants
     - 99.4% of lines, 98.3% of branches; 30 of 30 and 20 of 20 mutants caught
   * - equivalence
     - 692 outputs and 19,834 registers proved equal to the synthesised netlist
   * - size
     - 84,307 cells with buffers and ties aside (89,372 at synthesis)
   * - insertion, SS / FF
     - core_clk 300.4 / 219.6 ps, cfg_clk 302.8 / 176.6 ps; latest sink 329.9 / 241.2 ps
   * - skew, core_clk with cfg_clk, SS / FF
     - 52.9 / 77.2 ps
   * - hold buffers
     - 3.72% of cell area (8,220 cells, 2 of them the ECO's, 599.2 of 16,093.4 um2)

The clock ECO changed one cell on the ts_clk tree, so the clock report,
the drop and the power came out as in signoff-7.
