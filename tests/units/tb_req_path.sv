// Unit bench for req_path with the table behind it: stamping, order, inserts,
// reservation and throughput
`timescale 1ns / 1ps

module tb_req_path;

    logic core_ck = 1'b0;

    always #5 core_ck = !core_ck;

    logic         core_rst;
    logic         scan_en;
    logic         path_open;
    logic [31:0]  now;
    logic [63:0]  configured;
    logic [511:0] req_in_tdata;
    logic [63:0]  req_in_tkeep;
    logic         req_in_tlast;
    logic [5:0]   req_in_tid;
    logic         req_in_tvalid;
    logic         req_in_tready;
    logic [511:0] req_out_tdata;
    logic [63:0]  req_out_tkeep;
    logic         req_out_tlast;
    logic [5:0]   req_out_tid;
    logic         req_out_tvalid;
    logic         req_out_tready;
    logic [2:0]   wb_used [4];
    logic [255:0] pend_count;
    logic         probe_busy;
    logic         insert_valid;
    logic [5:0]   insert_stream;
    logic [23:0]  insert_seq;
    logic [31:0]  insert_time;

    req_path dut (.*);

    // the table, with lookups of configured streams played back from the inserts
    logic        lk_valid;
    logic [5:0]  lk_stream;
    logic [23:0] lk_seq;
    logic [31:0] lk_time;
    logic        pr_ready_unused;
    logic        pr_done_unused;
    logic [2:0]  table_used [4];
    logic [15:0] sw_valid_bits_unused;
    logic        hole_req;
    logic        cm_valid;
    logic        cm_match;
    logic [31:0] cm_latency_unused;
    logic        loss_a_valid;
    logic [5:0]  loss_a_stream;
    logic        loss_b_valid;
    logic [5:0]  loss_b_stream;
    logic        ovr_ack_unused;
    logic [63:0] overrun_unused;

    otable u_table (
        .core_ck         (core_ck),
        .core_rst        (core_rst),
        .now             (now),
        .epoch_start     (1'b0),
        .lk_valid        (lk_valid),
        .lk_stream       (lk_stream),
        .lk_seq          (lk_seq),
        .lk_time         (lk_time),
        .read_configured (1'b1),
        .pr_valid        (1'b0),
        .pr_ready        (pr_ready_unused),
        .pr_stream       (6'd0),
        .pr_slot         (4'd0),
        .pr_timeout      (32'd0),
        .pr_done         (pr_done_unused),
        .insert_valid    (insert_valid),
        .insert_stream   (insert_stream),
        .insert_seq      (insert_seq),
        .insert_time     (insert_time),
        .wb_used         (table_used),
        .sw_stream       (6'd0),
        .sw_valid_bits   (sw_valid_bits_unused),
        .hole_req        (hole_req),
        .cm_valid        (cm_valid),
        .cm_match        (cm_match),
        .cm_latency      (cm_latency_unused),
        .loss_a_valid    (loss_a_valid),
        .loss_a_stream   (loss_a_stream),
        .loss_b_valid    (loss_b_valid),
        .loss_b_stream   (loss_b_stream),
        .ovr_req         (1'b0),
        .ovr_op          (3'd0),
        .ovr_half        (1'b0),
        .ovr_mask        (32'd0),
        .ovr_ack         (ovr_ack_unused),
        .overrun         (overrun_unused)
    );

    // a forced count stands in for the table's, -1 for none
    int force_used [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            wb_used[b] = force_used[b] >= 0 ? 3'(force_used[b]) : table_used[b];
        end
    end

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // pending losses: evictions and sweeper retires come in, random flushes go out
    logic [3:0] pend [64];
    bit         flush_on;
    bit         flush_fast = 1'b0;
    bit         sweep_on;
    int         probe_left;
    int         probe_stream;
    int         pend_force_stream;
    logic [3:0] pend_force_value = 4'd15;
    bit         busy_force = 1'b0;
    bit         probe_force = 1'b0;

    always_comb begin
        for (int s = 0; s < 64; s++) begin
            pend_count[4*s +: 4] = (s == pend_force_stream) ? pend_force_value : pend[s];
        end
    end

    always @(posedge core_ck) begin
        int total;

        if (core_rst) begin
            for (int s = 0; s < 64; s++) begin
                pend[s] <= '0;
            end
            probe_left = 0;
            probe_busy <= 1'b0;
        end else begin
            for (int s = 0; s < 64; s++) begin
                total = int'(pend[s]) + int'(loss_a_valid && loss_a_stream == 6'(s)) + int'(loss_b_valid && loss_b_stream == 6'(s));
                if (probe_left == 1 && probe_stream == s && $urandom_range(0, 1) == 0) begin
                    total++;
                end
                if (total > 15) begin
                    fail($sformatf("pending-loss count of stream %0d overflows", s));
                end
                if (flush_on && $urandom_range(0, flush_fast ? 3 : 63) == 0) begin
                    total = 0;
                end
                pend[s] <= 4'(total);
            end

            // a probe is busy from its issue to its commit, two cycles
            if (probe_left > 0) begin
                probe_left--;
            end else if (sweep_on && $urandom_range(0, 3) == 0) begin
                probe_stream = $urandom_range(0, 63);
                if (pend_count[4*probe_stream +: 4] <= 4'd10) begin
                    probe_left = 2;
                end
            end
            probe_busy <= probe_force || busy_force || probe_left > 0;
        end
    end

    // response side: look every inserted header up a fixed time later
    typedef struct {
        int          due;
        logic [5:0]  stream;
        logic [23:0] seq;
        logic [31:0] sent;
    } lookup_t;

    lookup_t lookups [$];
    bit      loopback_on;
    int      storm_bank;
    int      lookup_matches = 0;
    int      lookup_misses = 0;

    always @(posedge core_ck) begin
        if (core_rst) begin
            lookups.delete();
        end else begin
            if (cm_valid) begin
                if (cm_match) begin
                    lookup_matches++;
                end else begin
                    lookup_misses++;
                end
            end
            if (lk_valid && !storm_lookup) begin
                void'(lookups.pop_front());
            end
            if (insert_valid && loopback_on) begin
                lookups.push_back('{cycle + 8, insert_stream, insert_seq, insert_time});
            end
            if (u_table.insert_valid && u_table.insert_entry == '0) begin
                fail("insert found its write buffer full");
            end
        end
    end

    // Without playback, a storm of lookups on one bank keeps its drains
    // waiting, so the write buffer fills.
    bit storm_lookup;

    always @(negedge core_ck) begin
        int stream;
        int seq;

        storm_lookup <= 1'b0;
        lk_valid <= lookups.size() != 0 && lookups[0].due <= cycle && !hole_req;
        if (lookups.size() != 0) begin
            lk_stream <= lookups[0].stream;
            lk_seq <= lookups[0].seq;
            lk_time <= lookups[0].sent;
        end else if (storm_bank >= 0 && !hole_req && $urandom_range(0, 9) != 0) begin
            stream = $urandom_range(0, 63);
            seq = $urandom_range(0, 255);
            seq = seq + (4 + storm_bank - (stream + seq) % 4) % 4;
            lk_valid <= 1'b1;
            lk_stream <= 6'(stream);
            lk_seq <= 24'(seq);
            lk_time <= now;
            storm_lookup <= 1'b1;
        end
    end

    // source
    typedef struct {
        logic [511:0] data;
        logic [63:0]  keep;
        logic         last;
        logic [5:0]   tid;
        logic         header;
        int           accepted;
        logic [31:0]  now_in;
    } beat_t;

    int  source_mode;
    int  valid_percent;
    int  ready_percent;
    int  ready_force = -1;
    int  beats_left;
    int  round_robin;
    bit  source_on;
    bit  in_header = 1'b1;
    int  fixed_tid;
    int  directed_tids [$];

    function automatic beat_t next_beat();
        beat_t beat;

        for (int w = 0; w < 16; w++) begin
            beat.data[32*w +: 32] = $urandom;
        end
        beat.keep = {$urandom, $urandom};
        if (beats_left == 0) begin
            case (source_mode)
                0: begin
                    beats_left = $urandom_range(1, 4);
                    round_robin = $urandom_range(0, 63);
                end
                1: begin
                    beats_left = 1;
                    round_robin = (round_robin + 1) % 64;
                end
                3: begin
                    beats_left = 1;
                    round_robin = directed_tids.pop_front();
                end
                default: begin
                    beats_left = 1;
                    round_robin = fixed_tid;
                end
            endcase
        end
        beat.tid = 6'(round_robin);
        beats_left--;
        beat.last = beats_left == 0;
        beat.header = 1'b0;
        beat.accepted = 0;
        beat.now_in = '0;
        return beat;
    endfunction

    beat_t pending;
    bit    pending_valid = 1'b0;

    // a beat stays offered until it is taken
    always @(negedge core_ck) begin
        if (core_rst) begin
            pending_valid = 1'b0;
        end
        if (!pending_valid && source_on && $urandom_range(0, 99) < valid_percent
            && (source_mode != 3 || directed_tids.size() != 0)) begin
            pending = next_beat();
            pending_valid = 1'b1;
        end
        req_in_tvalid <= pending_valid;
        req_in_tdata <= pending.data;
        req_in_tkeep <= pending.keep;
        req_in_tlast <= pending.last;
        req_in_tid <= pending.tid;
        req_out_tready <= ready_force >= 0 ? 1'(ready_force) : $urandom_range(0, 99) < ready_percent;
    end

    // scoreboard
    beat_t      expected [$];
    logic [23:0] seq_model [64];
    int         out_beats = 0;
    int         stamped_beats = 0;
    int         latency_min = 1000;
    int         flight_bank [4];
    int         flight_stream [64];
    int         bank_waits = 0;
    int         pend_waits = 0;
    int         full_skid_pops = 0;
    bit         now_every_cycle = 1'b0;
    int         held_back = 0;
    int         plain_taken = 0;

    // the insert that the insert register must show in the next cycle
    bit          insert_due;
    logic [5:0]  due_stream;
    logic [23:0] due_seq;
    logic [31:0] due_time;
    int          due_bank;

    // last stamp-stage departure and handshake of a stamped header, by stream
    int          left_cycle [64];
    int          taken_cycle [64];

    always @(posedge core_ck) begin
        beat_t       beat;
        logic [63:0] word;
        bit          stamp;

        cycle++;
        if (now + 32'd1 == 32'd0 || now_every_cycle || $urandom_range(0, 2) == 0) begin
            now <= now + 32'd1;
        end
        if (core_rst) begin
            expected.delete();
            in_header = 1'b1;
            insert_due = 1'b0;
            for (int s = 0; s < 64; s++) begin
                seq_model[s] = '0;
                flight_stream[s] = 0;
            end
            for (int b = 0; b < 4; b++) begin
                flight_bank[b] = 0;
            end
        end else begin
            if (dut.stamp_valid && dut.stamp_header && !dut.bank_room) begin
                bank_waits++;
            end
            if (dut.stamp_valid && dut.stamp_header && !dut.pend_room) begin
                pend_waits++;
            end
            // the registered stream of the beat that feeds the stamp stage
            if (dut.feed_valid && dut.feed_tid !== dut.feed_beat.tid) begin
                fail($sformatf("feed stream register %0d, feeding beat's stream %0d", dut.feed_tid, dut.feed_beat.tid));
            end

            // a full input skid that pops while the input register holds a beat
            if (dut.in_count == 2'd2 && dut.pin_valid && dut.in_pop) begin
                full_skid_pops++;
            end

            // the reservation as the stamp stage must see it
            if (dut.stamp_leave && dut.stamp_header) begin
                if (int'(wb_used[dut.stamp_bank]) + flight_bank[dut.stamp_bank] + 1 > 4) begin
                    fail($sformatf("header left the stamp stage with bank %0d full", dut.stamp_bank));
                end
                if (int'(pend_count[4*dut.stamp_beat.tid +: 4]) + flight_stream[dut.stamp_beat.tid] + int'(probe_busy) + 1 > 15) begin
                    fail($sformatf("header left the stamp stage with stream %0d full", dut.stamp_beat.tid));
                end
                flight_bank[dut.stamp_bank]++;
                flight_stream[dut.stamp_beat.tid]++;
                left_cycle[dut.stamp_beat.tid] = cycle;
            end

            // insert register, exactly in the cycle after the handshake
            if (insert_valid !== insert_due) begin
                fail(insert_due ? "no insert in the cycle after a stamped header's handshake"
                                : "insert without a stamped header's handshake in the cycle before");
            end else if (insert_due && (insert_stream !== due_stream || insert_seq !== due_seq || insert_time !== due_time)) begin
                fail($sformatf("insert of stream %0d seq %h time %0d, expected stream %0d seq %h time %0d",
                               insert_stream, insert_seq, insert_time, due_stream, due_seq, due_time));
            end

            // From the next cycle wb_used and pend_count hold the insert.
            if (insert_due) begin
                flight_bank[due_bank]--;
                flight_stream[due_stream]--;
            end
            insert_due = 1'b0;
            if (req_out_tvalid && !req_out_tready && dut.out_beat.stamped) begin
                held_back++;
            end

            if (req_in_tvalid && req_in_tready) begin
                beat = pending;
                beat.header = in_header;
                beat.accepted = cycle;
                beat.now_in = now;
                expected.push_back(beat);
                in_header = pending.last;
                pending_valid = 1'b0;
            end
            if (req_in_tready && !path_open) begin
                fail("req_in_tready with the path closed");
            end

            stamp = 1'b0;
            if (req_out_tvalid && req_out_tready) begin
                out_beats++;
                if (expected.size() == 0) begin
                    fail("beat out of nowhere");
                end else begin
                    beat = expected.pop_front();
                    stamp = beat.header && configured[beat.tid];
                    word = beat.data[63:0];
                    if (stamp) begin
                        word = {2'b00, beat.tid, seq_model[beat.tid], req_out_tdata[31:0]};
                        if (req_out_tdata[31:0] - beat.now_in > now - beat.now_in) begin
                            fail("send time outside the beat's time in the path");
                        end
                    end
                    if (req_out_tdata[63:0] !== word || req_out_tdata[511:64] !== beat.data[511:64]
                        || req_out_tkeep !== beat.keep || req_out_tlast !== beat.last || req_out_tid !== beat.tid) begin
                        fail($sformatf("beat of stream %0d differs, header word %h, expected %h", beat.tid, req_out_tdata[63:0], word));
                    end
                    if (stamp) begin
                        stamped_beats++;
                        insert_due = 1'b1;
                        due_stream = beat.tid;
                        due_seq = seq_model[beat.tid];
                        due_time = now;
                        due_bank = (int'(seq_model[beat.tid][1:0]) + int'(beat.tid[1:0])) % 4;
                        taken_cycle[beat.tid] = cycle;
                        seq_model[beat.tid] = seq_model[beat.tid] + 24'd1;
                    end else begin
                        plain_taken++;
                    end
                    if (cycle - beat.accepted < latency_min) begin
                        latency_min = cycle - beat.accepted;
                    end
                end
            end
        end
    end

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge core_ck);
        end
        #1;
    endtask

    task automatic reset_all();
        core_rst = 1'b1;
        source_on = 1'b0;
        idle(4);
        beats_left = 0;
        round_robin = 63;
        idle(4);
        core_rst = 1'b0;
        idle(2);
    endtask

    task automatic drain();
        source_on = 1'b0;
        ready_percent = 100;
        flush_fast = 1'b1;
        idle(200);
        flush_fast = 1'b0;
        if (expected.size() != 0) begin
            fail($sformatf("%0d beats stuck in the path, stamp stage valid %b header %b, buffer room %b, loss room %b",
                           expected.size(), dut.stamp_valid, dut.stamp_header, dut.bank_room, dut.pend_room));
        end
    endtask

    // beats out over a window of full-rate traffic
    task automatic throughput(input string name, input int cycles, input int minimum_percent);
        int start;
        int rate;

        idle(200);
        start = out_beats;
        idle(cycles);
        rate = 100 * (out_beats - start) / cycles;
        $display("%s: %0d beats in %0d cycles", name, out_beats - start, cycles);
        if (rate < minimum_percent) begin
            fail($sformatf("%s: %0d%% of one beat a cycle", name, rate));
        end
    endtask

    // one cycle of req_out_tready, returning the cycle of the handshake
    task automatic pulse_ready(output int taken);
        ready_force = 1;
        idle(1);
        taken = cycle;
        ready_force = 0;
        idle(1);
    endtask

    // Release by bank. X waits at req_out_ and is taken in cycle H, with
    // three entries in its bank's buffer whose drains never come. X counts in
    // the output register up to H and in the insert register in H+1, so Y of
    // the same bank leaves the stamp stage only in H+2, when the count of
    // three stands for the table's four.
    task automatic release_by_bank();
        int x_stream;
        int y_stream;
        int bank;
        int start;
        int taken;

        x_stream = 33;
        bank = (int'(seq_model[x_stream][1:0]) + x_stream) % 4;
        y_stream = -1;
        for (int s = 0; s < 64; s++) begin
            if (y_stream < 0 && s != x_stream && configured[s] && (int'(seq_model[s][1:0]) + s) % 4 == bank) begin
                y_stream = s;
            end
        end
        start = cycle;
        force_used[bank] = 3;
        ready_force = 0;
        source_mode = 3;
        directed_tids = '{x_stream, y_stream};
        source_on = 1'b1;
        idle(12);
        if (!req_out_tvalid || req_out_tid != 6'(x_stream) || left_cycle[x_stream] <= start) begin
            fail("release by bank: X is not waiting at req_out_");
        end
        if (left_cycle[y_stream] > start) begin
            fail("release by bank: Y left beside X with its bank full");
        end
        pulse_ready(taken);
        idle(6);
        if (left_cycle[y_stream] != taken + 2) begin
            fail($sformatf("release by bank: Y left the stamp stage %0d cycles after X's handshake, expected 2",
                           left_cycle[y_stream] - taken));
        end
        force_used[bank] = -1;
        ready_force = -1;
        drain();
    endtask

    // Release by stream. X of stream s waits at req_out_, then the count of s
    // stands at 13 and Y of s comes behind X. With the sweeper's probe busy,
    // Y must wait while X is in the output register (H) and in the insert
    // register (H+1). Without the probe there is room for Y beside X.
    task automatic release_by_stream(input bit probe);
        int stream;
        int start;
        int taken;

        stream = 21;
        ready_force = 0;
        source_mode = 3;
        directed_tids = '{stream};
        source_on = 1'b1;
        idle(8);
        if (!req_out_tvalid || req_out_tid != 6'(stream)) begin
            fail("release by stream: X is not waiting at req_out_");
        end
        start = cycle;
        pend_force_stream = stream;
        pend_force_value = 4'd13;
        probe_force = probe;
        directed_tids.push_back(stream);
        idle(8);
        if (probe && left_cycle[stream] > start) begin
            fail("release by stream: Y left beside X and a probe with 13 pending losses");
        end
        pulse_ready(taken);
        idle(4);
        if (probe && left_cycle[stream] != taken + 2) begin
            fail($sformatf("release by stream: with a probe busy, Y left %0d cycles after X's handshake, expected 2",
                           left_cycle[stream] - taken));
        end
        if (!probe && (left_cycle[stream] <= start || left_cycle[stream] > taken + 1)) begin
            fail("release by stream: without a probe, Y did not leave by the cycle after X's handshake");
        end
        probe_force = 1'b0;
        pend_force_stream = -1;
        pend_force_value = 4'd15;
        ready_force = -1;
        drain();
    endtask

    initial begin
        int seed;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        scan_en = 1'b0;
        path_open = 1'b1;
        now = 32'd5000;
        for (int s = 0; s < 64; s++) begin
            configured[s] = (s % 9) != 4;
        end
        for (int b = 0; b < 4; b++) begin
            force_used[b] = -1;
        end
        pend_force_stream = -1;
        pend_force_value = 4'd15;
        storm_bank = -1;
        flush_on = 1'b1;
        sweep_on = 1'b0;
        loopback_on = 1'b1;
        source_mode = 0;
        valid_percent = 100;
        ready_percent = 100;
        source_on = 1'b0;
        fixed_tid = 0;
        reset_all();

        // three cycles through an empty path
        source_on = 1'b1;
        valid_percent = 100;
        idle(1);
        source_on = 1'b0;
        idle(10);
        if (latency_min != 3) begin
            fail($sformatf("latency %0d cycles through an empty path", latency_min));
        end

        // full rate with every stream configured: random packets, then
        // round-robin one-beat packets with the sequence counters aligned
        configured = '1;
        reset_all();
        source_on = 1'b1;
        now_every_cycle = 1'b1;
        throughput("random packets", 2000, 99);
        now_every_cycle = 1'b0;
        drain();
        if (lookup_misses != 0) begin
            fail($sformatf("%0d played-back lookups missed", lookup_misses));
        end
        reset_all();
        source_mode = 1;
        source_on = 1'b1;
        throughput("aligned round robin", 4000, 99);
        if (lookup_misses != 0) begin
            fail($sformatf("%0d played-back lookups missed", lookup_misses));
        end
        drain();

        // one stream back to back: consecutive sequences
        source_mode = 2;
        fixed_tid = 7;
        source_on = 1'b1;
        throughput("one stream", 500, 99);
        drain();
        for (int s = 0; s < 64; s++) begin
            configured[s] = (s % 9) != 4;
        end

        // a full write buffer holds its header in the stamp stage
        source_mode = 2;
        fixed_tid = 5;
        force_used[(5 + int'(seq_model[5][1:0])) % 4] = 4;
        source_on = 1'b1;
        begin
            int held;
            held = out_beats;
            idle(40);
            if (out_beats != held) begin
                fail("header went past a full write buffer");
            end
            for (int b = 0; b < 4; b++) begin
                force_used[b] = -1;
            end
            idle(10);
            if (out_beats == held) begin
                fail("header did not leave once the buffer had room");
            end
        end
        drain();

        // a stream without room for a loss holds its header
        pend_force_stream = 9;
        fixed_tid = 9;
        source_on = 1'b1;
        begin
            int held;
            held = out_beats;
            idle(40);
            if (out_beats != held) begin
                fail("header went past a full pending-loss count");
            end
            pend_force_stream = -1;
            idle(10);
            if (out_beats == held) begin
                fail("header did not leave once the count had room");
            end
        end
        drain();

        // a probe in flight holds the last room in the count
        pend_force_stream = 9;
        pend_force_value = 4'd14;
        busy_force = 1'b1;
        source_on = 1'b1;
        begin
            int held;
            held = out_beats;
            idle(40);
            if (out_beats != held) begin
                fail("header went past a count whose last room a probe in flight holds");
            end
            busy_force = 1'b0;
            idle(10);
            if (out_beats == held) begin
                fail("header did not leave once the probe had committed");
            end
        end
        pend_force_stream = -1;
        pend_force_value = 4'd15;
        drain();

        // reservations released in the cycle after the insert commits
        release_by_bank();
        release_by_stream(1'b1);
        release_by_stream(1'b0);

        // random traffic and back pressure, with evictions filling the
        // pending-loss counts, a busy sweeper and closing of the path
        source_mode = 0;
        loopback_on = 1'b0;
        sweep_on = 1'b1;
        for (int i = 0; i < 40; i++) begin
            source_on = 1'b1;
            valid_percent = $urandom_range(30, 100);
            ready_percent = $urandom_range(30, 100);
            flush_on = $urandom_range(0, 3) != 0;
            path_open = $urandom_range(0, 7) != 0;
            idle(250);
        end
        path_open = 1'b1;
        flush_on = 1'b1;
        drain();

        // one stream with every insert evicting and slow flushes: the stream's
        // count runs at its limit with headers in flight
        source_mode = 2;
        fixed_tid = 12;
        for (int i = 0; i < 20; i++) begin
            source_on = 1'b1;
            valid_percent = 100;
            ready_percent = $urandom_range(20, 100);
            flush_on = $urandom_range(0, 3) == 0;
            idle(100);
        end
        flush_on = 1'b1;
        drain();

        // lookups crowding one bank at a time fill its write buffer
        source_mode = 0;
        for (int i = 0; i < 20; i++) begin
            storm_bank = i % 4;
            source_on = 1'b1;
            ready_percent = $urandom_range(50, 100);
            idle(150);
        end
        storm_bank = -1;
        sweep_on = 1'b0;
        drain();

        $display("beats out %0d, stamped %0d, lookups matched %0d, missed %0d, waits for the buffer %0d, for loss room %0d, full skid pops %0d",
                 out_beats, stamped_beats, lookup_matches, lookup_misses, bank_waits, pend_waits, full_skid_pops);
        $display("stamped headers held back %0d cycles, unstamped beats taken %0d", held_back, plain_taken);
        if (full_skid_pops == 0) begin
            fail("no run popped a full input skid with the input register loaded");
        end
        if (held_back < 100 || plain_taken < 100) begin
            fail("too few held-back stamped headers or unstamped beats to check the insert register");
        end
        if (errors != 0) begin
            $display("FAIL tb_req_path: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS tb_req_path");
        $finish;
    end


    // a bench that hangs fails
    initial begin
        #2ms;
        $display("FAIL tb_req_path: timed out");
        $fatal(1);
    end

endmodule
