Power grid: closer M9 straps (estimate)
=======================================

Grid-1 left the drop at the specification's SRAM power at 3.4% against 3%,
with the worst points on the macro row between two VDD bumps, and proposed
more M9 there. The deck allows 1 um between wide M9 straps (M9.S.8) where
the grid keeps 2 um, so the straps of both nets can stand every 6 um in
place of every 8 um.

We redrew the grid on route-3's global-route database (ab79106, at the
fixed outline) with the committed power grid script and the M9 spacing and pitch
overridden, and solved VDD with OpenROAD's ``analyze_power_grid`` in the
scratch session of grid-1 (not committed): the sheet resistances of the
sign-off drop script, the workload's instance powers, the SRAMs at the
specification's power alone, and one feed point every 2 um along each M9
strap under an assumed 16 um bump of the 50 um bump map. The scratch session
had stopped drawing any M9 on databases built after the grid gained M9 pins
(``-pins M9``), because the old pins stayed in place; it now removes them
before the grid is redrawn. VSS was not solved.

.. list-table::
   :header-rows: 1

   * - M9 straps, 2 um wide
     - VDD drop, SRAMs at the specification's power
     - Vias missing from a macro's M4 pins to M9 (PDN-0110)
   * - every 8 um, 2 um apart (committed grid)
     - 24.4 mV, 3.49%
     - 116
   * - every 6 um, 1 um apart
     - 21.9 mV, 3.13%
     - 294

A quarter more strap area takes off a tenth of the drop, and the worst
points stay on the histogram banks. Closer straps alone do not reach 3%,
and they leave more macro pin segments without a via, so the grid was not
changed. The figures are estimates on SRAM models with typical views only.
