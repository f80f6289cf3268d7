Clock tree: crowded taps split
==============================

Route-4 (commit 87e7ae8, route-4.rst) is the first run whose clock report
failed the cap since the planned tree went in. On its clock-tree database
the latest register arrived at 361.8 ps at SS against 350, and 2,280
registers, most of them in the request path, arrived after 340 ps. Tracing
the worst one back to the pin showed where the time went::

    u_req_path.u_gate_stamp.u_icg_76   ICGx4      out 360.5 ps  fanout 10
    clkbuf_tree_branch_79              BUFx16f    out 326.7 ps  fanout 8
    clkbuf_tree_6_24                   INVx13     out 285.7 ps  fanout 24
    clkbuf_tree_4_6                    INVx13     out 231.9 ps
    clkbuf_tree_centre                 INVx13     out 100.9 ps

The last H-tree inverter of the request path's region drove 24 branch
buffers and took 54 ps where a tap with eight took 39 ps. The region holds
136 leaves, since the stamp stage, both skid buffers and the 64 sequence
counters sit there. Balancing only delays early branches, so the late
region set the tree's latest arrival.

Commit 90a0bb7 gives a tap at most eight branches: a crowded region gets
more inverters of the last level beside its tap, each fed from the same
parent net and driving its own group. Nine were added over the block, three
of them in that region. The clock-tree stage was run again on route-4's
placed database (``3_place.odb``) with only that change, 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure (clock report, estimated parasitics)
     - route-4 tree
     - split taps
   * - insertion core_clk, SS / FF
     - 321.2 / 231.5 ps
     - 317.0 / 229.7 ps
   * - skew core_clk SS; with cfg_clk FF
     - 61.7 ps; 81.3 ps (FAIL)
     - 52.3 ps; 73.8 ps
   * - latest sink SS
     - 361.8 ps (FAIL)
     - 349.5 ps
   * - table / context SRAMs at SS (intended -80)
     - -77.1 to -73.0 / -89.9 ps
     - -94.0 to -75.6 / -80.9 ps
   * - clock report
     - 50 PASS, 2 FAIL
     - 52 PASS
   * - setup at the end of the stage, WNS / TNS
     - -40.7 ps / -2.44 ns
     - -26.8 ps / -1.68 ns
   * - hold at FF at the end of the stage
     - -4.0 ps
     - +3.2 ps

The latest sink is now 0.5 ps under the cap, so the tree has no margin left
for routing. Most of the insertion is spent before the taps: 62 ps from the
pin through the trunk to the centre and about 170 ps down six H-tree levels.
That is where the next saving has to come from. This run was not taken
further than the clock tree.
