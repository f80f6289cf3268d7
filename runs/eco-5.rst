Clock ECO: the ts_clk test clock mux in SLVT
=============================================

Signoff-7 left one miss, shift-mode hold at SS on four ``ts_time`` inputs
into ``u_time_sync.time_q``, worst -2.2 ps. Sign-off's own path report
(timing/shift/SS/hold.rpt) gives the cause. The input delay counts from the
reference register ``u_req_path.g_in_skid[0].entry[358]_reg``, whose clock
arrives at 320.0 ps, while the ts_clk tree reaches ``time_q`` at 407.0 ps::

    0.0746 ^ input1235/Y (BUFx4_ASAP7_75t_L)
    0.1274 ^ u_clock_reset.u_ts_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
    0.1517 ^ clkbuf_delay_62/Y (BUFx2_ASAP7_75t_L)
    ...
    0.4070 ^ u_time_sync.time_q[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                        -0.0022   slack (VIOLATED)

The core_clk mux passes scan_clk in 31 ps (AO22x2 in SLVT), the ts_clk mux
in 46 to 53 ps, because it is still the RVT cell of the RTL wrapper. The
tree stage swaps the core_clk and cfg_clk muxes to the clock plan's SLVT
master as it places them beside their ports, and the ts_clk mux was left
out of that loop. The data path (port buffer, hold buffer, reset gate) is
at RVT already, so the timing ECO's swaps could not mend the path.

Fix
---

A scripted stage after the timing ECO, ``make clock-eco``
(flow/callanish_rv/clock_eco.tcl), gives every test clock mux the master
that the clock tree settings name, and checks with the ECO's own checks
that no wire, pin or cell size changed. It was run on route-10's ECO
database in route-10's clone, followed by the final stage and the GDS::

    clock ECO: u_clock_reset.u_ts_mux.u_mux from AO22x2_ASAP7_75t_R to AO22x2_ASAP7_75t_SL
    clock ECO: 1 cells changed master, no wire changed

Before the run, the swap was tried in a plain STA session of our own that
reads the sign-off run's libraries, its parasitics and one corner, as
sign-off does. On route-10 as it was, that session gives sign-off's figures
to the 0.1 ps (-2.2 ps at SS and +1.6 ps at FF in shift mode). With the
swap:

.. list-table::
   :header-rows: 1

   * - Figure (one-corner STA on sign-off's parasitics)
     - route-10
     - with the SLVT mux
   * - ``time_q`` clock arrival, shift, SS / FF
     - 407.0 / 220.7 ps
     - 384.7 / 212.9 ps
   * - hold at ``time_q`` D, shift, SS / FF
     - -2.2 / +31.6 ps
     - +19.9 / +40.4 ps
   * - hold, shift, SS / TT / FF
     - -2.2 / +5.4 / +1.6 ps
     - +1.7 / +6.7 / +2.5 ps
   * - setup, func, SS / TT / FF
     - +3.9 / +99.8 / +140.3 ps
     - +3.9 / +99.8 / +140.3 ps
   * - hold, func, SS / TT / FF
     - +17.5 / +10.3 / +2.7 ps
     - +17.5 / +10.3 / +2.7 ps

The worst shift-mode hold at SS is now a scan input of the AXI4-Lite
register bank (``byte_q[6]`` SI, from ``scan_in[14]``), 0.3 ps below its
signoff-7 figure. Signoff-8, the release run on this database, gave every
figure of the right-hand column (signoff-8.rst). The mux sits only on the ts_clk tree, so functional timing
is unchanged. The Gray bits into the core synchronizers lose in shift-mode
hold what the ts_clk tree gained. In a two-corner session of the flow on
its own parasitics they went from 185.4 to 165.6 ps at SS and from 24.4 to
17.6 ps at FF.

Two faults of the flow's own timing reports came out of the comparison:

- The port delays count from the register nearest the mean clock arrival,
  which the constraints pick when they are read. The final stage read them
  before its parasitics, so it picked the register by unloaded wires. It
  now reads the parasitics first. Its functional setup figure moved from
  +0.7 ps to +1.2 ps, and the clock ECO's one-corner sessions give
  sign-off's functional figures exactly (+3.9 / +140.3 ps setup, +17.5 /
  +2.7 ps hold at SS / FF). The timing ECO still reads them in the old
  order. It was not changed, since that would rerun its reroute of the
  whole block.
- In shift mode the flow's sessions free scan_en after the constraints are
  read, so the gated registers are timed but the reference register is
  chosen without them. Sign-off lets the clock through the gates in its
  own libraries. The clock ECO's shift-mode figures are therefore not
  sign-off's: -3.8 ps at SS (the same ``byte_q[6]`` SI) and -2.9 ps at FF
  (``rsp_in_tdata[110]``), where the sign-off session above reads +1.7 and
  +2.5 ps. The sign-off run decides.

The tree stage still leaves the ts_clk mux in RVT. A rebuild from the
clock tree would take it into that stage, but route-10 would then no
longer rebuild from its committed scripts, so the stage was not changed.

After the release, the stage's copy of the views script's via resistances
was dropped from its own extraction (6bf4460). Run again on route-10's ECO
database, the stage wrote a database with the same SHA-256 (0e54e1bf...)
and the same eight timing figures, and the final stage did not rerun.
