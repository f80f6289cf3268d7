Release 1.0
===========

Release 1.0 of callanish_rv is commit 5a6ca83: route-10, rebuilt from
synthesis at 43d2fb1, with its timing ECO and its clock ECO (route-10.rst,
eco-5.rst). It was signed off by ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=8`` in a clean clone of that commit, with the locked limits beside
it and nothing else running (signoff-8.rst). The command's closing lines::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_response_gbps=567.3 bench_request_gbps=576 bench_lanes=8 synth_cells=89372 die_area_um2=43422 core_area_um2=41625 cell_area_um2=16093 wire_length_um=7.5007e+05 power_mw=72.654 period_ns=0.8889 setup_slack_ns=0.003925 hold_slack_ns=0.001689 timed_endpoints=85864 exceptions=10 excepted_endpoints=112 max_delays_ns=0.8889 response_gbps_per_lane=70.912 die_aspect=1.2942
    SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` passed 6 of 6 steps in 66 min 24 s on 8 jobs. Memory in
use on the machine, read every 30 s, peaked at 25.2 GB, and the largest
process at 12.0 GB. The build folder held route-10's databases, so the run
rebuilt from the clock ECO on. A rebuild from an empty build folder runs
every stage from synthesis, the detailed route (about 2 hours) and the
ECO's reroute of the whole block (2 h 36 min on route-10) among them, and
was not run for this release.

The views, as ``make release-record`` lists them from the run's build folder
(the three SPEF files are the same extraction and differ only in their date
line):

.. list-table:: Views
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``callanish_rv.odb``
     - 210,509,789
     - ``0e54e1bfaccc496e53745b989c478f2ff709ca330dd65d19322f86011eaed96c``
   * - ``callanish_rv.def``
     - 134,039,936
     - ``cda8db007e3cbeb6556c924635d2f2444a351998b59ad85334bd6cd228f8c817``
   * - ``callanish_rv.gds``
     - 147,832,298
     - ``2325c03c4d1519ef91d07cfa9a332b285722419ff5e342e3a786ce26265bdafa``
   * - ``callanish_rv.lef``
     - 332,217
     - ``146d6b8f7c12cb323072740ea54fa5996b383924ffa3c081a1f118300de621ee``
   * - ``callanish_rv.v``
     - 13,677,455
     - ``96a1e37fda80fbb409e7d56bfe7ee7820c8194d876200bcf495755811133f6a5``
   * - ``callanish_rv.pg.v``
     - 16,822,907
     - ``f29a41fab819db4382231105fe8870b88d2630b04723358deabe0d7ee86afb37``
   * - ``callanish_rv.func.sdc``
     - 673,807
     - ``dd617576e1ff666be579ba0c03c92ddf78c85340b9ef665631313787d443d66d``
   * - ``callanish_rv.shift.sdc``
     - 661,942
     - ``0d897dd1d2292e1ecc99b5cb629404f6a5c1c9711df5fd3d7bd7ecfc8bcca3c4``
   * - ``callanish_rv_SS.lib``
     - 1,538,164
     - ``f11b3a6a912670607e662eb74af4631ca94c2da3403145047594c357239b1501``
   * - ``callanish_rv_SS.spef``
     - 166,712,478
     - ``ebe4993d939f77842f3906b16da1cf48b2c04ec01d819c71bb364e86d183a367``
   * - ``callanish_rv_TT.lib``
     - 1,537,217
     - ``8d52d2cdc3664dfe412449e063336699e7ab9b3c57e3d26651a4dfdd77ad38b1``
   * - ``callanish_rv_TT.spef``
     - 166,712,478
     - ``e503b24d367682bef802412c4ced72a18d8e9238a8b9fbba19b9dcc8e86aba63``
   * - ``callanish_rv_FF.lib``
     - 1,535,977
     - ``24c9e70a1336fd0310065cc7d42235192979f3ec82b546a3d94de1739c82f091``
   * - ``callanish_rv_FF.spef``
     - 166,712,478
     - ``92e47f40b9f09189a78f1ceaffdf7f7509efe22a95b59987fef41cd35a73b710``
   * - ``callanish_rv.schedule.rst``
     - 6,833
     - ``342b793e541538aa19e65f807bbcbde8e7d0c1635b348687bd4f384afb2244a0``
   * - ``callanish_rv.schedule.csv``
     - 4,098
     - ``a3f9518b1a3f35a12ed3fdbef13fe6df6247ee8ecb7c08ace75df4513d1ef04e``

16 views, 1,029,310,074 bytes
