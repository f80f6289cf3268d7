// Request path. Beats move from the input register through the stamp stage to
// the output register, three cycles and one beat a cycle. The stamp stage
// writes stream, sequence and time into the header of a configured stream once
// its bank's write buffer and its stream's pending-loss count have room for
// its insert. The output handshake loads the insert register, from which the
// table commits the insert in the next cycle. A skid buffer on each side lets
// req_in_tready come from a flop, and req_out_tready reaches only the output
// register, its skid and the insert register's valid flop.
module req_path (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic         path_open,
    input  logic [31:0]  now,
    input  logic [63:0]  configured,

    // request in
    input  logic [511:0] req_in_tdata,
    input  logic [63:0]  req_in_tkeep,
    input  logic         req_in_tlast,
    input  logic [5:0]   req_in_tid,
    input  logic         req_in_tvalid,
    output logic         req_in_tready,

    // request out
    output logic [511:0] req_out_tdata,
    output logic [63:0]  req_out_tkeep,
    output logic         req_out_tlast,
    output logic [5:0]   req_out_tid,
    output logic         req_out_tvalid,
    input  logic         req_out_tready,

    // reservation
    input  logic [2:0]   wb_used [4],
    input  logic [255:0] pend_count,
    input  logic         probe_busy,

    // insert register, committed by the table in the cycle after the handshake
    output logic         insert_valid,
    output logic [5:0]   insert_stream,
    output logic [23:0]  insert_seq,
    output logic [31:0]  insert_time
);

    typedef struct packed {
        logic [511:0] data;
        logic [63:0]  keep;
        logic         last;
        logic [5:0]   tid;
        logic         first;
    } in_beat_t;

    typedef struct packed {
        logic [511:0] data;
        logic [63:0]  keep;
        logic         last;
        logic [5:0]   tid;
        logic         stamped;
        logic [1:0]   bank;
    } out_beat_t;

    // input register
    logic     in_ready;
    logic     in_header;
    logic     accept;
    logic     pin_valid;
    in_beat_t pin_beat;

    assign req_in_tready = in_ready && path_open;
    assign accept = req_in_tready && req_in_tvalid;

    // input skid buffer
    logic [1:0] in_count;
    logic       in_head;
    logic       in_tail;
    in_beat_t   in_skid [2];

    // stamp stage
    logic       stamp_valid;
    in_beat_t   stamp_beat;
    logic       stamp_take;
    logic       stamp_leave;

    // moves on the input side
    logic       feed_valid;
    in_beat_t   feed_beat;
    logic       in_pop;
    logic       in_push;
    logic       pin_to_stamp;
    logic       pin_valid_next;
    logic [1:0] in_count_next;

    assign stamp_take = !stamp_valid || stamp_leave;
    assign feed_valid = in_count != '0 || pin_valid;
    assign feed_beat = in_count != '0 ? in_skid[in_head] : pin_beat;
    assign in_pop = stamp_take && in_count != '0;
    assign pin_to_stamp = stamp_take && in_count == '0 && pin_valid;
    assign in_push = pin_valid && !pin_to_stamp && in_count != 2'd2;
    assign pin_valid_next = accept || (pin_valid && !pin_to_stamp && !in_push);
    assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

    // Ready is decided a cycle ahead, so it stays high only while the input
    // register and the skid could take one more beat with the stamp stage
    // taking none.
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            in_ready <= 1'b0;
            in_header <= 1'b1;
            pin_valid <= 1'b0;
            in_count <= '0;
            in_head <= 1'b0;
            in_tail <= 1'b0;
        end else begin
            in_ready <= 3'(in_count_next) + 3'(pin_valid_next) <= 3'd2;
            pin_valid <= pin_valid_next;
            in_count <= in_count_next;
            if (accept) begin
                in_header <= req_in_tlast;
            end
            if (in_pop) begin
                in_head <= !in_head;
            end
            if (in_push) begin
                in_tail <= !in_tail;
            end
        end
    end

    logic pin_clock;
    logic in_skid_clock [2];
    logic in_skid_load [2];

    clock_gate u_gate_pin (
        .clk     (core_ck),
        .en      (accept),
        .test_en (scan_en),
        .gclk    (pin_clock)
    );

    always_ff @(posedge pin_clock) begin
        pin_beat <= {req_in_tdata, req_in_tkeep, req_in_tlast, req_in_tid, in_header};
    end

    for (genvar i = 0; i < 2; i++) begin : g_in_skid
        in_beat_t entry;

        // As at the output, the free entry at the tail loads whenever the
        // input register holds a beat. A full skid takes no beat in the
        // cycle it pops, so the enable comes from flops alone.
        assign in_skid_load[i] = pin_valid && in_count != 2'd2 && in_tail == 1'(i);

        clock_gate u_gate (
            .clk     (core_ck),
            .en      (in_skid_load[i]),
            .test_en (scan_en),
            .gclk    (in_skid_clock[i])
        );

        always_ff @(posedge in_skid_clock[i]) begin
            entry <= pin_beat;
        end

        assign in_skid[i] = entry;
    end

    // stamp register
    logic stamp_clock;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            stamp_valid <= 1'b0;
        end else if (stamp_take) begin
            stamp_valid <= feed_valid;
        end
    end

    clock_gate u_gate_stamp (
        .clk     (core_ck),
        .en      (stamp_take && feed_valid),
        .test_en (scan_en),
        .gclk    (stamp_clock)
    );

    // The stream of the beat that feeds the stamp stage comes from a
    // register of its own, so the 64-way counter lookup starts at a flop and
    // not behind the skid's selects, which fan out to every bit of the beat.
    logic [5:0] feed_tid;
    logic [5:0] skid_tid_next [2];
    logic       in_head_next;

    assign in_head_next = in_pop ? !in_head : in_head;

    for (genvar i = 0; i < 2; i++) begin : g_skid_tid
        assign skid_tid_next[i] = in_skid_load[i] ? pin_beat.tid : in_skid[i].tid;
    end

    always_ff @(posedge core_ck) begin
        if (in_count_next != '0) begin
            feed_tid <= skid_tid_next[in_head_next];
        end else if (accept) begin
            feed_tid <= req_in_tid;
        end else begin
            feed_tid <= pin_beat.tid;
        end
    end

    // sequence counters
    logic [23:0] seq_count [64];
    logic        stamp_header;
    logic [23:0] stamp_seq;
    logic [23:0] stamp_seq_next;
    logic [23:0] feed_seq;
    logic [1:0]  stamp_bank;

    // A beat takes its stream's count as it enters the stamp stage, so the
    // lookup of 64 counters stays out of the stamp decision. The count must
    // include a header of the same stream that leaves in that cycle, and the
    // counter write still pending from the cycle before. That write starts
    // at a register, because its value goes to all 64 counters.
    logic        seq_write_valid;
    logic [5:0]  seq_write_stream;
    logic [23:0] seq_write_value;

    assign stamp_header = stamp_beat.first && configured[stamp_beat.tid];
    assign stamp_seq_next = stamp_seq + 24'd1;
    assign stamp_bank = stamp_seq[1:0] + stamp_beat.tid[1:0];

    always_comb begin
        if (stamp_leave && stamp_header && stamp_beat.tid == feed_tid) begin
            feed_seq = stamp_seq_next;
        end else if (seq_write_valid && seq_write_stream == feed_tid) begin
            feed_seq = seq_write_value;
        end else begin
            feed_seq = seq_count[feed_tid];
        end
    end

    always_ff @(posedge stamp_clock) begin
        stamp_beat <= feed_beat;
        stamp_seq <= feed_seq;
    end

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            seq_write_valid <= 1'b0;
        end else begin
            seq_write_valid <= stamp_leave && stamp_header;
        end
    end

    always_ff @(posedge core_ck) begin
        seq_write_stream <= stamp_beat.tid;
        seq_write_value <= stamp_seq_next;
    end

    // only the written stream's clock runs
    logic [23:0] seq_load;

    assign seq_load = core_rst ? 24'd0 : seq_write_value;

    for (genvar s = 0; s < 64; s++) begin : g_sequence
        logic        count_clock;
        logic [23:0] count;

        clock_gate u_gate (
            .clk     (core_ck),
            .en      ((seq_write_valid && seq_write_stream == 6'(s)) || core_rst),
            .test_en (scan_en),
            .gclk    (count_clock)
        );

        always_ff @(posedge count_clock) begin
            count <= seq_load;
        end

        assign seq_count[s] = count;
    end

    // stamped beat
    out_beat_t stamped;

    always_comb begin
        stamped.data = stamp_beat.data;
        stamped.keep = stamp_beat.keep;
        stamped.last = stamp_beat.last;
        stamped.tid = stamp_beat.tid;
        stamped.stamped = stamp_header;
        stamped.bank = stamp_bank;
        if (stamp_header) begin
            stamped.data[63:0] = {2'b00, stamp_beat.tid, stamp_seq, now};
        end
    end

    // output skid buffer and output register
    logic [1:0] out_used;
    logic       out_head;
    logic       out_tail;
    out_beat_t  out_skid [2];
    logic       out_valid;
    out_beat_t  out_beat;

    // Reservation: headers between the stamp stage and their commit. A header
    // counts in the skid or output register up to its handshake and in the
    // insert register for one cycle more, after which wb_used and pend_count
    // hold its entry and any eviction.
    logic [1:0] insert_bank;
    logic [3:0] flight_bank;
    logic [3:0] flight_stream;
    logic [3:0] pend_stream;
    logic       bank_room;
    logic       pend_room;
    logic       out_room;

    logic       skid_stamped [2];
    logic [1:0] skid_bank [2];
    logic [5:0] skid_tid [2];

    always_comb begin
        flight_bank = 4'(out_valid && out_beat.stamped && out_beat.bank == stamp_bank)
            + 4'(insert_valid && insert_bank == stamp_bank);
        flight_stream = 4'(out_valid && out_beat.stamped && out_beat.tid == stamp_beat.tid)
            + 4'(insert_valid && insert_stream == stamp_beat.tid);
        for (int i = 0; i < 2; i++) begin
            flight_bank = flight_bank + 4'(out_used[i] && skid_stamped[i] && skid_bank[i] == stamp_bank);
            flight_stream = flight_stream + 4'(out_used[i] && skid_stamped[i] && skid_tid[i] == stamp_beat.tid);
        end
    end

    assign pend_stream = pend_count[4*stamp_beat.tid +: 4];
    assign bank_room = 4'(wb_used[stamp_bank]) + flight_bank + 4'd1 <= 4'd4;
    assign pend_room = 5'(pend_stream) + 5'(flight_stream) + 5'(probe_busy) + 5'd1 <= 5'd15;

    // The stamp stage looks only at the skid's own flops, so req_out_tready
    // reaches no further back than the skid and output register.
    assign out_room = out_used != 2'b11;
    assign stamp_leave = stamp_valid && out_room && (!stamp_header || (bank_room && pend_room));

    logic      out_load;
    logic      out_pop;
    logic      out_push;
    logic      source_valid;
    out_beat_t source_beat;

    assign out_load = !out_valid || req_out_tready;
    assign out_pop = out_load && out_used != '0;
    assign out_push = stamp_leave && !(out_used == '0 && out_load);
    assign source_valid = out_used != '0 || stamp_leave;
    assign source_beat = out_used != '0 ? out_skid[out_head] : stamped;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            out_used <= '0;
            out_head <= 1'b0;
            out_tail <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (out_push && out_tail == 1'(i)) begin
                    out_used[i] <= 1'b1;
                end else if (out_pop && out_head == 1'(i)) begin
                    out_used[i] <= 1'b0;
                end
            end
            if (out_pop) begin
                out_head <= !out_head;
            end
            if (out_push) begin
                out_tail <= !out_tail;
            end
            if (out_load) begin
                out_valid <= source_valid;
            end
        end
    end

    logic out_skid_clock [2];
    logic out_clock;

    for (genvar i = 0; i < 2; i++) begin : g_out_skid
        out_beat_t entry;

        // The free entry at the tail loads the stamped beat whenever one is
        // waiting, pushed or not, so the gate's enable comes from flops and
        // not from the stamp decision.
        clock_gate u_gate (
            .clk     (core_ck),
            .en      (stamp_valid && !out_used[i] && out_tail == 1'(i)),
            .test_en (scan_en),
            .gclk    (out_skid_clock[i])
        );

        always_ff @(posedge out_skid_clock[i]) begin
            entry <= stamped;
        end

        assign out_skid[i] = entry;
        assign skid_stamped[i] = entry.stamped;
        assign skid_bank[i] = entry.bank;
        assign skid_tid[i] = entry.tid;
    end

    // loads on a waiting beat too; out_valid stays low if it is held
    clock_gate u_gate_out (
        .clk     (core_ck),
        .en      (out_load && (out_used != '0 || stamp_valid)),
        .test_en (scan_en),
        .gclk    (out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_beat <= source_beat;
    end

    assign req_out_tdata = out_beat.data;
    assign req_out_tkeep = out_beat.keep;
    assign req_out_tlast = out_beat.last;
    assign req_out_tid = out_beat.tid;
    assign req_out_tvalid = out_valid;

    // insert register
    //
    // Only the valid flop sees req_out_tready. The fields load whenever the
    // output register holds a stamped header, taken or not, so they count
    // only with insert_valid. A waiting header loads again every cycle, so
    // after its handshake they hold it with now of the handshake cycle.
    logic insert_clock;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            insert_valid <= 1'b0;
        end else begin
            insert_valid <= out_valid && out_beat.stamped && req_out_tready;
        end
    end

    clock_gate u_gate_insert (
        .clk     (core_ck),
        .en      (out_valid && out_beat.stamped),
        .test_en (scan_en),
        .gclk    (insert_clock)
    );

    always_ff @(posedge insert_clock) begin
        insert_stream <= out_beat.tid;
        insert_seq <= out_beat.data[55:32];
        insert_time <= now;
        insert_bank <= out_beat.bank;
    end

endmodule
