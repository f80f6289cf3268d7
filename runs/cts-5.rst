Clock tree: shift-mode hold repair with the gated registers timed
=================================================================

Signoff-3 found shift-mode hold at -11.7 ps at FF on 195 endpoints, paths
from cfg_clk register-bank flops behind clock gates into the context store,
which the flow's shift sessions had never timed: with ``scan_en`` held at 1
by the shift constraints, OpenSTA passes no clock edge through a clock gate.
Commit 94abf1b freed ``scan_en`` in the tree stage's shift session and cut
its own paths. The tree stage was run with it on route-6's placement, 6
threads (its shift session also carried the trial block of route-6, which
holds nothing).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - route-6 (scan_en held)
     - scan_en freed (94abf1b)
   * - shift session: endpoints under the margin
     - 152
     - 419
   * - shift session: hold buffers
     - 490
     - 1,058
   * - functional setup after it (WNS / TNS)
     - -7.5 ps / -0.09 ns
     - -60.1 ps / -4.01 ns
   * - cells
     - 104,052
     - 104,620

The functional repair had closed setup (+0.2 ps) before the shift session
in both runs. The worst path afterwards starts at a cfg_clk register-bank
flop, ``u_axil_regs.g_reg[1].g_byte[3].byte_q[4]``, whose output now runs
through five hold buffers in a row (128 ps at SS) before it splits into the
short path to the context store that needed them and a long functional
path into core_clk logic. The hold repair buffers at the driver, and this
session sees no functional timing.

So the change was reverted (685e460) and the flow keeps route-6's tree
stage. Closing these paths needs a shift repair that keeps off functional
paths, for example hold buffers at the failing loads only, or a functional
setup repair after the shift session; neither was tried.
