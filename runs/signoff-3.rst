Third full sign-off run: route-6
================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the clean clone of
route-6 (route-6.rst, commit 688fed3). The sign-off command took 53 min on 8
jobs, against 2 h 4 min on 4 for signoff-2. Its figures are in
runs/signoff.csv.

::

    SIGNOFF FAIL callanish_rv (not signed off): 24 passed; failed: electrical;
      open: ir, slack
    fail setup/func/SS: -0.001235 ns (at least 0), req_out_tready to
      u_otable.slot_valid[256]_reg/D; 12 of 42130 endpoints miss, by 0.008279 ns in all
    fail hold/shift/SS: -0.002254 ns (at least 0), ts_time[44] to
      u_time_sync.time_q[44]_reg/D; 1 of 42126 endpoints miss, by 0.002254 ns in all
    fail hold/shift/FF: -0.011654 ns (at least 0), u_axil_regs.g_reg[2].g_byte[1].byte_q[4]_reg/QN
      to u_ctx_store.slot_data[12]_reg/D; 195 of 42126 endpoints miss, by 0.8059 ns in all
    fail drop/VDD: 15.456 % (at most 3), 108 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    fail drop/VSS: 14.405 % (at most 3), 101 mV at u_stats_store.u_ram.u_sram (6.34, 220.8)
    electrical pending/*: nothing fails under the pending row callanish_rv:electrical: remove the row

Electrical failed only because its pending row had nothing left under it:
no pin is over its slew or capacitance limit in either mode at any corner,
since global route now repairs ``scan_en`` (6ed256c). The row is gone.
Routing (0 markers, no opens or shorts), DRC (no marker outside the 16
rules that stock blocks break, 92 of 456 windows), LVS, gate-level runs (24
of 24), power, equivalence, RTL match, crossings, clocks, coverage and
mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-4)
     - signoff-3 (route-6)
   * - setup, func, SS / TT / FF
     - -17.8 / +115.8 / +161.3 ps
     - -1.2 / +91.0 / +135.2 ps
   * - setup endpoints missing, TNS
     - 80, -0.74 ns
     - 12, -8.3 ps
   * - hold, func, SS / TT / FF
     - +16.9 / +8.9 / +0.5 ps
     - +14.2 / +8.5 / +1.9 ps
   * - setup, shift, SS / TT / FF
     - +776.1 / +807.6 / +823.2 ps
     - +797.8 / +825.8 / +839.5 ps
   * - hold, shift, SS / TT / FF
     - +16.9 / +8.3 / -10.9 ps
     - -2.3 / +8.5 / -11.7 ps
   * - pins over the slew limit
     - 61
     - 0
   * - drop, VDD / VSS
     - 15.5% / 14.4%
     - 15.5% / 14.4%
   * - power at the workload
     - 119.3 mW
     - 120.0 mW
   * - wire length
     - 762,659 um
     - 750,740 um
   * - coverage, lines / branches
     - 99.4% / 98.0%
     - 99.4% / 98.0%
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%

The project's steps after the command: the clock report passed 52 of 52
lines and the floorplan check 20 of 20. The scan shift simulation stopped
at first, because the clone had taken its synthesis to placement databases
from the first clone of 6ed256c without their reports, the chain list among
them. With that list copied from the first clone, whose stitched database
is the same file, it passed::

    SCAN PASS: 16 chains, 19769 flops, 1635 cycles

The views step wrote 11 of 11 files. ``make signoff`` took 1 h 6 min in
all and failed, as it must while the command does not pass.

Shift-mode hold
---------------

The ECO's shift session read +1.9 ps at FF where sign-off reads -11.7 ps.
The failing paths start at AXI4-Lite register-bank flops, which sit behind
clock gates, and in shift mode the SDC holds ``scan_en`` at 1. OpenSTA
passes no clock edge through a clock gate whose SE is held at 1, so the
flow's shift sessions (the tree stage's hold repair and the ECO's check) left
every gated register untimed, while sign-off times them. A session on
route-6's final database with ``scan_en`` freed and its own paths cut read
exactly sign-off's figure::

    shift hold fast -11.65351153569432 slow 11.4166732080198
    Startpoint: u_axil_regs.g_reg[2].g_byte[1].byte_q[4]_reg
    Endpoint: u_ctx_store.slot_data[12]_reg
            -11.7   slack (VIOLATED)
    violators fast 194 slow 0

Doing the same in the tree stage's shift session (94abf1b) let its hold
repair see these paths, but its buffers then cost functional setup 53 ps,
and the change was reverted (cts-5.rst). The ECO's shift session still holds
``scan_en`` at 1 and is blind to them. Freed there too, on route-6's routed
database, it listed the failing paths and made 219 slower swaps, after
which the session read functional setup at -1293.9 ps on one endpoint that
no path report showed; the reading stayed after every one of those swaps
was undone (the database then held only the 28 swaps of route-6's ECO), and
it did not change when XOR2, XNOR2 and HAxp5 cells were kept out of the
swaps. That change was not committed and the cause was not traced. The data paths already run through
RVT cells, so the ECO's flavour swaps cannot make up 11.7 ps; this needs the
next route. The SS miss on ``ts_time[44]`` (-2.3 ps) also ends on a gated
register, and the session above, whose slow corner read +11.4 ps, did not
show it; that was not traced.

Setup
-----

The ECO's own timing read +0.2 ps on the SPEF of its extraction, and
sign-off -1.2 ps on 12 endpoints of the path that led before the ECO,
``req_out_tready`` (360 ps of input delay) through its port buffer and the
table's write decode into the valid bits. Why the two figures differ by
1.4 ps was not traced.
