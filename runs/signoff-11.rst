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
