// Payload generator and compare against a direct model of the payload
// function: random keys, packets of 1 to 20 beats, random tkeep and flipped
// bits, back-to-back packets, a word index wrap and a core
// reset in mid-traffic. Measures the beat rate with the source never idle.
// Build with -GLANES=6, 7 or 8.
module tb_lane_array;
    timeunit 1ps;
    timeprecision 1ps;

    parameter int LANES = 8;

    localparam int Period = 888;

    logic         core_ck = 1'b0;
    logic         core_rst = 1'b1;
    logic         lane_ready;
    logic         iss_valid = 1'b0;
    logic         iss_first = 1'b0;
    logic         iss_last = 1'b0;
    logic [511:0] iss_data = '0;
    logic [63:0]  iss_keep = '0;
    logic [15:0]  iss_word = '0;
    logic [5:0]   iss_stream = '0;
    logic [23:0]  iss_seq = '0;
    logic [127:0] ctx_key = '0;
    logic         pkt_valid;
    logic [31:0]  pkt_mismatch;

    lane_array #(.LANES(LANES)) u_dut (
        .core_ck        (core_ck),
        .core_rst       (core_rst),
        .scan_en        (1'b0),
        .lane_ready     (lane_ready),
        .iss_valid      (iss_valid),
        .iss_first      (iss_first),
        .iss_last       (iss_last),
        .iss_data       (iss_data),
        .iss_keep       (iss_keep),
        .iss_word       (iss_word),
        .iss_stream     (iss_stream),
        .iss_seq        (iss_seq),
        .ctx_key        (ctx_key),
        .pkt_valid      (pkt_valid),
        .pkt_mismatch   (pkt_mismatch)
    );

    always #(Period / 2) core_ck = !core_ck;

    // payload model
    function automatic logic [63:0] rotl(logic [63:0] x, int r);
        return (x << r) | (x >> (64 - r));
    endfunction

    function automatic logic [127:0] model_seed(logic [127:0] key, logic [5:0] stream, logic [23:0] seq);
        logic [63:0] t;
        t = (key[63:0] ^ {34'b0, stream, seq}) + key[127:64];
        return {rotl(key[127:64], 23) ^ t, t ^ 64'hA076_1D64_78BD_642F};
    endfunction

    function automatic logic [63:0] model_word(logic [127:0] seed, logic [15:0] w);
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] t;
        logic [63:0] c [4];
        int r [4];
        c = '{64'h9E37_79B9_7F4A_7C15, 64'hBF58_476D_1CE4_E5B9, 64'h94D0_49BB_1331_11EB, 64'hD6E8_FEB8_6659_FD93};
        r = '{13, 29, 41, 53};
        a = seed[63:0] ^ {48'b0, w};
        b = seed[127:64];
        for (int i = 0; i < 4; i++) begin
            t = a + b;
            a = t ^ c[i];
            b = rotl(b, r[i]) ^ t;
        end
        return b;
    endfunction

    function automatic int ones(logic [63:0] x);
        int n = 0;
        for (int i = 0; i < 64; i++) begin
            n += int'(x[i]);
        end
        return n;
    endfunction

    // source settings
    int offer_percent = 100;
    int length_mode = 0;
    int fixed_length = 1;
    int flip_percent = 30;

    // keys by stream
    logic [127:0] keys [64];

    // packet in progress
    int           beats_left = 0;
    int           beat_number = 0;
    logic [127:0] packet_seed;
    longint       packet_count = 0;
    logic         header_issued = 1'b0;
    logic [127:0] header_key;

    // results expected, in packet order
    longint expected_count [$];
    int     expected_cycle [$];
    int     expected_beats [$];

    int     errors = 0;
    int     cycle = 0;
    int     packets_checked = 0;
    int     beats_issued = 0;
    int     worst_latency = 0;
    longint mismatch_total = 0;
    logic   ready_before = 1'b0;
    logic   running = 1'b0;
    logic   draining = 1'b0;

    function automatic int pick_length();
        case (length_mode)
            0: return fixed_length;
            1: return $urandom_range(1, 20);
            default: return $urandom_range(0, 1) == 0 ? 1 : $urandom_range(1, 20);
        endcase
    endfunction

    // one cycle of the issue stage, seen at the falling edge
    task automatic drive_cycle();
        logic         offer;
        logic [511:0] data;
        logic [63:0]  keep;
        logic [63:0]  word;
        logic [63:0]  flip;
        logic [63:0]  mask;
        int           bits;

        // the key of last cycle's header, otherwise noise
        ctx_key = header_issued ? header_key : {$urandom, $urandom, $urandom, $urandom};
        header_issued = 1'b0;

        offer = (running || (draining && beats_left != 0)) && $urandom_range(99) < offer_percent;
        iss_valid = offer && ready_before;

        if (!iss_valid) begin
            iss_data = {16{$urandom}};
            iss_keep = {$urandom, $urandom};
            iss_first = 1'($urandom);
            iss_last = 1'($urandom);
            iss_word = 16'($urandom);
            return;
        end

        // a header starts the next packet
        iss_first = beats_left == 0;
        if (iss_first) begin
            iss_stream = 6'($urandom);
            iss_seq = 24'($urandom);
            if ($urandom_range(15) == 0) begin
                keys[iss_stream] = {$urandom, $urandom, $urandom, $urandom};
            end
            header_issued = 1'b1;
            header_key = keys[iss_stream];
            packet_seed = model_seed(keys[iss_stream], iss_stream, iss_seq);
            beats_left = pick_length();
            beat_number = 0;
            packet_count = 0;
        end
        iss_word = 16'(8 * beat_number);

        // tkeep: mostly full beats, some random, a short last beat
        case ($urandom_range(7))
            0: keep = {$urandom, $urandom};
            1: keep = 64'hFFFF_FFFF_FFFF_FFFF >> $urandom_range(63);
            default: keep = '1;
        endcase

        bits = 0;
        for (int k = 0; k < 8; k++) begin
            word = model_word(packet_seed, 16'(8 * beat_number + k));
            flip = '0;
            if ($urandom_range(99) < flip_percent) begin
                flip = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
            end
            if ($urandom_range(199) == 0) begin
                flip = '1;
            end
            for (int j = 0; j < 8; j++) begin
                mask[8*j +: 8] = {8{keep[8*k + j]}};
            end
            if (beat_number == 0 && k == 0) begin
                // header word, never compared
                word = {2'b00, iss_stream, iss_seq, $urandom};
                mask = '0;
            end
            data[64*k +: 64] = word ^ flip;
            bits += ones(flip & mask);
        end
        iss_data = data;
        iss_keep = keep;
        packet_count += longint'(bits);

        beats_left--;
        beat_number++;
        beats_issued++;
        iss_last = beats_left == 0;
        if (iss_last) begin
            if (packet_count > 64'hFFFF_FFFF) begin
                expected_count.push_back(64'hFFFF_FFFF);
            end else begin
                expected_count.push_back(packet_count);
            end
            expected_cycle.push_back(cycle);
            expected_beats.push_back(beat_number);
        end
    endtask

    // results, seen at the falling edge of the cycle they are valid in
    task automatic check_cycle();
        int     latency;
        longint want;
        int     beats;
        if (core_rst) begin
            return;
        end
        if (LANES == 8 && !lane_ready) begin
            errors++;
            $display("ERROR cycle %0d: lane_ready low at eight lanes", cycle);
        end
        if (!pkt_valid) begin
            return;
        end
        if (expected_count.size() == 0) begin
            errors++;
            $display("ERROR cycle %0d: result %0d with no packet outstanding", cycle, pkt_mismatch);
            return;
        end
        want = expected_count.pop_front();
        latency = cycle - expected_cycle.pop_front();
        beats = expected_beats.pop_front();
        if (latency > worst_latency) begin
            worst_latency = latency;
        end
        if (longint'(pkt_mismatch) !== want) begin
            errors++;
            $display("ERROR cycle %0d: packet of %0d beats counted %0d mismatched bits, expected %0d", cycle, beats, pkt_mismatch, want);
        end
        if ((LANES == 8 && latency != 8) || latency > 10) begin
            errors++;
            $display("ERROR cycle %0d: result %0d cycles after the last beat issued", cycle, latency);
        end
        packets_checked++;
        mismatch_total += want;
    endtask

    always @(negedge core_ck) begin
        cycle++;
        check_cycle();
        if (!core_rst) begin
            drive_cycle();
        end else begin
            iss_valid = 1'b0;
        end
    end

    // lane_ready of the cycle before, taken at the clock edge because it
    // follows iss_valid within its own cycle below eight lanes
    always @(posedge core_ck) begin
        ready_before <= lane_ready && !core_rst;
    end

    // beat rate with the source never idle
    task automatic measure(string name, int mode, int length, int cycles, output real rate);
        int start_beats;
        int start_cycle;
        length_mode = mode;
        fixed_length = length;
        offer_percent = 100;
        repeat (50) @(negedge core_ck);
        start_beats = beats_issued;
        start_cycle = cycle;
        repeat (cycles) @(negedge core_ck);
        rate = real'(beats_issued - start_beats) / real'(cycle - start_cycle);
        $display("rate %s: %0.4f beats a cycle at %0d lanes", name, rate, LANES);
        if (rate < real'(LANES) / 8.0 - 0.005) begin
            errors++;
            $display("ERROR %s: rate %0.4f below %0.4f", name, rate, real'(LANES) / 8.0);
        end
    endtask

    task automatic wait_idle();
        running = 1'b0;
        draining = 1'b1;
        while (beats_left != 0) begin
            @(negedge core_ck);
        end
        draining = 1'b0;
        repeat (30) @(negedge core_ck);
    endtask

    initial begin
        int  seed;
        real long_rate;
        real short_rate;
        real mixed_rate;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int s = 0; s < 64; s++) begin
            keys[s] = {$urandom, $urandom, $urandom, $urandom};
        end

        repeat (8) @(negedge core_ck);
        core_rst = 1'b0;
        running = 1'b1;

        measure("long packets", 0, 20, 4000, long_rate);
        measure("one-beat packets", 0, 1, 4000, short_rate);
        measure("mixed packets", 2, 1, 4000, mixed_rate);

        // random gaps and lengths
        length_mode = 1;
        for (int p = 0; p < 20; p++) begin
            offer_percent = $urandom_range(20, 100);
            repeat (500) @(negedge core_ck);
        end

        // one packet past the word index wrap
        wait_idle();
        offer_percent = 100;
        length_mode = 0;
        fixed_length = 8195;
        running = 1'b1;
        while (beats_left < 8000) begin
            @(negedge core_ck);
        end
        fixed_length = 1;
        running = 1'b0;
        wait_idle();
        running = 1'b1;

        // core reset in mid-traffic, then traffic again
        length_mode = 1;
        offer_percent = 80;
        repeat (300) @(negedge core_ck);
        core_rst = 1'b1;
        running = 1'b0;
        beats_left = 0;
        header_issued = 1'b0;
        repeat (8) @(negedge core_ck);
        expected_count.delete();
        expected_cycle.delete();
        expected_beats.delete();
        core_rst = 1'b0;
        running = 1'b1;
        repeat (3000) @(negedge core_ck);

        wait_idle();
        if (expected_count.size() != 0) begin
            errors++;
            $display("ERROR %0d packets without a result", expected_count.size());
        end

        if (errors == 0) begin
            $display("PASS tb_lane_array at %0d lanes: %0d packets, %0d beats, %0d mismatched bits, worst latency %0d cycles, rates %0.4f long %0.4f one-beat %0.4f mixed",
                     LANES, packets_checked, beats_issued, mismatch_total, worst_latency, long_rate, short_rate, mixed_rate);
        end else begin
            $display("FAIL tb_lane_array at %0d lanes: %0d errors", LANES, errors);
        end
        $finish;
    end

endmodule
