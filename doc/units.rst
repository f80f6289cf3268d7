callanish-rv units
==================

The top level ``callanish_rv`` only connects units. This note gives each
unit's job and the cycle on which its signals between units are valid, so that
units can be built and tested apart. Cycle I is the cycle in which a beat is
at the issue stage of the response path (``iss_valid`` high); for a header
beat it is cycle 1 of the response pipeline in the specification.

All units but ``axil_regs`` run on ``core_ck`` with the synchronous,
active-high ``core_rst``. ``axil_regs`` runs on ``cfg_ck`` with ``cfg_rst``.
Signals between ``cfg_ck`` and ``core_ck`` logic are timed synchronously, and
every request between them is a four-phase level handshake (request held until
acknowledge, acknowledge held until the request falls), so a one-cycle pulse
never has to cross.

Clocks, resets and time
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``clock_reset``
     - a ``clock_mux`` wrapper at each functional root (``scan_clk`` when
       ``test_mode``), and a ``reset_sync`` wrapper (two flops) for each reset
       pin in its own domain. ``ts_rst_core`` is ``ts_rst_n`` synchronized
       into ``core_ck`` (active high).
   * - ``time_sync``
     - ``ts_time`` register, Gray register (ts domain), ``sync_bit`` wrappers
       into the core, decode, ``now``. ``time_valid`` as the specification's
       Reset section says; ``now`` holds while it is low.

Response path
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Valid in
     - Meaning
   * - ``iss_*``
     - ``rsp_path`` to all
     - I (register outputs)
     - one beat. ``iss_first`` marks a header, ``iss_word`` is ``8 x beat``,
       ``iss_stream``, ``iss_seq`` and ``iss_time`` are the packet's header
       fields, held for every beat of the packet
   * - ``read_configured``
     - ``rsp_path`` to ``otable``, ``verdict_track``
     - I+1
     - configured bit of the header issued in I, selected from a registered
       copy of the configured bits by a registered copy of its stream
   * - ``hole_req[3:0]``
     - table, context, histogram, statistics to ``rsp_path``
     - any
     - a starved background user. ``rsp_path`` issues nothing for one cycle,
       which reaches every port idle at its own stage
   * - ``verdict_credit``
     - ``verdict_out`` to ``rsp_path``
     - any
     - a header may issue
   * - ``verdict_room``
     - ``verdict_out`` to ``rsp_path``
     - any
     - a header that issues in the next cycle will have a credit.
       ``rsp_in_tready`` is registered from it, so no header is taken that
       must wait for a record slot
   * - ``lane_ready``
     - ``lane_array`` to ``rsp_path``
     - any
     - a beat may issue (always 1 at ``LANES = 8``). Below 8 lanes it is
       selected by ``iss_valid`` within the cycle
   * - ``ctx_key``
     - ``ctx_store`` to ``lane_array``
     - I+1
     - the key of the header issued in I (SRAM output, 218 ps into the cycle)
   * - ``cm_valid``, ``cm_match``, ``cm_latency``
     - ``otable`` to ``verdict_track``
     - I+2
     - commit result of the lookup issued in I (configured headers only)
   * - ``hist_valid``, ``hist_stream``, ``hist_bin``
     - ``verdict_track`` to ``hist_store``
     - I+3 (registers)
     - one histogram increment for a matched header
   * - ``pkt_valid``, ``pkt_mismatch``
     - ``lane_array`` to ``verdict_track``
     - L+8 at ``LANES = 8`` (L: cycle the last beat issued), later below 8
     - one result a packet, in packet order, configured or not.
       ``verdict_track`` gives an unconfigured packet a mismatch field of 0
   * - ``stat_valid``, ``stat_stream``, ``stat_mismatch``
     - ``verdict_track`` to ``stats_store``
     - with the record
     - mismatch add for a matched packet
   * - ``rec_valid``, ``rec_data``
     - ``verdict_track`` to ``verdict_out``
     - once a packet
     - the verdict record, in packet order

``verdict_track`` follows every header from I to its commit result, computes
the bin with ``latency_bin``, queues header results in packet order, and
assembles the record when the packet's ``pkt_valid`` arrives.
``verdict_out`` holds the 16-record FIFO and the ``vrd_`` output register and
skid buffer, and counts headers issued (``iss_valid && iss_first``) against
records written to give ``verdict_credit``, and the same count one cycle
ahead to give ``verdict_room``.

