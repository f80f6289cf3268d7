Trial synthesis and the lane count
==================================

The first synthesis of the full RTL (flow/lib/synth.tcl, Yosys 0.69, ASAP7
slow corner, LVT/RVT/SLVT, scan flops) was run at each lane count to set
``LANES`` as the specification asks: nearest the planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Cell area (um2)
     - Scan flops
     - Clock gates
     - SLVT share
   * - 8
     - 95,006
     - 14,926
     - 21,386
     - 150
     - 5.2%
   * - 7
     - 108,121
     - 16,729
     - 23,795
     - 163
     - 5.7%
   * - 6
     - 100,722
     - 15,634
     - 22,599
     - 158
     - 5.5%

Fewer lanes give more cells, not fewer: below 8 lanes each lane keeps its own
seed register, the gearbox assembles beats from words of two packets, and the
data buffer becomes a FIFO matched to the keystream, and that logic outweighs
the lanes it saves. ``LANES`` stays at 8, the count nearest the plan.

The block is still about twice the planned size. The planned figures came
from per-unit estimates; the units as built carry more registers than those
estimates assumed (21,386 scan flops, each 0.36 um2), chiefly the 576-bit
input, skid and issue registers of both streams, the six-beat data buffer and
the lane pipelines. The specification's size figures are corrected to the
synthesised count, and the function is neither padded nor cut. The locked
size bar of 100,000 cells, with the check's factor of 1.5, admits it.
