Configured lookup off the pins, through global route
====================================================

Commit ab79106 (every response header issues its table and context read,
and the configured bit follows a cycle later from flops) through synthesis,
placement, the clock tree and global route in a clean clone, beside the CI run, to see
whether the port path of route-2 is gone.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2 (969f8bb)
     - route-3 (ab79106)
   * - placement, setup WNS / TNS (ideal clocks)
     - -11.9 ps / -0.25 ns
     - -15.9 ps / -0.23 ns
   * - clock tree, func repair
     - -41.7 ps / -10.90 ns
     - -53.2 ps / -13.04 ns
   * - clock tree, after shift hold repair
     - -46.4 ps / -12.10 ns, hold +2.6 ps
     - -85.4 ps / -54.48 ns, hold -4.4 ps
   * - global route, before its repair
     - -99.2 ps / -43.61 ns
     - -116.8 ps / -82.52 ns
   * - global route, after its repair
     - -43.4 ps / -0.21 ns, hold +3.9 ps
     - -58.2 ps / -7.23 ns, hold +4.7 ps
   * - cells, utilization at global route
     - 106,082, 53.2%
     - 105,629, 53.0%

The configured lookup is no longer among the failing paths. The worst after
the clock tree's functional repair is the request stamp into the output
skid buffer's clock gates (u_req_path.g_out_skid[0].u_gate.u_icg_546/ENA,
-53.2 ps), and after the shift-mode hold repair the request-output ready pin
into the table's write-buffer counts::

    -85.4 ps  req_out_tready to u_otable.wb_used[6]_reg
    -83.4 ps  req_out_tready to u_otable.wb_used[0]_reg
    -70.6 ps  req_out_tready to u_otable.slot_valid[514]_reg

Before global route's repair the stamp path leads::

    -116.8 ps  u_req_path.in_head_reg to u_req_path.stamp_seq[6]_reg

The shift-mode hold repair (961 buffers) cost the functional setup 32 ps and
41 ns of TNS here, against 5 ps in route-2, so the two modes' repairs pull
against each other on the request path. Global route's repair (about 40
minutes for 2,107 endpoints) left 391 failing, all led by the stamp into
the output skid buffer's clock gates, with no overflow (23.8% of the
resources)::

    -58.2 ps  u_req_path.stamp_beat[1]_reg to u_req_path.g_out_skid[0].u_gate.u_icg_576
    -57.8 ps  u_req_path.stamp_beat[1]_reg to u_req_path.g_out_skid[0].u_gate.u_icg_584

That path, from the stamp stage's beat register through the output handshake
into some 64 clock-gate enables, is the next to fix before this layout is
worth a detailed route.
