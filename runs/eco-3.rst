Timing ECO: faster flavours for setup, and shift-mode hold
=========================================================

Route-4's sign-off left setup at -17.8 ps (80 endpoints, TNS -0.74 ns) and
shift-mode hold at FF at -10.9 ps, and the ECO stage repaired functional
hold only. Two passes were added, both by threshold-flavour swaps through
``replace_cell``, so that no cell changes size, no pin moves and no wire
changes:

- setup: every cell on a failing path at SS, from the endpoint back to the
  launching register, goes one flavour faster (RVT to LVT, LVT to SLVT); the
  swap stays only where the pin's setup slack gains and its hold slack
  keeps 2 ps;
- shift-mode hold: a session with the shift constraints lists the drivers
  on each failing shift-mode hold path at FF, and the functional session
  swaps them one flavour slower where functional setup keeps 5 ps. A last
  shift session reports the result.

Both were run by hand at commit a91138b on route-4's routed database and its
extracted SPEF (the ECO stage's own inputs), in place of the stage's output
of 0c81d2e::

    eco_before: setup WNS -17.8 ps TNS -741.1 ps (slow), hold WNS -3.6 ps (fast)
    eco_shift_before: setup WNS 776.1 ps TNS 0.0 ps (slow), hold WNS -9.5 ps (fast)
    ECO: 4 swaps to faster flavours for setup
    ECO: 6 swaps to slower flavours for hold
    ECO: 6 swaps to slower flavours for shift-mode hold
    ECO: 16 cells changed master, no wire changed
    eco_after: setup WNS -0.3 ps TNS -0.4 ps (slow), hold WNS 0.5 ps (fast)
    eco_shift_after: setup WNS 776.1 ps TNS 0.0 ps (slow), hold WNS 1.1 ps (fast)

Two of the four setup swaps were the stamp registers ``stamp_beat[1]`` and
``stamp_beat[2]`` (LVT to SLVT), whose clock-to-output starts the stamp
decision that reaches the stamp stage's clock-gate copies; the other two
were AO21 cells on the same paths (RVT to LVT). The resizer's own flavour
swaps had gained nothing on this database (route-4.rst); why they left
these cells was not traced.

.. list-table::
   :header-rows: 1

   * - route-4, extracted, ECO tool figures
     - Setup WNS, SS
     - TNS
     - Hold WNS, FF
     - Shift-mode hold, FF
   * - before the ECO
     - -17.8 ps
     - -0.74 ns
     - -3.6 ps
     - -9.5 ps
   * - after the ECO
     - -0.3 ps
     - -0.4 ps
     - +0.5 ps
     - +1.1 ps

Sign-off was not rerun on this output; the ECO's figures come from OpenROAD
with the same SPEF, and sign-off's shift-mode hold at FF read -10.9 ps
where the ECO's read -9.5 ps. The wire, pin and size checks ran and passed.
