Clock tree: cfg_clk and ts_clk padding
======================================

Route-4's sign-off left two misses that come from the small trees beside
the H-tree. The cfg_clk tree was padded to the core_clk target at SS, but
its delay buffers (BUFx2) and the tree builder's BUFx12 speed up more from
SS to FF than the H-tree's long M5 to M7 wires and INVx13 stages, so at FF
it arrived 49 ps ahead of core_clk (skew of the two 87.3 ps against 80),
and 156 shift-mode hold paths from cfg_clk to core_clk registers missed by
up to 10.9 ps. The ts_clk tree was not padded at all. Its one crossing is
asynchronous, but in shift mode scan_clk drives all three trees, and the
Gray bits into the core synchronizers then missed hold by up to 195 ps.

Three clock-tree runs started from one placement of the request path's
new feed register (150006f), 6 threads each, in clean clones.

- Commit 6ed256c padded cfg_clk two delay steps (56 ps on the tree stage's
  estimate) past the core_clk target. The stage estimated a cfg_clk mean
  of 356.0 ps and a latest sink of 371.5 ps against a core_clk mean of
  315.0 ps, over the 350 ps cap even after the usual 16 ps by which the
  estimate exceeds extraction. The run was stopped.
- Commit 59b1bbf pads one step. The clock report on the stage's database
  (placement estimates) read a cfg_clk mean of 336.3 ps at SS and 195.4 ps
  at FF, and 55.5 ps of skew with core_clk at FF, where the split-tap tree
  of cts-3.rst had 73.8 ps on the same estimate. Its latest sink read
  351.5 ps on a cfg_clk register, which extraction brings under the cap if
  the estimate's surplus holds. The shift session then found 226 endpoints under its
  margin, the worst a core synchronizer's first stage at -195 ps, and
  inserted 969 hold buffers; after its legalisation setup read -35.5 ps
  (TNS -13.98 ns) where the functional repair had closed it.
- The next commit also pads the ts_clk tree to the core_clk target. Its 99
  sinks arrive at 296.5 ps on the estimate, inside the core_clk range; the
  shift session starts at -75.5 ps in place of -170.6 ps and inserts 490
  buffers in place of 969.

.. list-table::
   :header-rows: 1

   * - Tree stage, estimated parasitics
     - two steps (6ed256c)
     - one step (59b1bbf)
     - one step, ts_clk padded
   * - cfg_clk mean / latest, SS
     - 356.0 / 371.5 ps
     - 329.3 / 339.9 ps
     - 329.3 / 339.9 ps
   * - ts_clk mean, SS
     - not padded
     - not padded
     - 296.5 ps
   * - shift-mode hold buffers
     - stopped
     - 969
     - 490
   * - setup after the shift session (WNS / TNS)
     - stopped
     - -35.5 ps / -13.98 ns
     - -7.5 ps / -0.09 ns
   * - cells
     - stopped
     - 104,485
     - 104,052

The cfg_clk and ts_clk figures are the tree stage's own estimates; the
extracted figures come with the route (route-6.rst).
