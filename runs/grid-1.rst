Power grid for the macro row (estimate)
=======================================

The first sign-off run (signoff-1.rst) read 19.5% of drop on VSS and 17.5% on
VDD against 3%. The lane strips stayed under 1%, and the worst points were
the histogram and statistics banks in the north-west corner. No rows run
over the macros, so no M8 does either, and every macro draws its current
through the M9 straps that cross it, one of each net over an 8.4 um bank.

To choose the change before the next route, we redrew the grid on the
global-route database of the frozen outline (cts-2.rst, commit 0b1921c) and
ran OpenROAD's ``analyze_power_grid`` on VDD in a scratch session, with the
sheet resistances that the sign-off run's drop script sets, the instance
powers of its workload (instances that are new since take the median of their
cell), and feed points under the bumps as in the bump map. Those scripts
were not committed, and VSS was not solved, because the redrawn grid left two
short rails at the top of two channels unconnected in that session. Every
figure here is an estimate on an SRAM model with typical views only.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop, macros at Liberty power plus the specification's
     - VDD drop, macros at the specification's power only
   * - M9 1.2 um every 8 um (the grid of route-1 and cts-2)
     - 148 mV, 21.1%
     - 34.7 mV, 4.9%
   * - same, with M8 over each macro M4 supply pin
     - 148 mV, 21.1%
     - not run
   * - M9 1.6 um every 8 um
     - 121 mV, 17.3%
     - not run
   * - M9 2.0 um every 8 um
     - 104 mV, 14.8%
     - 24.1 mV, 3.4%
   * - M9 2.0 um, M8 rails 0.23 um
     - 102 mV, 14.6%
     - 23.7 mV, 3.4%

M8 strips over the macros' pins change nothing, since a macro lies under
only one strap of each net and the strips only repeat its M4 pins. Widening
the straps helps in proportion, and 2 um is the largest width the deck
allows (M9.W.5), so the grid now has M9 straps 2 um wide with 2 um between
the nets (commit d03f62c). Wider M8 rails were left out: they gain 0.5 mV
and leave the rails at the deck's smallest spacing.

The drop check counts each SRAM at its Liberty power at the workload plus
the specification's estimate (71.8 mW for the ten, where the specification
gives 25 mW). At the specification's power alone, the estimate still misses
3% by about 3 mV at the histogram banks, which lie between two VDD bumps.
More M9 over the macro row is the next step.
