ECO checks on doctored databases
================================

The ECO stage checks its own result twice, once after the flavour swaps and
once after the hold buffers are routed. Apart from the size check, which
stopped an early form of the stage on a BUFx3 turned BUFx4 (Timing ECO by
threshold-flavour swaps), those checks had only been seen to pass. A failing
input could not be tried on the stage itself, since each try costs a
detailed route of about 40 minutes. The
checks now sit in procs (flow/lib/eco_checks.tcl) that take the block, the
state before the step, the marker report and the expected buffers as
arguments. The stage calls them where the inline code stood, with the same
messages in the same order, and the hold-buffer session, which runs in an
OpenROAD process of its own, sources the file beside kit.tcl and
reports.tcl.

``make eco-checks-selftest`` was run on the databases of route-9's ECO
(commit 0494579 up to detailed routing, ECO of 6bc8326), taken as they are:

- the routed database, before the swaps;
- the database after the swaps, before the hold buffers;
- the ECO's output, with its list of buffered scan inputs and the detailed
  router's marker report.

The state before each step is read from the database before it, as the
stage records it in memory. Every check first runs on the two real pairs.
Then, for each bad input, a fresh copy is read, changed in memory and put
through every check of its pair. A bad input counts as caught only when its
own check fails with its own message and every other check of the pair
passes. Each case runs in an OpenROAD process of its own on one thread,
because the memory of a dropped database is not given back and one process
for all the cases grew to 7.4 GB. The run took 84 s and at most 3.4 GB::

    pair swaps: pass, 35 cells changed master
    pair hold buffers: pass, 1 hold buffers, 214 other nets rerouted
    bad swap_count (_079991_ removed): caught, ECO: the cell count changed
    bad swap_wire (wire of _027290_ destroyed): caught, ECO: the wire of _027290_ changed
    bad swap_pins (A of _079991_ onto the net of B): caught, ECO: pins of _079991_ moved to other nets
    bad swap_size (_114565_ now AO21x1_ASAP7_75t_L): caught, ECO: _114565_ went from AOI21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, another size
    bad swap_pin_boxes (_114565_ now OAI21x1_ASAP7_75t_L): caught, ECO: pin A1 of _114565_ moved from AOI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_L
    bad hold_markers (one marker in one_marker.drc.rpt): caught, ECO: the detailed route left violations, see build/callanish_rv/eco_checks/one_marker.drc.rpt
    bad hold_no_report (no marker report): caught, could not read "build/callanish_rv/eco_checks/missing.drc.rpt": no such file or directory
    bad hold_count (a BUFx2 added): caught, ECO: 110354 cells where 110352 and 1 hold buffers were expected
    bad hold_gone (_079991_ removed, a BUFx2 added): caught, ECO: _079991_ is gone
    bad hold_pins (A of _079991_ onto the net of B): caught, ECO: pins of _079991_ moved to other nets
    bad hold_wire (wire of _027290_ destroyed): caught, ECO: net _027290_ has no wire
    eco checks: 11 of 11 bad inputs caught

The real pairs give the figures of the stage's own log for route-9 (35
swapped cells, one buffer, 214 other nets rerouted). The doctored cells are
picked by name. ``_079991_`` is the first cell with two inputs on different
nets and a routed output that the ECO did not touch, and ``_027290_`` is its
output net. ``_114565_`` is the first swapped cell whose pins fit both a
master of another size and one of the same size with its pins elsewhere.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change in memory
     - Check that stops it
   * - swap_count
     - one logic cell removed
     - cell count after the swaps
   * - swap_wire
     - one routed net's wire destroyed
     - every net keeps its wire
   * - swap_pins
     - one input pin moved onto the net of another
     - every pin stays on its net
   * - swap_size
     - a swapped cell given a master of another width
     - each swapped cell keeps its size
   * - swap_pin_boxes
     - the same cell given a master of the same size with its pins elsewhere
     - each swapped cell keeps its pin boxes
   * - hold_markers
     - a marker report with one marker
     - the marker report is empty
   * - hold_no_report
     - no marker report
     - the marker report cannot be read, so the check stops the stage
   * - hold_count
     - one cell added
     - old cells plus one buffer for each buffered pin
   * - hold_gone
     - one old cell removed and one added, so the count holds
     - every old cell is still there
   * - hold_pins
     - one input pin of an old cell moved onto the net of another
     - every old cell's pins stay on their nets
   * - hold_wire
     - one routed signal net's wire destroyed
     - every routed signal net has a wire

