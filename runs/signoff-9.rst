Ninth full sign-off run: route-11 after eco-6
=============================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` in a clean clone of
9ed3bcb, with the locked limits beside it. The build folder held route-11's
databases after eco-6 (eco-6.rst), so make rebuilt nothing but the GDS,
which it streams again when the checkout's files are newer than it. The
command gave::

    SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults

and ``make signoff`` passed 5 of its 6 steps::

    views          PASS views: 16 of 16 files in build/callanish_rv/views
    model-check    FAIL model check: 43 PASS, 2 FAIL at SS TT FF
    signoff        PASS SIGNOFF PASS callanish_rv: 30 passed; not applicable: frozen, antenna, levels, faults
    clock-report   PASS clock report: 60 PASS, 0 FAIL
    floorplan      PASS floorplan check: 20 PASS, 0 FAIL, 0 NOT CHECKED
    scan-sim       PASS SCAN PASS: 16 chains, 19834 flops, 1639 cycles
    sign-off: 5 of 6 steps passed, logs in build/callanish_rv/logs/signoff

The record item compared the run's 20 figures with runs/signoff.csv, whose
setup and hold figures had been written from this database by
``signoff run --only slack --record`` (eco-6.rst), and passed 20 of 20.
After the run, ``signoff run --only size,placement,routing --record`` wrote
this database's cell count at synthesis, areas and wire length to it as
well (3 items passed, 5 figures). Its power (72.65 mW, against 73.53 mW
here), bench and endpoint figures are still those of release 1.0's record,
each within 2% of this run's.

The run took 134 min, of which the command took 2 h 2 min against 59 min
for signoff-8. For its first 47 minutes ``make bench-lanes`` ran beside it
(four Verilator threads), and the SDC audit of the ``sdc``, ``clocks``,
``constrained`` and ``exceptions`` items, which writes one row per port in
each mode, ran from 1 h 0 min to 2 h 2 min. Memory in use on the machine,
read every 30 s, peaked at 25.8 GB, and the largest process at 12.5 GB.

The model check
---------------

The timing model's clock-to-output arc of ``rsp_in_tready`` is earlier than
the flat block by 10.3 ps at TT and 11.1 ps at FF, over the check's 10 ps
(9.2 ps at SS passes). Every other line of the check passes: setup and
hold checks agree within 0.01 ps, and every other clock-to-output arc
within 6.0 ps. The flat path, read in an STA session of the views'
database and FF SPEF with the model check's constraints::

    267.00 v place12713/Y (BUFx2_ASAP7_75t_L)
    280.88 v output1910/A (BUFx4_ASAP7_75t_L)      13.88 of wire
    309.63 v output1910/Y (BUFx4_ASAP7_75t_L)
    359.19 v rsp_in_tready (out)                   49.56 of wire, slew 159.1

The pin stands at the south end of the east side (y 2.3 um), the last of
the response pins in the floorplan's order, while its register
``u_rsp_path.rsp_in_tready_reg`` is at (100.3, 114.8) um and the output
buffer ``output1910`` at (180.3, 113.1) um, beside the east edge at the
register's height. So 111 um of wire, 16 fF, lies between the buffer and
the pin: 49.6 ps at FF and 53.8 ps at SS with the check's 5 fF at the
pin, and 160 to 182 ps of slew there. The model carries only part of that last wire. On route-10
(signoff-8) the same arc passed at 8.2 ps.

The fix is to stand the output buffer beside its pin, which needs a reroute;
it was not made here. The miss stands in signoff/pending under
``model_check``, and the integration notes tell the chip to add 12 ps to
that arc or to time the port from the netlist and SPEF views.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (route-10, release 1.0)
     - signoff-9 (route-11 after eco-6)
   * - setup, func, SS / TT / FF
     - +3.9 / +99.8 / +140.3 ps
     - +5.1 / +92.5 / +134.9 ps
   * - hold, func, SS / TT / FF
     - +17.5 / +10.3 / +2.7 ps
     - +20.2 / +10.6 / +2.3 ps
   * - setup, shift, SS / TT / FF
     - +797.9 / +824.3 / +837.8 ps
     - +775.9 / +808.9 / +825.1 ps
   * - hold, shift, SS / TT / FF
     - +1.7 / +6.7 / +2.5 ps
     - +5.4 / +9.6 / +1.5 ps
   * - SLVT share of cells
     - 5.55% (5,821 of 104,837)
     - 5.71% (6,036 of 105,719)

The worst functional setup at SS runs from a table bank's read into the age
compare, ``u_otable.read_bank[0]_reg/QN`` to ``u_otable.commit_age[14]_reg/D``;
at TT and FF it is ``req_in_tvalid`` into the clock-gate enable
``u_req_path.u_gate_pin.u_icg_149/ENA``. The worst functional hold at FF is
``u_rsp_path.iss_data[35]_reg`` into the data buffer, and the worst
shift-mode hold is ``scan_in[0]`` into a lane register's SI at FF
(+1.5 ps). Every path through an SRAM is an estimate, since the SRAMs have
typical views only.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
   * - IR drop (estimate)
     - 2.20% VDD (15.4 mV at ``clkbuf_sram_6``), 2.35% VSS (16.4 mV at ``clkbuf_sram_0``)
   * - power at the workload, TT (estimate)
     - 73.53 mW, of which the SRAMs 25.03 mW, clock 17.73 mW, leakage 0.23 mW
   * - electrical
     - 13 of 13; worst slew 266.0 ps at ``u_req_path.u_gate_pin.u_icg/SE`` (SS), worst capacitance 9.4 fF of 23.0
   * - DRC
     - 258 rules on 92 of 456 windows, 0 markers outside the 16 rules that stock blocks break (37,769 markers there)
   * - LVS
     - 0 shorts, 0 of 107,836 nets open, 0 of 2,016 ports without their label
   * - routing
     - 0 violations, 0 of 107,834 signal nets open, 749,203 um of wire, none above M7
   * - bench, gate level
     - 18 of 18 on RTL; 24 of 24 on the synthesised and final netlists
   * - coverage, mutants
     - 99.4% of lines, 98.3% of branches; 30 of 30 and 20 of 20 mutants caught
   * - equivalence
     - 692 outputs and 19,834 registers proved equal to the synthesised netlist
   * - size
     - 84,379 cells with buffers and ties aside (89,439 at synthesis); 105,719 with the tree, repair and taps
   * - cell area
     - 16,186.3 um2
   * - insertion, SS / FF
     - core_clk 306.8 / 223.1 ps, cfg_clk 304.2 / 178.8 ps; latest sink 340.6 / 245.3 ps
   * - skew, core_clk with cfg_clk, SS / FF
     - 59.2 / 70.9 ps
   * - port skew, core_clk, SS / TT / FF
     - 25.5 / 17.4 / 14.5 ps (limit 44.4)
   * - clock-pin slew, TT
     - 52.2 ps (limit 60)
   * - hold buffers
     - 3.96% of cell area (8,789 cells, 1 of them the ECO's, 640.7 of 16,186.3 um2)

Views
-----

The views, as ``make release-record`` lists them from the run's build
folder (the three SPEF files are the same extraction and differ only in
their date line):

.. list-table:: Views
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``callanish_rv.odb``
     - 211,637,957
     - ``12ca675c54719f77ec4b61d8284ceef76726822663a52c4ac1841873ec1f1452``
   * - ``callanish_rv.def``
     - 134,872,941
     - ``57890f21cac319acaacc13adf4066ad160dad97e64c918744b25e3adf448679a``
   * - ``callanish_rv.gds``
     - 148,758,780
     - ``7c6f82882a4f049d20a741950f60ec47a965e1f3593470e13887f6f3810d3670``
   * - ``callanish_rv.lef``
     - 332,217
     - ``34c3285af68525605511e4a99d15e095f5fb4d0450ce94693ec9b184c59e88f9``
   * - ``callanish_rv.v``
     - 13,764,719
     - ``a7fe4cae5e0059309c3f270391c9c5dfbba05057e03527f30ccfc5b6bb7449d8``
   * - ``callanish_rv.pg.v``
     - 16,936,631
     - ``7b07858aa5f8904948305844393292badc55395f56cd966e45e8092b78f4fd79``
   * - ``callanish_rv.func.sdc``
     - 663,869
     - ``f38017e8ee91bc3cac92cad09fff78cd7904c48ea93d776d9f53b589bb7d8f28``
   * - ``callanish_rv.shift.sdc``
     - 673,984
     - ``6bc05cb19b151a1ab1a838b8cf213d1d627db5a5b974a53e95e506fdbe82a1ec``
   * - ``callanish_rv_SS.lib``
     - 1,537,933
     - ``85603c71e507a056bc443c815d0a30f70686b7c16a83902a0678fc496983bce9``
   * - ``callanish_rv_SS.spef``
     - 167,854,453
     - ``9eade1da32fa365c2f1c5dadfffdfacdfd58a757120557b7f7911f089f41060a``
   * - ``callanish_rv_TT.lib``
     - 1,537,085
     - ``a051ca889db0dc6f27e9b72eab1152680b340d1a59ea1a8ead82f3f937e15341``
   * - ``callanish_rv_TT.spef``
     - 167,854,453
     - ``9a9f287ace6c171d2bf92f093de86cd4e6227c25936742aa705b438353494e6e``
   * - ``callanish_rv_FF.lib``
     - 1,535,982
     - ``9f57cc591f98975feeebb56a7f9246a5f71ce08a3f0811a075d1b3adaeb41128``
   * - ``callanish_rv_FF.spef``
     - 167,854,453
     - ``c8bd6d89fde748d5c247d0dda9ddbe0a2070a0e7feb8ad6f6d5afb1f30961137``
   * - ``callanish_rv.schedule.rst``
     - 6,836
     - ``8c72be35742ca2e2f5240d26fd03c8a9fd232026f24eebe00a1227f3e9a3f6f9``
   * - ``callanish_rv.schedule.csv``
     - 4,097
     - ``54e2e6546117b2129951114d54995e13140e307cff41bd978ffc1d1e925cf26f``

16 views, 1,035,826,390 bytes.