Table and request path
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``lk_valid``
     - top to ``otable``, ``ctx_store``
     - ``iss_valid && iss_first`` in I, a lookup for every header. The table
       drops a lookup in I+1 when ``read_configured`` is low, so it does not
       commit
   * - ``insert_*``
     - ``req_path`` to ``otable``
     - the insert register, which the table commits in this cycle. It holds
       a stamped header taken at ``req_out_`` in the cycle before, with that
       cycle's ``now``. ``insert_valid`` is the only flop with
       ``req_out_tready`` in its input. ``insert_stream``, ``insert_seq`` and
       ``insert_time`` load whenever the output register holds a stamped
       header, so they count only with ``insert_valid``
   * - ``wb_used[b]``
     - ``otable`` to ``req_path``
     - occupied write-buffer entries of bank b (registered)
   * - ``pend_count``
     - ``stats_store`` to ``req_path``, ``sweeper``
     - 64 pending-loss counts, 4 bits each, stream s in ``[4s+3:4s]``
   * - ``pr_*``
     - ``sweeper`` to ``otable``
     - one probe, taken when ``pr_valid && pr_ready`` (only in a cycle with
       no lookup); ``pr_done`` pulses at its commit
   * - ``probe_busy``
     - ``sweeper`` to ``req_path``
     - a probe is issued and not yet committed
   * - ``sw_stream``, ``sw_valid_bits``
     - ``sweeper`` to ``otable`` and back
     - the 16 valid flops of the stream that the sweeper walks
   * - ``loss_a_*``, ``loss_b_*``
     - ``otable`` to ``stats_store``
     - a retire (a) and an eviction (b) in the commit cycle
   * - ``epoch_start``
     - top to ``otable``
     - the first cycle with the request path open after a core reset

Pending-loss room. At most four stamped headers hold a reservation between
the stamp stage and their commit: two in the skid entries, one in the output
register and one in the insert register. The sweeper has at most one probe
in flight. A header of stream s leaves the stamp stage only while ``pend[s] +
(held headers of s) + probe_busy + 1 <= 15``, and the sweeper issues a probe
of stream s only while ``pend[s] <= 10``. A header of bank b leaves the stamp
stage only while ``wb_used[b] + (held headers of bank b) + 1 <= 4``. A header
in the insert register is counted by ``insert_valid``, and from the next
cycle ``wb_used`` and ``pend_count`` hold its entry and any eviction.

Context and counters
--------------------

``ctx_store`` holds the context SRAM behind its wrapper. The lookup read
(``lk_valid``) has priority. The sweeper's timeout read (``sw_req`` held,
``sw_gnt`` in the cycle that the read issues, ``sw_valid`` and ``sw_timeout``
the cycle after) and the AXI4-Lite write (``wr_req``/``wr_ack``, four-phase)
are background users.

``core_requests`` turns the cfg domain's counter request into a request to
``hist_store``, ``stats_store`` or ``otable`` (overrun clear) by ``cnt_op``,
and answers with SLVERR at once while the core is not ready.

.. list-table:: ``cnt_op``
   :header-rows: 1

   * - Code
     - Operation
   * - 0, 1
     - histogram read, clear (``cnt_stream``, ``cnt_bin``)
   * - 2, 3
     - mismatch counter read, clear
   * - 4, 5
     - loss counter read, clear
   * - 6
     - overrun clear, ``cnt_wdata`` a write-one-to-clear mask of streams
       ``32 x cnt_stream[0]`` and up
   * - 7
     - unused (SLVERR)

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``tbl_ram``
     - ``fakeram_256x64``, single port
   * - ``ctx_ram``
     - ``fakeram7_64x256``, single port
   * - ``hist_ram``
     - ``fakeregfile_128x64``, 1R1W with write mask
   * - ``stats_ram``
     - ``fakeregfile_64x64``, 1R1W with write mask
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_R``, SE from ``scan_en``
   * - ``clock_mux``
     - test clock mux at a clock root
   * - ``reset_sync``, ``sync_bit``
     - two-flop synchronizers
