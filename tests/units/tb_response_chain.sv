// Unit bench for rsp_path, verdict_track and verdict_out together, with stand-ins for the table
// and the lane array: verdict bound, full rate, lane_ready throttling, record order under random vrd_ready
// and headers that never wait for a verdict credit
module tb_response_chain;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    initial begin
        #400000;
        $fatal(1, "tb_response_chain timed out");
    end

    logic [63:0]  configured;
    logic [511:0] rsp_in_tdata;
    logic [63:0]  rsp_in_tkeep;
    logic         rsp_in_tlast;
    logic         rsp_in_tvalid;
    logic         rsp_in_tready;
    logic         verdict_credit;
    logic         verdict_room;
    logic         iss_valid;
    logic         iss_first;
    logic         iss_last;
    logic [511:0] iss_data;
    logic [63:0]  iss_keep;
    logic [15:0]  iss_word;
    logic [5:0]   iss_stream;
    logic [23:0]  iss_seq;
    logic [31:0]  iss_time;
    logic         read_configured;
    logic         cm_valid;
    logic         cm_match;
    logic [31:0]  cm_latency;
    logic         hist_valid;
    logic [5:0]   hist_stream;
    logic [3:0]   hist_bin;
    logic         pkt_valid;
    logic [31:0]  pkt_mismatch;
    logic         stat_valid;
    logic [5:0]   stat_stream;
    logic [31:0]  stat_mismatch;
    logic         rec_valid;
    logic [63:0]  rec_data;
    logic [63:0]  vrd_data;
    logic         vrd_valid;
    logic         vrd_ready;
    logic         lane_ready;

    rsp_path u_rsp_path (
        .core_ck         (clk),
        .core_rst        (rst),
        .path_open       (!rst),
        .configured      (configured),
        .rsp_in_tdata    (rsp_in_tdata),
        .rsp_in_tkeep    (rsp_in_tkeep),
        .rsp_in_tlast    (rsp_in_tlast),
        .rsp_in_tvalid   (rsp_in_tvalid),
        .rsp_in_tready   (rsp_in_tready),
        .hole_req        (4'd0),
        .verdict_credit  (verdict_credit),
        .verdict_room    (verdict_room),
        .lane_ready      (lane_ready),
        .iss_valid       (iss_valid),
        .iss_first       (iss_first),
        .iss_last        (iss_last),
        .iss_data        (iss_data),
        .iss_keep        (iss_keep),
        .iss_word        (iss_word),
        .iss_stream      (iss_stream),
        .iss_seq         (iss_seq),
        .iss_time        (iss_time),
        .read_configured (read_configured)
    );

    verdict_track u_verdict_track (
        .core_ck         (clk),
        .core_rst        (rst),
        .iss_valid       (iss_valid),
        .iss_first       (iss_first),
        .iss_stream      (iss_stream),
        .iss_seq         (iss_seq),
        .read_configured (read_configured),
        .cm_valid        (cm_valid),
        .cm_match        (cm_match),
        .cm_latency      (cm_latency),
        .hist_valid      (hist_valid),
        .hist_stream     (hist_stream),
        .hist_bin        (hist_bin),
        .pkt_valid       (pkt_valid),
        .pkt_mismatch    (pkt_mismatch),
        .stat_valid      (stat_valid),
        .stat_stream     (stat_stream),
        .stat_mismatch   (stat_mismatch),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data)
    );

    verdict_out u_verdict_out (
        .core_ck        (clk),
        .core_rst       (rst),
        .scan_en        (1'b0),
        .iss_valid      (iss_valid),
        .iss_first      (iss_first),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .verdict_credit (verdict_credit),
        .verdict_room   (verdict_room),
        .vrd_data       (vrd_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (vrd_ready)
    );

    // Table stand-in: every header looks up, an unconfigured one is dropped as its configured
    // bit arrives, and every configured header matches with its send time field as latency.
    logic        lookup_issued;
    logic [31:0] lookup_time;

    always @(posedge clk) begin
        lookup_issued <= iss_valid && iss_first;
        lookup_time <= iss_time;
        cm_valid <= lookup_issued && read_configured;
        cm_match <= 1'b1;
        cm_latency <= lookup_time & 32'h000F_FFFF;
    end

    // Lane array stand-in: the packet result lane_depth cycles after its last beat issues. Below
    // eight lanes the gearbox drops lane_ready one cycle in every throttle and answers in up to
    // ten cycles, which the throttled phases copy with a fixed pattern.
    int lane_depth = 8;
    int throttle = 0;
    int throttle_count = 0;
    logic [15:0] last_line;

    always @(posedge clk) begin
        if (rst) begin
            last_line <= '0;
        end else begin
            last_line <= {last_line[14:0], iss_valid && iss_last};
        end
        throttle_count <= throttle == 0 ? 0 : (throttle_count + 1) % throttle;
        lane_ready <= rst || throttle == 0 || throttle_count != throttle - 1;
    end

    assign pkt_valid = last_line[lane_depth - 1];
    assign pkt_mismatch = '0;

    // source: packets with stream and sequence in the header word
    int valid_rate = 100;
    int ready_rate = 100;
    int beats_max = 1;
    int cycle = 0;
    int beat_index = 0;
    int packet_beats = 1;
    int next_seq = 0;

    typedef struct {
        int stream;
        int seq;
        int beats;
        int start;
        int finish;
    } packet_t;

    packet_t sent [$];
    packet_t building;

    task automatic load_header();
        building.stream = $urandom_range(0, 63);
        building.seq = next_seq;
        building.beats = $urandom_range(1, beats_max);
        next_seq++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            beat_index = 0;
            load_header();
            rsp_in_tvalid <= 1'b0;
        end else begin
            if (rsp_in_tvalid && rsp_in_tready) begin
                if (beat_index == 0) begin
                    building.start = cycle;
                    sent.push_back(building);
                end
                sent[$].finish = cycle;
                beat_index++;
                if (beat_index == building.beats) begin
                    beat_index = 0;
                    load_header();
                end
                rsp_in_tvalid <= beat_index != 0 || $urandom_range(1, 100) <= valid_rate;
            end else if (!rsp_in_tvalid) begin
                rsp_in_tvalid <= $urandom_range(1, 100) <= valid_rate;
            end
        end
        rsp_in_tdata <= {448'(0), 2'b00, 6'(building.stream), 24'(building.seq), 32'($urandom_range(0, 100000))};
        rsp_in_tkeep <= '1;
        rsp_in_tlast <= beat_index == building.beats - 1;
        vrd_ready <= $urandom_range(1, 100) <= ready_rate;
    end

    // Records: order, fields, and the bound from header handshake to vrd_valid. While lane_ready
    // is throttled the beats come in below one a cycle, so the bound there runs from the last beat.
    int errors = 0;
    int records = 0;
    int worst_excess = -100;
    int one_beat_worst = 0;
    int throttled_worst = 0;
    int window = 0;
    logic presented = 1'b0;
    logic measuring = 1'b1;

    always @(posedge clk) begin
        int delay;
        if (!rst && vrd_valid) begin
            if (sent.size() == 0) begin
                $display("ERROR record with no packet");
                errors++;
            end else begin
                if (!presented) begin
                    delay = cycle - sent[0].start;
                    if (measuring && throttle == 0) begin
                        if (delay - (sent[0].beats - 1) - 13 > worst_excess) begin
                            worst_excess = delay - (sent[0].beats - 1) - 13;
                        end
                        if (sent[0].beats == 1 && delay > one_beat_worst) begin
                            one_beat_worst = delay;
                        end
                    end
                    if (measuring && throttle != 0 && cycle - sent[0].finish > throttled_worst) begin
                        throttled_worst = cycle - sent[0].finish;
                    end
                end
                presented = !vrd_ready;
                if (vrd_ready) begin
                    if (int'(vrd_data[61:56]) != sent[0].stream || int'(vrd_data[55:32]) != (sent[0].seq & 24'hFFFFFF)) begin
                        $display("ERROR record %0d for stream %0d seq %0d, expected %0d %0d", records,
                                 vrd_data[61:56], vrd_data[55:32], sent[0].stream, sent[0].seq);
                        errors++;
                    end
                    if (vrd_data[63:62] != (configured[sent[0].stream] ? 2'd0 : 2'd3)) begin
                        $display("ERROR status %0d for stream %0d", vrd_data[63:62], sent[0].stream);
                        errors++;
                    end
                    void'(sent.pop_front());
                    records++;
                    window++;
                end
            end
        end
    end

    // A header taken at rsp_in_ issues in its handshake cycle, or later only
    // because lane_ready held it. The verdict credit must never hold it, since
    // ready was raised on verdict_room a cycle earlier. hole_req is tied low.
    logic taken_first [$];
    logic next_first = 1'b1;
    logic header_due = 1'b0;
    int   headers_taken = 0;
    int   stalled_headers = 0;

    always @(posedge clk) begin
        if (rst) begin
            taken_first.delete();
            next_first = 1'b1;
            header_due <= 1'b0;
        end else begin
            if (header_due && !(iss_valid && iss_first)) begin
                $display("ERROR cycle %0d: header taken at rsp_in_ waits in the issue registers for a verdict credit", cycle);
                errors++;
            end
            if (iss_valid && taken_first.size() != 0) begin
                void'(taken_first.pop_front());
            end
            if (rsp_in_tvalid && rsp_in_tready) begin
                taken_first.push_back(next_first);
                if (next_first) begin
                    headers_taken++;
                    if (vrd_valid && !vrd_ready) begin
                        stalled_headers++;
                    end
                end
                next_first = rsp_in_tlast;
            end
            header_due <= taken_first.size() != 0 && taken_first[0] && lane_ready;
        end
    end

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        int seed;
        int filled;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        configured = {$urandom, $urandom};
        idle(4);
        rst = 1'b0;

        // one-beat packets at full rate: a record a cycle, input never held off
        idle(40);
        window = 0;
        for (int i = 0; i < 300; i++) begin
            @(negedge clk);
            if (!rsp_in_tready) begin
                $display("ERROR rsp_in_tready fell with one-beat packets at full rate");
                errors++;
            end
        end
        if (window != 300) begin
            $display("ERROR %0d records in 300 cycles", window);
            errors++;
        end

        // sparse and longer packets, vrd_ready high
        for (int phase = 0; phase < 10; phase++) begin
            valid_rate = $urandom_range(5, 100);
            beats_max = $urandom_range(1, 6);
            idle(300);
        end

        // lane_ready throttled as the gearbox does it at six and seven lanes, source at full rate
        for (int period = 4; period <= 8; period += 4) begin
            valid_rate = 0;
            idle(60);
            lane_depth = 10;
            throttle = period;
            valid_rate = 100;
            beats_max = 1;
            idle(600);
            beats_max = 6;
            idle(600);
        end
        valid_rate = 0;
        idle(60);
        lane_depth = 8;
        throttle = 0;

        // random vrd_ready, order and fields only; a backlog then keeps records behind the bound
        measuring = 1'b0;
        for (int phase = 0; phase < 20; phase++) begin
            valid_rate = $urandom_range(20, 100);
            ready_rate = $urandom_range(0, 99);
            beats_max = $urandom_range(1, 4);
            idle(300);
        end

        // vrd_ready held low from empty: exactly the 19 headers the block holds
        // records for are taken, first one-beat packets at full lane rate, then
        // longer ones with lane_ready throttled. The room assumes a header in
        // the issue registers ahead of the next one, and ready falls without it
        // for any beat, so with gaps between headers the fill can stop at 18.
        for (int pass = 0; pass < 2; pass++) begin
            valid_rate = 0;
            ready_rate = 100;
            idle(100);
            lane_depth = pass == 0 ? 8 : 10;
            throttle = pass == 0 ? 0 : 4;
            beats_max = pass == 0 ? 1 : 4;
            ready_rate = 0;
            idle(2);
            filled = headers_taken;
            valid_rate = 100;
            idle(300);
            filled = headers_taken - filled;
            if (filled > 19 || filled < 19 - pass) begin
                $display("ERROR %0d headers taken with vrd_ready low and up to %0d beats a packet, expected at least %0d and at most 19",
                         filled, beats_max, 19 - pass);
                errors++;
            end
        end
        ready_rate = 100;
        valid_rate = 0;
        idle(100);
        lane_depth = 8;
        throttle = 0;
        if (sent.size() != 0) begin
            $display("ERROR %0d packets without a record", sent.size());
            errors++;
        end
        if (worst_excess > 0) begin
            $display("ERROR verdict bound exceeded by %0d cycles", worst_excess);
            errors++;
        end

        if (throttled_worst > 13) begin
            $display("ERROR verdict %0d cycles after the last beat with lane_ready throttled, bound 13", throttled_worst);
            errors++;
        end

        // with the lane array eight cycles deep, a beat that finds nothing waiting issues the cycle after its handshake
        if (one_beat_worst > 10) begin
            $display("ERROR one-beat verdict %0d cycles after the handshake, the pipeline gives 10", one_beat_worst);
            errors++;
        end
        if (stalled_headers < 200) begin
            $display("ERROR only %0d headers taken with the verdict port stalled", stalled_headers);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_response_chain: %0d records, one-beat verdict %0d cycles after the handshake, %0d inside the bound at worst, %0d cycles after the last beat when throttled, %0d headers taken with the verdict port stalled and none held for a credit",
                     records, one_beat_worst, -worst_excess, throttled_worst, stalled_headers);
        end else begin
            $display("FAIL tb_response_chain: %0d errors", errors);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "tb_response_chain failed");
        end
    end

endmodule
