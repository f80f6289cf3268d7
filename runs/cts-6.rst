Clock tree: scan_clk padded ahead of the cfg_clk mux
====================================================

Cts-5 timed the registers behind clock gates in the shift session and found
why signoff-3's shift-mode hold failed where the functional mode passed. On
route-6's final database at FF, the path from the register bank's
``byte_q[4]`` into ``u_ctx_store.slot_data[12]`` has +9.4 ps of hold in the
functional mode and -11.7 ps in shift. The trees are the same in both modes,
but the roots are not. The core_clk mux sits at the middle of the west edge
beside its pin, while the cfg_clk and ts_clk muxes were placed near the
scan_clk pin, 60 um further south, so scan_clk reaches the core_clk mux last
and with the slowest edge.

.. list-table::
   :header-rows: 1

   * - Arrival at the mux output, route-6 final database (ps)
     - core_clk mux
     - cfg_clk mux
     - cfg_clk behind core_clk
   * - functional, SS
     - 39.2
     - 56.5
     - +17.3
   * - functional, FF
     - 23.5
     - 31.3
     - +7.8
   * - shift (scan_clk), SS
     - 121.1
     - 104.8
     - -16.3
   * - shift (scan_clk), FF
     - 71.1
     - 56.6
     - -14.5

So the shift session now does two things (b1ceaf5). It puts delay buffers
ahead of the cfg_clk mux's scan input until the cfg_clk root is as far
behind the core_clk root at FF as in the functional mode, measured on the
placement estimate, and it frees ``scan_en`` with its own paths cut, as in
cts-5, so that the gated registers are timed. The tree stage ran on route-6's
placement with 6 threads.

::

    cfg_clk root behind core_clk at FF: 20.4 ps
    scan_clk: cfg_clk root behind core_clk by -10.1 ps at FF with 0 delay buffers, functional 20.4 ps
    scan_clk: cfg_clk root behind core_clk by 3.6 ps at FF with 1 delay buffers, functional 20.4 ps
    scan_clk: cfg_clk root behind core_clk by 14.2 ps at FF with 2 delay buffers, functional 20.4 ps
    scan_clk: cfg_clk root behind core_clk by 24.5 ps at FF with 3 delay buffers, functional 20.4 ps
    [INFO RSZ-0046] Found 184 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 594 hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - route-6 (scan_en held)
     - cts-5 (scan_en freed)
     - cts-6 (padded and freed)
   * - shift session: endpoints under the margin
     - 152
     - 419
     - 184
   * - shift session: hold buffers
     - 490
     - 1,058
     - 594
   * - functional setup after it (WNS / TNS)
     - -7.5 ps / -0.09 ns
     - -60.1 ps / -4.01 ns
     - -7.5 ps / -0.09 ns
   * - functional hold after it
     - -3.2 ps
     - -5.7 ps
     - +4.1 ps
   * - cells
     - 104,052
     - 104,620
     - 104,159

The padding adds nothing to the functional mode, since the buffers sit on
the scan_clk input of the mux, which test_mode deselects there. The third
buffer overshoots the functional order by 4 ps, which the shift repair
covers on the paths from core_clk into cfg_clk. The stage's sub-sessions now
stop the stage when a step fails, since a session that reads its script from
standard input went on after an error (route-6).
