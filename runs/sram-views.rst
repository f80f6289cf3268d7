SRAM views without power: the drop on route-9
=============================================

The drop check adds the specification's power for each SRAM (power.macro_mw
in the locked limits) to whatever power the SRAM's Liberty states. With the
platform's Liberty files signoff-6 therefore counted 71.8 mW for the ten
SRAMs, of which 46.7 mW was the internal and leakage power that Liberty
states, where the specification's estimate of 25 mW stands for each SRAM's
whole power. The sign-off now reads SRAM views that state no power of their
own. ``make sram-views`` writes them into ``build/sram_views/`` with
``scripts/sram_views.tcl``, one for each of the four kinds, from the
platform's own file in ``$FLOW_HOME/platforms/asap7/lib/NLDM/``. Each ``[[macro]]`` of the sign-off
configuration names its view, and ``make signoff`` and ``make test`` build
them first, since the early run in ``make test`` reads them too.

The generator removes the internal_power and leakage_power groups and the
cell_leakage_power attribute. The power_lut_template groups stay, unused,
since neither OpenSTA nor Yosys minds them, and every other line is the
platform's. The generator then parses both files and fails unless every
timing group of the source, wherever it stands, is in the view with the same
text, and every other group outside the power groups is there with the same
attributes. The view begins with a comment that names the generator, the
source file and what was removed.

::

    sram view fakeram_256x64: 9 timing groups and 6 pins as in the source, 6 internal_power, 0 leakage_power and 1 cell_leakage_power removed
    sram view fakeram7_64x256: 9 timing groups and 6 pins as in the source, 6 internal_power, 0 leakage_power and 1 cell_leakage_power removed
    sram view fakeregfile_128x64: 13 timing groups and 9 pins as in the source, 9 internal_power, 0 leakage_power and 1 cell_leakage_power removed
    sram view fakeregfile_64x64: 13 timing groups and 9 pins as in the source, 9 internal_power, 0 leakage_power and 1 cell_leakage_power removed

``make sram-views-selftest`` runs the generator on two copies of
``fakeram_256x64.lib`` in the build folder, each edited by sed at test time.
In the first, an empty internal_power group shares a line with the first
timing group, which the line-based removal takes along. In the second, a
leakage_power group shares the area line, which the removal leaves behind.
Both must fail with their own message, and no view may be written. The
self-test takes under a second and runs in ``make test``.

::

    sram view timing_taken: FAIL, 9 timing groups in the source, 8 in the view
    sram view power_left: FAIL, power group library(fakeram_256x64)#1/cell(fakeram_256x64)#1/leakage_power()#1 left in the view
    sram views self-test: 2 damaged copies caught

The views were tried on route-9's database, the one signoff-6 read
(``final.odb`` and ``1_synth.v`` hard-linked from that run's build, with the
same checksums in the report's inputs), with the configuration of this
change. The run took 15 min on 4 jobs::

    signoff run signoff/callanish_rv.toml --only slack,power,ir,corners,parasitics,macros,electrical --out build/signoff/sramviews -j 4

    PASS  macros       19 of 19 items passed, 652 s
    PASS  power        5 of 5 items passed, 727 s
    PASS  electrical   13 of 13 items passed, 795 s
    PASS  parasitics   3 of 3 items passed, 800 s
    PASS  corners      11 of 11 items passed, 801 s
    PASS  slack        36 of 36 items passed, 801 s
    OPEN  ir           0 of 2 items passed, 900 s
    fail drop/VDD: 3.6117 % (at most 3), 25.3 mV at u_hist_store.g_bank[2].u_bank.u_ram.u_sram (45.382, 218.208)
    fail drop/VSS: 3.4166 % (at most 3), 23.9 mV at u_hist_store.g_bank[2].u_bank.u_ram.u_sram (45.382, 217.824)
    SIGNOFF PARTIAL callanish_rv (not signed off): 6 passed; open: ir; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6, platform Liberty
     - SRAM views without power
   * - setup, func, SS / TT / FF
     - +0.262 / +97.212 / +142.221 ps
     - +0.262 / +97.212 / +142.221 ps
   * - hold, func, SS / TT / FF
     - +19.083 / +10.171 / +3.252 ps
     - +19.083 / +10.171 / +3.252 ps
   * - setup, shift, SS / TT / FF
     - +796.848 / +823.667 / +837.130 ps
     - +796.848 / +823.667 / +837.130 ps
   * - hold, shift, SS / TT / FF
     - +1.178 / +7.041 / +2.577 ps
     - +1.178 / +7.041 / +2.577 ps
   * - power at the workload
     - 120.06 mW
     - 73.32 mW
   * - SRAMs (macro power)
     - 71.77 mW
     - 25.04 mW
   * - internal / switching / leakage
     - 76.68 / 16.87 / 1.51 mW
     - 31.23 / 16.87 / 0.22 mW
   * - clock tree and gates
     - 17.36 mW
     - 17.36 mW
   * - drop, VDD
     - 15.45%, 108.2 mV at the statistics SRAM
     - 3.61%, 25.3 mV at histogram bank 2
   * - drop, VSS
     - 14.40%, 101 mV at the statistics SRAM
     - 3.42%, 23.9 mV at histogram bank 2

Every slack is unchanged, and so is the text of all 36 slack items, the 13
electrical items, the 11 corner items, the 3 parasitics items and the 19
macro items, worst paths included. The power drops by exactly the SRAMs'
Liberty power (46.7 mW, of it 1.29 mW leakage), and the SRAMs now count the
specification's 25 mW. The 0.04 mW above that is the switching of the nets
that the SRAM outputs drive, which the power check books to the driving
instance. Clock, switching, sequential and combinational power are as in
signoff-6.

The drop still fails the 3% limit, at 3.61% on VDD and 3.42% on VSS. The
worst point has moved from the statistics SRAM in the north-west corner to
histogram bank 2, as grid-3 found with its estimate at the specification's
power (3.50% on route-6's global-route database, where the four banks each
lie under a single strap of each net). The 1 um M9 straps every 4 um of
grid-3 (2.84% in that estimate) remain the known remedy, and they are not
yet routed in full (grid-4).

With the views in place, ``signoff run --early`` on the stitched placement
of the same build (``3_2_scan.odb``, hard-linked as well) passed sdc, exceptions,
constrained and placement in 2 min 19 s. Without the views the same run
errors at once on sdc, exceptions and constrained (no file
``build/sram_views/fakeram_256x64.lib``), while ``--only design`` passes,
and the bench, coverage and mutants run on the RTL with the SRAM models, so
only the early run in ``make test`` needs the views.

The other sign-off checks were not run with the views (bench, gatesim,
coverage, mutants, the logic group, placement, grid, routing, DRC, LVS,
clocks, sdc, constrained, exceptions, goals), and neither ``make signoff``
nor ``make test`` was run in full. The power and the drop rest on typical
SRAM views and on the specification's estimate of the SRAMs' power, so they
remain estimates.
