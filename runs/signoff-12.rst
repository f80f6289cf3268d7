Twelfth full sign-off run: route-13
===================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a clean clone of
4add584, whose views are route-13's, with the build folder of route-13
(runs/route-13.rst) linked in, so make rebuilt nothing. Route-13 is main's
flow with the grid of grid-6, whose M8 band lines clear the other net's
via stacks by 80 nm. The command gave::

    SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults

and the steps of ``make signoff`` gave::

    views          PASS views: 16 of 16 files in build/callanish_rv/views
    model-check    PASS model check: 45 PASS, 0 FAIL at SS TT FF
    signoff        PASS SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults
    clock-report   PASS clock report: 60 PASS, 0 FAIL
    floorplan      PASS floorplan check: 20 PASS, 0 FAIL, 0 NOT CHECKED
    scan-sim       PASS SCAN PASS: 16 chains, 19834 flops, 1639 cycles
    grid-spacing   PASS grid spacing: PASS, no gap under the M8 and M9 spacing rules
    sign-off: 7 of 7 steps passed, logs in build/callanish_rv/logs/signoff

It took 72 min 57 s, with nothing else running. The worst slack in the
command's figures is +3.8 ps of setup at SS and +2.1 ps of hold at FF in
the functional mode, and +774.1 ps and +2.1 ps in shift mode. Insertion
delay on core_clk is 307.4 ps at SS and 223.3 ps at FF, and its skew
59.3 ps and 39.0 ps. Power is 73.5 mW at the workload, the SRAMs at
25.0 mW (estimate, typical SRAM views). No ``--record`` run was made for
this layout, so runs/signoff.csv still holds route-10's figures.

Against signoff-9
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (route-11 after eco-6)
     - signoff-12 (route-13)
   * - DRC outside the stock rules
     - 0 markers on 92 of 456 windows
     - 0 markers on 92 of 456 windows
   * - M8 and M9 gaps under S.1 to S.5, whole die (own check)
     - 898 on that grid (floorplan of 4580c21)
     - 0
   * - static drop, VDD / VSS
     - 2.20% / 2.35%
     - 2.24% / 2.37%

The drop rises by 0.04 and 0.02 points. Route-13 differs from route-11
after eco-7 in its M8 band lines, which lose 0.45% of their metal to the
wider notches, and route-11 after eco-6 also lacks eco-7's port buffers,
so the rise is not the grid's alone. Both stay well within 3%.
