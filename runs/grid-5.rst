Grid-5: M8 lines across the macro band (estimate)
=================================================

With the committed grid the static drop at the specification's SRAM power
reads 3.49% on VDD and 3.31% on VSS on route-9's global-route database
(grid-3 read 3.50% on VDD on route-6's), against 3%. We aim at 2.7% for each
rail before detailed routing, so that routing and extraction leave room. This run finds where the drop comes from, fixes it in the grid
and takes the new grid through the flow to global route.

The drop was solved on route-9's global-route database with the scratch
session of grid-3 (not committed): the grid drawn again with the power grid
script under trial, the workload's instance powers, the SRAMs at the
specification's power alone, and the assumed 50 um bump map feeding every M9
strap under a 16 um pad. Each solve takes about a minute and 3 GB, and now
covers both nets.

A pad feeds only the straps whose centre lies within 8 um of its own, so
only four straps of each net take current from the bumps of the top row,
and about two thirds of all straps are fed sideways. Below the macro row
the M8 rails spread current between the straps, but no rows and so no M8
run over the macros. The current output of the solve shows what follows.
Histogram bank 2 draws 2.86 mA on VDD, all of it up its one VDD strap, and
2.4 mA of that crosses y = 190 um inside the strap, gathered by the M8 rails
of the rows between 160 and 190 um. Fed directly at every strap in the band,
the same grid leaves no SRAM above 3.1 mV, so the stacks and the M4 pins
inside a macro account for at most 3 mV of the 24.5 mV, and the rest is the
strap's path down to the rows.

Two bounds, drawn for the solved net alone without regard to the other,
showed what the band needs. M8 lines along the macros' pin rows across the
whole band, joined to every strap of their net, bring the drop to 1.99% on
VDD and 2.13% on VSS. The same lines kept within each abutting pair of
macros help only the banks that share a pair with a strap under a bump
(histogram bank 1 on VDD from 23.8 to 4.7 mV, table bank 1 on VSS from 15.7
to 6.6 mV) and leave the others as they were. The lines must therefore cross
the channels, where the channel rows' rails and via stacks stand.

Wider rail stacks made the estimate worse, which needed explaining before
stack width could be relied on. Asked for eight cuts at the committed 0.34 um
cut pitch, pdngen fits six across a strap, and the drop rises from 3.49% to
5.57%, yet five cuts at a 0.14 um pitch bring it down to 2.80%. The analysis
merges the nodes of a shape that lie within 0.4 um of each other (half its
minimum node pitch of ten M9 tracks). The cuts of a two-cut stack and the
strap's own nodes all merge onto the strap's centre line, but cuts further
out stay apart as extra columns of nodes. The analysis then links each node
of a strap to its nearest free neighbour in turn, so those columns are
joined at few points. With six-cut rail stacks, bank 2's 2.86 mA climbs one
column of its strap to the top of the bank, and most of it enters the
macro's stacks in the top 15 um. The rise belongs to the analysis and not to
the metal, so the grid keeps every cut within 0.4 um of a strap's centre.

The committed grid keeps the M9 straps, the rail and macro stacks and the
M8 rails over the rows as they were. Over the macro band, from the west
edge of the core to the rows east of the macro row, M8 lines of both nets
0.3 um wide follow the supply pin rows of the histogram banks, 0.768 um apart
for each net. The table banks' pin rows lie 0.048 um off them, so over the
histogram and table banks a line meets only its own net's stacks. Over the
statistics SRAM, whose pins repeat every 1.536 um, and in the channels, a
line is notched around every M8 shape of the other net (and around any of
its own that it would only graze). It keeps the deck's 0.04 um spacing,
width and minimum step, and stops where less than 0.04 um would remain. The
channel rails lose their M8, which gained nothing there, since each channel
rail meets a single stack of its net. A V8 of two rows of six cuts joins a
line to each strap of its net that it crosses whole, unless a stack of its
net already lands on the line there. The script finds the macros, the band
and the pin rows in the database, so it follows a change of floorplan.

The lines add no shape on M2 to M7, so global route sees the same resources
as route-9. A scratch check of the band (not committed) found no M8 spacing,
width, notch or minimum-step error and no V8 cuts closer than 0.057 um, and
it flagged both faults that were put in on purpose to try it. The floorplan
leaves out the same 116 M4 to M9 vias as before, 55 on VDD at the west edge
of table bank 0 and 61 on VSS at the east edge of the context SRAM, where a
strap's edge passes over the macro's border.

.. list-table::
   :header-rows: 1

   * - Trial (route-9's global-route database)
     - VDD drop
     - VSS drop
     - Worst SRAMs, VDD / VSS (mV)
     - Missing M4 to M9 vias
   * - committed grid (2 um M9 every 8 um, stacks two cuts wide)
     - 24.5 mV, 3.49%
     - 23.2 mV, 3.31%
     - histogram 2 24.5, stats 19.4 / histogram 2 23.2
     - 116
   * - the same, every M9 strap fed in the band (isolates the macros)
     - 11.3 mV, 1.61%
     - not run
     - at most 3.1 / not run
     - 116
   * - rail stacks six cuts wide, 0.34 um pitch
     - 39.0 mV, 5.57%
     - not run
     - histogram 2 39.0 / not run
     - 116
   * - rail stacks five cuts wide, 0.14 um pitch
     - 19.6 mV, 2.80%
     - not run
     - histogram 2 19.6 / not run
     - 116
   * - macro stacks six cuts wide
     - 22.2 mV, 3.18%
     - not run
     - histogram 2 22.2 / not run
     - 116
   * - bound: lines of the solved net over the whole band
     - 14.0 mV, 1.99%
     - 14.9 mV, 2.13%
     - histogram 3 9.0 / stats 11.8
     - 116
   * - bound: the same lines within each macro pair only
     - 22.5 mV, 3.21%
     - 22.3 mV, 3.18%
     - histogram 2 22.5 / histogram 3 22.3
     - 116
   * - M7 straps under the M9 straps, M8 at the rail pitch everywhere
     - 12.5 mV, 1.79%
     - 12.3 mV, 1.75%
     - histogram 3 6.9 / stats 8.3
     - 0
   * - committed: M8 lines 0.3 um over the band, notched in the channels
     - 13.9 mV, 1.99%
     - 15.4 mV, 2.20%
     - histogram 3 8.1 / stats 11.0
     - 116

The M7 straps were dropped because the plan keeps M3 to M7 free of straps and
the floorplan check fails any. With the committed grid the worst points are
no longer SRAMs but SRAM clock buffers in the top rows of the channel between
table banks 1 and 2 (``clkbuf_sram_9`` at 13.9 mV on VDD, ``clkbuf_sram_4``
at 15.4 mV on VSS). Each draws about 35 uW through some 3 um of M1 and M2
rail to the channel's one stack of its net.

The grid went through the flow to global route in a clean clone of 7bec4e6
with only the grid, its settings and the documents changed, from route-9's
synthesis output, with the flow's own threads (8 for placement and routing,
6 for the clock tree). The floorplan drew 733 line pieces and 141 V8 on VDD
and 669 pieces and 159 V8 on VSS. Global route came out exactly as route-8's,
which route-9 carries, since nothing below M8 changed and the flow repeats
itself from the same netlist.

.. list-table::
   :header-rows: 1

   * - Global route
     - route-8 and route-9 (0494579)
     - grid-5
   * - routing resources, M2 to M7
     - 5,494,098
     - 5,494,098
   * - overflow, share of resources
     - 0, 23.45%
     - 0, 23.45%
   * - setup WNS / TNS after repair, hold
     - -2.8 ps / -13.0 ps, +3.8 ps
     - -2.8 ps / -13.0 ps, +3.8 ps
   * - cells, cell area, utilization
     - 104,653, 16,063.0 um2, 52.7%
     - 104,653, 16,063.0 um2, 52.7%

The floorplan check passed all 20 lines on the stitched placement, its
supply line counting 20,653 shapes on M8 and no strap but 36,776 landings on
M3 to M7. The early sign-off on the placed database passed placement, sdc,
constrained and exceptions (SIGNOFF PARTIAL, as an early run always is). The bump feed
points, written again from the floorplan, came out unchanged (160 points a
net, at least 16 a bump), because the M9 straps did not move. On the clone's
own databases the estimate reads 1.12% on VDD and 1.51% on VSS at placement,
before the SRAM clock buffers exist, and 1.99% and 2.20% at global route,
the same as on route-9's database.

Every drop figure here is an estimate from a scratch session that is not
committed, on SRAM models with typical views only, and none is the sign-off.
The sign-off now reads SRAM views without power (runs/sram-views.rst), and
on route-9's database it read 3.61% on VDD where this session reads 3.49%,
so its figure for this grid is expected a little above these. Not run:
detailed routing, extraction, an estimate on a routed database, the
sign-off's own drop check and a full sign-off.
