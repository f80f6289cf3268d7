Timing ECO by threshold-flavour swaps
=====================================

After the first try (eco-1.rst) stopped in its repair, the ECO stage was run
again by hand on the routed database of route-1.rst and its extracted SPEF,
in three steps.

With the incremental global route open and buffering, cloning, buffer removal
and pin swaps left out, the repair ran through: 24 threshold swaps and one
upsizing took setup from -18.8 to +5.0 ps at SS, and the legaliser moved 363
cells. Hold repair added three buffers and left -9.2 ps (RSZ-0064). The
detailed route of the 737 changed nets then assigned tracks to every net of
the block (492,645 vertical wires, as in a full route) and ran its first
iteration at the rate of a full route, 10% in 2 min 14 s on six threads. It
was stopped there, since a full route takes 2 h 10 min and 40 GB.

A fresh full global route before the incremental one did not help either:
the resizer still stopped with RSZ-0074 on the same net when buffering was
allowed. With the incremental route closed it crashes (signal 11 in
``RepairSetup``), as in eco-1.

So the stage now swaps threshold flavours only (``repair_timing -sequence
vt_swap``), which keeps every cell's size and pins, and no wire changes. It
checks each changed cell against its old master and stops if a size or a pin
differs. With ``-match_cell_footprint`` in place of the sequence, the check
stopped the stage on a BUFx3 that had become a BUFx4 (the kit's Liberty
names no footprints):

::

    Error: eco.tcl, 69 ECO: place11532 went from BUFx3_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL, another size

With the sequence:

::

    eco_before: setup WNS -18.8 ps TNS -20.6 ps (slow), hold WNS -3.2 ps (fast)
    [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
    ECO: 15 cells changed master, no wire changed
    eco_after: setup WNS 5.0 ps TNS 0.0 ps (slow), hold WNS -3.2 ps (fast)

.. list-table::
   :header-rows: 1

   * - route-1, extracted
     - Setup WNS, SS
     - TNS
     - Hold WNS, FF
     - Cells changed
   * - before the ECO
     - -18.8 ps
     - -0.02 ns
     - -3.2 ps
     - 0
   * - after the setup swaps
     - +5.0 ps
     - 0
     - -3.2 ps
     - 15 swaps
   * - after the hold swaps
     - +5.0 ps
     - 0
     - -2.6 ps
     - 32 swaps

Every hold fix in the resizer adds a buffer and so a route. The stage
therefore also swaps cells on the data path of each hold miss at FF, the
launching register included, one flavour slower (SLVT to LVT, LVT to RVT),
and keeps a swap only where the setup slack through the cell stays above the
5 ps margin. On route-1 after the setup swaps:

::

    ECO: 17 swaps to slower flavours for hold
    ECO: 32 cells changed master, no wire changed
    eco_after: setup WNS 5.0 ps TNS 0.0 ps (slow), hold WNS -2.6 ps (fast)

The worst hold miss is a scan path from a register's output straight into
the next register's scan input, with no cell between them; once the
launching register is RVT, nothing is left to swap there, and only a buffer
would mend it.

The stage is now in the chain: the final database takes the ECO's output.
The figures after it come from the same SPEF, since no wire changed; the
sign-off run extracts afresh.

Later finding
-------------

"No wire changed" above rests on the stage's own check of cell sizes and
pins, which did not look at wires. Route-4's sign-off found 160 open nets
after the same stage (route-4.rst): the incremental global route that the
setup repair needs had removed the detailed wires of the nets on the cells
that it changed. This run's output was never traced for opens, so the same
is likely true of it. The stage now repairs hold alone and checks every
net's wire (0c81d2e).
