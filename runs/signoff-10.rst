Tenth full sign-off run: route-11 after eco-7, cut off
======================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a clean clone of
1b45cbf, with the locked limits beside it. The build folder held route-11's
databases after eco-7 (eco-7.rst), with the port buffers beside their pins,
so make rebuilt nothing before the views.

The machine was replaced while the sign-off command was still running, and
the build folder and every log of the run went with it. The run gave no
``SIGNOFF`` line and no summary of the six steps, so it decides nothing
about sign-off. What it showed before it stopped, read from its log while
it ran, is below; nothing else of it can be read again.

Steps and items that passed
---------------------------

::

    views          PASS views: 16 of 16 files in build/callanish_rv/views
    model-check    PASS model check: 45 PASS, 0 FAIL at SS TT FF

Sign-off items that the command had passed: ``lock``, ``rebuilt`` (8 of
8), ``size``, ``structure``, ``design`` (14 of 14), ``placement``, ``grid``,
``crossings``, ``lvs`` (7 of 7), ``equiv`` (6 of 6), ``parasitics``,
``electrical`` (13 of 13), ``slack`` (36 of 36), ``corners`` (11 of 11),
``bench`` (18 of 18) and ``coverage`` (3 of 3).

Not passed by then: the SDC audit of the ``sdc``, ``clocks``, ``constrained`` and
``exceptions`` items, ``drc``, ``power``, ``mutants``, ``record`` and the
command's other items, then the clock report, the floorplan check and the
scan shift simulation.

The worst slack of each mode and corner in the run's timing table:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func, setup
     - +3.8 ps (``u_otable.commit_age[21]_reg/D``)
     - +93.7 ps
     - +138.5 ps
   * - func, hold
     - +21.4 ps
     - +10.7 ps
     - +2.1 ps (an SRAM ``waddr_in[1]`` of ``u_stats_store``)
   * - shift, setup
     - +774.1 ps
     - +808.2 ps
     - +826.1 ps
   * - shift, hold
     - +9.7 ps
     - +10.7 ps
     - +2.1 ps

These agree with eco-7's final stage (setup +3.8 ps at SS, hold +2.1 ps at
FF). Shift-mode hold, which the ECO's own sessions read as -2.2 ps at FF,
is +2.1 ps in sign-off's slack item.

What follows
------------

Route-11's databases are gone with the machine, so the next sign-off is
``make signoff`` from an empty build folder (signoff-11.rst), which lays the
block out again from synthesis at 12 routing threads and checks that the
rebuild reproduces route-11 after eco-7.
