Eleventh sign-off run: make signoff from an empty build folder
==============================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a clean clone of
993b71c on a new machine, with an empty build folder and the locked limits
beside it. Make lays the block out from synthesis with the committed flow
(placement on 8 threads, the tree on 6, routing on 12), then makes the
views and runs the six steps of the sign-off. The run's question, besides
sign-off, is whether a rebuild from the committed files reproduces
route-11 after eco-7 (route-11.rst, eco-7.rst), whose databases went with
the old machine (signoff-10.rst).

Synthesis to global route
-------------------------

Every stage's figure equals route-11's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-11 (37cb3d4)
     - Signoff-11 (993b71c)
     - Time
   * - synthesis, standard cells
     - 89,439
     - 89,439
     - 3 min
   * - global placement, setup WNS / TNS (ideal clocks)
     - -156.0 ps
     - -156.0 ps / -57,665.6 ps
     - 17 min with the floorplan
   * - placement, setup WNS / TNS
     - -11.9 ps / -177.5 ps
     - -11.9 ps / -177.5 ps
     - 8 min with scan stitching
   * - clock tree, setup WNS / TNS after both repairs
     - -25.7 ps / -1,340.4 ps
     - -25.7 ps / -1,340.4 ps
     - 42 min
   * - global route, setup WNS / TNS before repair
     - -65.6 ps / -16.7 ns
     - -65.6 ps / -16,666.6 ps
     -
   * - global route, setup WNS / TNS after repair
     - -1.4 ps / -14.1 ps
     - -1.4 ps / -14.1 ps
     - 25 min
   * - overflow, share of resources
     - 0, 23.67%
     - 0, 23.67%
     -
   * - cells, cell area, utilization at global route
     - 105,699, 16,183.4 um2, 53.0%
     - 105,699, 16,183.4 um2, 53.0%
     -

Synthesis to global route took 1 h 36 min. Timing is the flow's own
estimate at SS in the functional mode, not the sign-off.

Detailed route
--------------

The route ended with no marker after 22 iterations in 2 h 27 min (cpu
26 h 49 min, peak 40.0 GB), with 749,058 um of wire and 1,065,859 vias.
Route-11's first route, from the same global route and the same route
script and settings, ended after 18 iterations with 749,060 um and
1,066,074 vias::

    iteration   0      1      2      3    4   ...  21
    markers   26,851  4,260  3,188  192  24  ...   0

So the detailed route did not repeat on the new machine at the same thread
count (12), although every stage before it did, figure for figure. No file
that the route stage reads changed between 37cb3d4 and 993b71c; the cause
was not traced. From here the layout is a new one, and its figures are not
eco-7's.

Timing ECO
----------

The ECO read the extracted route and chose other changes than eco-7::

    eco_before: setup WNS -5.4 ps TNS -37.2 ps (slow), hold WNS -10.5 ps (fast)
    eco_shift_before: setup WNS 776.6 ps TNS 0.0 ps (slow), hold WNS -13.9 ps (fast)
    ECO: 24 cells changed master, no wire changed
    eco_after: setup WNS 3.8 ps TNS 0.0 ps (slow), hold WNS -6.8 ps (fast)
    ECO: 12 load groups over the slew target
    ECO: 1 scan inputs short of shift-mode hold after the swaps
    ECO: 33 port buffers stand over 20.0 um beyond the free point nearest their pins

Eco-7 swapped 19 cells and buffered 19 load groups on six nets; here 24
swaps (2 for setup, 1 for hold, 21 for shift-mode hold) and 12 groups on
four nets. It listed 33 port buffers to stand beside their pins, as many
as eco-7; which ports they are was not compared with eco-7's list.

The run was stopped 20 minutes into the ECO (16 minutes into its reroute of
the whole block), since the reroute, the final stage, the views and the
sign-off after it needed about five more hours, and the machine then ran
the test command from a clean clone. So it gave no final database, views
or sign-off verdict. The build folder keeps every database up to the detailed route; ``make
signoff`` in it goes on from the timing ECO. Once the final stage has run,
the views in ``views/`` (of eco-7) need ``make views-update`` from the new
layout, and the integration notes' figures from eco-7 need the new run's.
Sign-off's ``rebuilt`` item compares the committed views with those built
from the final database, so this run, had it gone on, would have failed
that item; the release sign-off of the new layout runs in a clean clone of
the commit that carries its views.
