Timing ECO: setup swaps to a 3 ps target
========================================

Signoff-3 read route-6's worst setup path at -1.2 ps (12 endpoints) where
the ECO's own timing, on the SPEF of its extraction, had read +0.2 ps. The
setup pass now goes on until every path has 3 ps, and the ECO stage was run
again on route-6's routed database (``5_route.odb`` and its SPEF), followed
by the final stage and the GDS, with the ECO script and settings of
commit 36ed27f::

    eco_before: setup WNS -16.1 ps TNS -1310.2 ps (slow), hold WNS -5.0 ps (fast)
    ECO: 57 swaps to faster flavours for setup
    ECO: 3 swaps to slower flavours for hold
    ECO: 0 swaps to slower flavours for shift-mode hold
    ECO: 60 cells changed master, no wire changed
    eco_after: setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS 0.5 ps (fast)
    final: setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS 0.5 ps (fast)

``signoff run --only slack,electrical`` on that final database (8 jobs,
7 min) then passed setup in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-3 (target 0)
     - target 3 ps
   * - setup, func, SS / TT / FF
     - -1.2 / +91.0 / +135.2 ps
     - +1.7 / +92.2 / +136.7 ps
   * - hold, func, SS / TT / FF
     - +14.2 / +8.5 / +1.9 ps
     - +14.2 / +8.5 / +1.9 ps
   * - hold, shift, SS / FF
     - -2.3 / -11.7 ps
     - -2.3 / -11.7 ps
   * - electrical
     - pass
     - pass

The two swaps more per path cost nothing in hold. Shift-mode hold is as in
signoff-3 (cts-5.rst). This was a partial run; the
other checks were not run on this database, and the SLVT share after the
57 swaps was not measured.
