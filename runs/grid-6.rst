Grid-6: band-line notches under M8.S.5
======================================

The final GDS of 4580c21 breaks the kit's rule M8.S.5 (two M8 edges at
least 80 nm apart where one of them is 80 to 120 nm long) at (4.160,
206.996) and (36.160, 224.660) um. Sign-off's DRC did not show it: the deck
runs on a sample of the die's 10 um windows (92 of 456 in signoff-9), and its
M8.S.5 check misses some gaps at short edges.

Cause
-----

The M8 band lines over the macro row are notched around the other net's
via stacks. Each notch cleared its stack by 40 nm, the spacing of long
edges. The stacks' M8 pads are 0.394 um wide and 0.114 um tall, so their
ends are 114 nm edges, and the notches' own sides are 40 to 120 nm long.
Every notch therefore broke one of the rules that depend on edge length.
Both places lie on stack pads at M9 strap centres, (3.963, 206.922) to
(4.357, 207.036) and (35.963, 224.586) to (36.357, 224.700), whose 114 nm
ends face 40 nm edges of the line 40 nm away.

We measured it with a new check, ``make check-grid-spacing``
(``scripts/check_grid_spacing.py``). It merges M8 and M9 over the whole die,
takes every pair of facing edges closer than 80 nm and holds it to the
kit's rules S.1 to S.5 by the two edges' lengths. S.6 to S.8 are left out,
because they hold every pair of 0.2 um rails apart by 120 nm or more and
sign-off counts them among the rules that stock blocks break. Read on the
DEF of the floorplan, which already holds the whole grid, since signals stay
on M1 to M7::

    M8: 2031 polygons, 10500 edges, gaps under the rules: 898
      M8.S.2: 370
      M8.S.3: 150
      M8.S.4: 190
      M8.S.5: 188
      M8.S.5 gap 40.0 nm < 80 nm, edges 40.0 and 114.0 nm, at (3.923, 206.922) to (3.963, 207.036)
    M9: 45 polygons, 180 edges, gaps under the rules: 0
    grid spacing: FAIL, gaps under the M8 and M9 spacing rules: 898

The floorplan of 5a6ca83 (release 1.0) gives the same 898 gaps, so the
release's layout and route-11's after eco-7 have them too. All of them
are exactly 40 nm, at notches.

Fix
---

A notch now clears its shape by 80 nm (2a0652f). A shape beside a line
needs a notch when it comes within 80 nm with a facing edge under 120 nm,
or within 40 nm with a longer one, so the long pads that the old lines
passed at 52 nm keep their V8s. The first try used 80 nm for both and lost
80 of the 300 V8s to needless notches.

The wider notches cut five VSS line ends at x 144.437 to 146.726 um off from
the rest, and the placement stage's grid check stopped on them::

    [WARNING PSM-0038] Unconnected shape on net VSS at (144.437um, 198.858um) - (146.726um, 199.158um), layer: M8.
    [ERROR PSM-0069] Check connectivity failed on VSS.

Only pieces joined to a V8, to a stack of their net or to such a piece are
drawn now (a3d89a0). check_power_grid then finds both nets connected on the
floorplan.

.. list-table:: Band lines on the floorplan
   :header-rows: 1

   * - Grid
     - Gaps under S.1 to S.5
     - Pieces VDD / VSS
     - V8 VDD / VSS
     - M8 over the band (um2)
   * - 4580c21 and 5a6ca83
     - 898 (188 under S.5)
     - 733 / 669
     - 141 / 159
     - 5,810.6
   * - a3d89a0
     - 0
     - 653 / 584
     - 141 / 159, at the same places
     - 5,784.4

The check is seen to fail on the old floorplan and on seven small layouts
of its self-test (``make check-grid-spacing-selftest``), each breaking one
rule or missing M9, and to pass on their clean twin. CI runs it on the
floorplan, and ``make signoff`` on the final GDS.

Not run
-------

The static drop was not solved for the grid change alone. Route-13, the
first layout with the new grid, reads 2.24% on VDD and 2.37% on VSS in
signoff-12, against 2.20% and 2.35% for route-11 after eco-6 in signoff-9.
