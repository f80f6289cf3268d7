Scan chain stitching and shift simulation
=========================================

Synthesis leaves every flop an SDFHx1 with SE on ``scan_en`` and SI on the
tie ``u_scan_tie``. The scan stage (flow/callanish_rv/scan_stitch.tcl, make
target ``scan``) runs on the globally placed database and writes
``3_2_scan.odb``, which placement now reads. It traces each flop's clock back
through buffers and clock gates to its test clock mux, so the flops fall into
the core, cfg and ts domains. The core flops are cut into 14 horizontal
stripes of equal count, and each stripe is threaded as a serpentine of an
even number of bands, so a chain starts and ends at the stripe's west end.
The cfg and ts flops make one chain each. Each SI takes the previous flop's
QN, the first SI takes ``scan_in[i]``, and the buffer that tied
``scan_out[i]`` low now takes the last QN. ``u_scan_tie`` is removed once no
SI uses it.

Because SDFHx1 has QN only, a chain of odd length inverts its data. A
synchronizer first stage is never placed at either end of a chain. Where a
chain would have started or ended on one, it swaps places with the nearest
flop that is not a first stage (this happened twice).

Results
-------

The stitch was run on a global placement built from the current RTL in a
scratch copy of the repository (96,323 standard cells, 21,386 scan flops,
150 clock gates). It takes 20 s.

::

   21386 scan flops in 16 chains, 98 to 1494 long, 34836 um between flops (Manhattan), 2 first stages moved off chain ends

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Wire between flops (um)
   * - 0 to 13
     - core_clk
     - 1,493 or 1,494
     - 2,156 to 3,207
   * - 14
     - cfg_clk
     - 375
     - 719
   * - 15
     - ts_clk
     - 98
     - 127

.. list-table::
   :header-rows: 1

   * - Measure
     - 3_1_gplace.odb
     - 3_2_scan.odb
   * - SI pins on ``scan_tie_lo``
     - 21,386
     - 0 (tie removed)
   * - ``scan_out`` ports driven by a chain
     - 0
     - 16
   * - scripts/check_floorplan.tcl, scan chains
     - NOT CHECKED (not stitched)
     - PASS, 16 complete, 0 off chain, 0 mixed, 0 end on sync

The floorplan check passes all 20 lines on the stitched database and again
on the placed one. Placement from the stitched database reported
``place: setup WNS -98.1 ps TNS -112673.5 ps (slow), hold WNS -10.7 ps
(fast)``, and its congestion estimate had no overflow (16% of the M1 to M7
tracks used). The scan port paths in its report all meet, the closest being
hold from ``scan_in[15]`` at 2.5 ps.

Shift simulation
----------------

``make scan-sim`` writes a netlist from the stitched database without taps or
supplies, builds cell models from the slow Liberty views with Yosys
(tests/scan/cells.tcl), and adds a clock gate model (tests/scan/icg.sv) and
the SRAM models in tb/models. Verilator then runs tests/scan/scan_tb.sv with
``test_mode`` and ``scan_en`` high. The bench drives all 16 chains for 1,750
``scan_clk`` cycles with an alternating run, a walking one at a place of each
chain's own, and pseudo-random bits. Once a chain has filled, every
``scan_out`` bit is compared with the input delayed by the chain length and
inverted when the length is odd. The lengths are read from the stitch report,
and their sum must equal the scan flops counted in the netlist. The
alternating run alone cannot catch a chain one flop short, because the lost
cycle and the lost inversion cancel. The other two patterns catch it.

A run takes 2.5 to 3.5 minutes, nearly all of it in the Verilator build
(the simulation itself takes 0.24 s), so the target stays out of CI. The C++
is compiled at -O0, which cut the compile from 170 s to 30 s. Verilator's own
-O0 did not finish the build in half an hour, so it is not used.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - 3_2_scan.odb
     - SCAN PASS, 16 chains, 21,386 flops
   * - 3_place.odb (after repair and legalization)
     - SCAN PASS, 16 chains, 21,386 flops
   * - chain 6 with one SI reconnected past a flop
     - SCAN FAIL, chain 6: 146 of 257 bits wrong, shifts as a chain of 1493
   * - chain 15 with ``scan_out`` taken from the flop before the last
     - SCAN FAIL, chain 15: 834 of 1653 bits wrong, shifts as a chain of 97
   * - missing database
     - SCAN FAIL, cannot read the database

``make scan-sim-selftest`` builds the two broken databases with
tests/scan/break_chain.tcl and requires that each fails on its own chain and
on no other.

Open points
-----------

The scan pins all sit at the south end of the west edge (y from 2 to 16 um),
while the chains run up to y = 210 um. The upper chains therefore reach their
pins over wires up to about 350 um long, and chain 13 ends east of the macro
row at x = 147 um. Placement repair buffers these wires. Spreading the scan
pins along the west edge would shorten them.

Capture mode is not simulated. The chains were checked only in shift, and
only at zero delay. Hold on the shift paths is left to the later repair
stages.

``make gplace`` and ``make scan`` only work with ``BLOCK_BUILD`` and
``BLOCK_SETUP`` given on the command line, because mk/pnr.mk is read before
mk/synth.mk sets them. The default database of ``make check-floorplan`` is
still ``3_1_gplace.odb``, where the chain line reads NOT CHECKED. Global
placement ran with the stage's own setting of 8 threads.