The self-test fails when a check stops catching its input. In a scratch
copy with the hold-buffer check's "has no wire" error turned into a printed
line, hold_wire read ``MISSED, check_net_wires passed`` and the run ended
with ``eco checks: 10 of 11 bad inputs caught`` and status 1. With an empty
build folder every case read ``NOT RUN`` with no readable database, and the
run failed too.

What no doctored input reaches
------------------------------

The swap check stops on a new master that lacks one of the old master's
pins, but no database reaches that branch. Such a master changes the
instance's list of pins, which the pin check compares first, so the stage
stops with "pins of ... moved to other nets" instead. odb's ``swapMaster``
refuses such a master anyway (ODB-0045).

The SI pin of a buffered flop may go onto any net, since the buffer splits
its net. A change to that pin is therefore not caught by the old-cell check.
Fill and decap cells are left out of the count after the buffers, so an
added filler is not caught either.

A net or cell name that the block did not have before the swaps, with the
cell count held, ends the swap checks with a Tcl dictionary error rather
than an ECO message. The stage still stops there, but no case tries it.

Not run
-------

The ECO stage itself was not run with the changed eco.tcl, since it takes
47 minutes and 39 GB. Each proc's body was compared with the stage's former
lines and matches them apart from its return value. The hold-buffer session
was tried in a scratch script that built its script with the stage's own
``session`` proc on the swapped database. The checks passed in the child
process, and with one wire destroyed there the child printed ``ECO: net
_027290_ has no wire`` and exited with status 1, so the stage stops as
before. OpenROAD's error line for a swap check now names the line of the
call in eco.tcl rather than that of the ``error`` command.

Port buffers (eco-7)
--------------------

The timing ECO adds a port buffer beside the pin of each port whose buffer
stands far from it (eco-7.rst), and ``check_port_buffers`` stops the stage
if, after the reroute, any port buffer stands more than 20 um beyond the
point of the core nearest its pin that no macro covers. The self-test reads
the stage's record of the new buffers (``eco_port_buffers.txt``), counts
them with the hold and slew buffers, lets the old buffer's pin onto its new
net, runs the port check in the hold-buffer pair, and reads the reach from
the stage's ``set port_reach`` line. A missing record stops it. A twelfth
case moves a port buffer three times the reach along x into the core:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change in memory
     - Check that stops it
   * - port_far
     - the first new port buffer by name moved 60 um into the core
     - every port buffer within 20 um beyond the free point nearest its pin

On eco-7's databases (route-11, f8fd64f) the run took 15 min::

    pair swaps: pass, 19 cells changed master
    pair hold buffers: pass, 53 hold, slew and port buffers, every port buffer within 19.9 um of the free point nearest its pin
    bad hold_count (a BUFx2 added): caught, ECO: 111452 cells where 111398 and 53 buffers were expected
    bad port_far (port_eco_axil_bresp_1_ moved 60.0 um along x): caught, ECO: buffer port_eco_axil_bresp_1_ of port axil_bresp[1] stands 60.4 um beyond the free point nearest its pin, over 20.0 um
    eco checks: 12 of 12 bad inputs caught

The other ten cases were caught with the messages of the section above,
on this database's cells. The port check sees only ports whose net reaches
one buffer: ``test_mode``, whose net reaches four cells, and the test clock
ports are not checked. The old buffer's pin that leaves the port's net may
go onto any net, as a buffered flop's SI pin may, so a change to it is not
caught by the old-cell check.
