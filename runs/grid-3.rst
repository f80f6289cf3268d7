Power grid: narrower M9 straps at the same metal share (estimate)
=================================================================

Grid-2 left the drop at the specification's SRAM power at 3.49% with the worst
points on the histogram banks. The drop map of the same estimate on route-6's
global-route database (688fed3) shows where it sits. The four histogram banks read 24 mV at their
supply node while the M9 straps beside them read 10 mV or less, so most of
the drop lies between a strap and the macro's current. A bank is 8.4 um wide,
so with 2 um straps every 8 um only one strap of each net crosses it, and the
M4 supply pins of the bank carry the current the rest of the way.

We solved VDD with the scratch session of grid-2 (not committed): the committed
power grid script with its settings overridden, the workload's instance
powers, the SRAMs at the specification's power alone, and the assumed 50 um
bump map feeding every M9 strap under a 16 um pad. Each solve takes about a
minute. VSS was not solved.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - Missing M4 to M9 vias (PDN-0110)
   * - 2 um M9 straps every 8 um, 2 um apart (committed)
     - 24.5 mV, 3.50%
     - 116
   * - the same, with M8 over every macro supply pin of its net
     - 24.5 mV, 3.49%
     - 116
   * - 1 um straps every 4 um, 1 um apart (same metal share)
     - 19.9 mV, 2.84%
     - 44
   * - 0.5 um straps every 3 um, 1 um apart
     - 30.4 mV, 4.34%
     - 73

M8 over the macro pins changes nothing, since it meets the stacks only where
the straps already land. Halving the strap width and pitch puts two straps of
each net across every bank and brings the drop under 3%, though it doubles the
via stacks down to the rails, and each stack takes tracks on M3 to M7. Part of
the gain also comes from the bump model, since a 16 um pad then covers four
straps of its net in place of two. Thinner straps lose on resistance again.

A grid change rebuilds the block from the floorplan, so the 1 um straps
were first taken through the flow to global route in a scratch clone of
0494579 with only the four M9 settings changed. The floorplan left 44 M4 to
M9 vias out, all on one edge of a histogram bank, where the committed grid
leaves 116, and no rail without its stack. The early sign-off run and the
floorplan check passed on the stitched placement.

.. list-table::
   :header-rows: 1

   * - Global route
     - 2 um straps every 8 um (route-8, 0494579)
     - 1 um straps every 4 um
   * - routing resources, M2 to M7
     - 5,494,098
     - 5,126,957
   * - overflow, share of resources
     - 0, 23.4%
     - 0, 25.2%
   * - setup WNS / TNS after repair, hold
     - -2.8 ps / -13.0 ps, +3.8 ps
     - -3.3 ps / -9.0 ps, +4.9 ps

The doubled stacks take 6.7% of the tracks and leave no overflow. The grid
was still not changed in the committed flow, because detailed routing with
it has not run, and because the assumed bump feed points in the sign-off
configuration are generated from the straps' positions, so they must be
written again with it. The figures are estimates on SRAM models with
typical views only.
