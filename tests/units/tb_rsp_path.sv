// Unit bench for rsp_path: issue order and fields, credits, lane_ready, gaps, ready and full rate
module tb_rsp_path;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    initial begin
        #400000;
        $fatal(1, "tb_rsp_path timed out");
    end

    logic         path_open;
    logic [63:0]  configured;
    logic [511:0] rsp_in_tdata;
    logic [63:0]  rsp_in_tkeep;
    logic         rsp_in_tlast;
    logic         rsp_in_tvalid;
    logic         rsp_in_tready;
    logic [3:0]   hole_req;
    logic         verdict_credit;
    logic         verdict_room;
    logic         lane_ready;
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

    rsp_path u_dut (
        .core_ck         (clk),
        .core_rst        (rst),
        .path_open       (path_open),
        .configured      (configured),
        .rsp_in_tdata    (rsp_in_tdata),
        .rsp_in_tkeep    (rsp_in_tkeep),
        .rsp_in_tlast    (rsp_in_tlast),
        .rsp_in_tvalid   (rsp_in_tvalid),
        .rsp_in_tready   (rsp_in_tready),
        .hole_req        (hole_req),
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

    // traffic settings
    int valid_rate = 100;
    int credit_rate = 100;
    int room_rate = 100;
    logic credit_follows_room = 1'b0;
    logic credit_from_room = 1'b0;
    int lane_rate = 100;
    int hole_rate = 0;
    int open_rate = 100;
    int beats_max = 4;

    // source: packets of random length, a new packet after every reset
    typedef struct packed {
        logic [511:0] data;
        logic [63:0]  keep;
        logic         last;
    } beat_t;

    int beat_index = 0;
    int packet_beats = 0;
    beat_t source;

    function automatic beat_t new_beat(input int index, input int beats);
        beat_t b;
        for (int w = 0; w < 16; w++) begin
            b.data[32*w+:32] = $urandom;
        end
        b.keep = {$urandom, $urandom};
        b.last = index == beats - 1;
        return b;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            beat_index = 0;
            packet_beats = $urandom_range(1, beats_max);
            source = new_beat(0, packet_beats);
            rsp_in_tvalid <= 1'b0;
        end else begin
            if (rsp_in_tvalid && rsp_in_tready) begin
                beat_index++;
                if (beat_index == packet_beats) begin
                    beat_index = 0;
                    packet_beats = $urandom_range(1, beats_max);
                end
                source = new_beat(beat_index, packet_beats);
                rsp_in_tvalid <= $urandom_range(1, 100) <= valid_rate;
            end else if (!rsp_in_tvalid) begin
                rsp_in_tvalid <= $urandom_range(1, 100) <= valid_rate;
            end
        end
        rsp_in_tdata <= source.data;
        rsp_in_tkeep <= source.keep;
        rsp_in_tlast <= source.last;
    end

    // Issue conditions. With credit_follows_room the credit is high in every
    // cycle after one with room, as verdict_out gives it.
    always @(posedge clk) begin
        verdict_credit <= (credit_follows_room && verdict_room) || $urandom_range(1, 100) <= credit_rate;
        credit_from_room <= credit_follows_room;
        verdict_room <= $urandom_range(1, 100) <= room_rate;
        lane_ready <= $urandom_range(1, 100) <= lane_rate;
        hole_req <= $urandom_range(1, 100) <= hole_rate ? 4'(1 << $urandom_range(0, 3)) : 4'd0;
        path_open <= $urandom_range(1, 100) <= open_rate;
        if ($urandom_range(0, 200) == 0) begin
            configured <= {$urandom, $urandom};
        end
    end

    // reference: beats accepted at the pins, judged from their handshake cycle on
    beat_t accepted [$];
    int    waiting = 0;
    logic  in_packet = 1'b0;
    int    word = 0;
    logic [63:0] header_word;
    logic  should_issue = 1'b0;
    logic  expect_ready = 1'b0;
    logic  expect_first;
    logic  check_read = 1'b0;
    logic  [5:0] read_stream;
    logic  [63:0] configured_before;
    int    errors = 0;
    int    issued = 0;
    int    headers = 0;
    int    gaps = 0;
    int    window = 0;
    int    room_holds = 0;
    int    followed_headers = 0;
    int    configured_checks [2] = '{0, 0};

    always @(posedge clk) begin
        logic allow;
        if (rst) begin
            accepted.delete();
            waiting = 0;
            in_packet = 1'b0;
            should_issue <= 1'b0;
            expect_ready <= 1'b0;
            check_read = 1'b0;
        end else begin
            // configured bit of last cycle's header, from the bits of that cycle
            if (check_read) begin
                if (read_configured != configured_before[read_stream]) begin
                    $display("ERROR read_configured of stream %0d", read_stream);
                    errors++;
                end
                configured_checks[read_configured]++;
            end
            check_read = 1'b0;

            // issue stage output against the decision taken a cycle earlier
            if (iss_valid != should_issue) begin
                $display("ERROR iss_valid %0d, expected %0d", iss_valid, should_issue);
                errors++;
            end
            if (iss_valid && accepted.size() != 0) begin
                if (iss_data != accepted[0].data || iss_keep != accepted[0].keep || iss_last != accepted[0].last || iss_first != expect_first) begin
                    $display("ERROR beat %0d differs", issued);
                    errors++;
                end
                if (iss_first) begin
                    header_word = accepted[0].data[63:0];
                    word = 0;
                    headers++;
                    check_read = 1'b1;
                    read_stream = header_word[61:56];
                end
                if (iss_stream != header_word[61:56] || iss_seq != header_word[55:32] || iss_time != header_word[31:0] || int'(iss_word) != (word & 16'hFFFF)) begin
                    $display("ERROR header fields or word index of beat %0d", issued);
                    errors++;
                end
                word += 8;
                in_packet = !accepted[0].last;
                void'(accepted.pop_front());
                waiting--;
                issued++;
                window++;
            end

            // ready as decided a cycle earlier
            if (rsp_in_tready != expect_ready) begin
                $display("ERROR rsp_in_tready %0d, expected %0d", rsp_in_tready, expect_ready);
                errors++;
            end

            // a beat handshaken now may issue in this same cycle
            if (rsp_in_tvalid && rsp_in_tready) begin
                accepted.push_back('{rsp_in_tdata, rsp_in_tkeep, rsp_in_tlast});
                waiting++;

                // While the credit follows the room, a header taken with nothing
                // ahead of it may wait for lane_ready or a hole, never for a credit.
                if (credit_from_room && waiting == 1 && !in_packet) begin
                    followed_headers++;
                    if (lane_ready && !(hole_req != '0 && iss_valid) && !verdict_credit) begin
                        $display("ERROR header taken at the pins waits for a verdict credit");
                        errors++;
                    end
                end
            end

            // the decision this cycle: the oldest beat issues whenever the rules allow it
            allow = lane_ready && !(hole_req != '0 && iss_valid) && (in_packet || verdict_credit);
            if (hole_req != '0 && iss_valid && waiting > 0) begin
                gaps++;
            end
            should_issue <= waiting > 0 && allow;
            expect_first <= !in_packet;
            configured_before <= configured;

            // one beat may wait, so ready is high only while none is left and
            // the verdict side has room for a header next cycle
            expect_ready <= path_open && verdict_room && waiting - int'(waiting > 0 && allow) == 0;
            if (path_open && !verdict_room && waiting - int'(waiting > 0 && allow) == 0) begin
                room_holds++;
            end
        end
    end

    // tready follows path_open a cycle later and never goes high in reset
    logic open_before;

    always @(posedge clk) begin
        open_before <= path_open && !rst;
        if (rsp_in_tready && !open_before) begin
            $display("ERROR rsp_in_tready high with the path closed");
            errors++;
        end
    end

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        configured = {$urandom, $urandom};
        idle(4);
        rst = 1'b0;

        // full rate: a beat a cycle, ready never falls
        idle(20);
        window = 0;
        for (int i = 0; i < 300; i++) begin
            @(negedge clk);
            if (!rsp_in_tready) begin
                $display("ERROR rsp_in_tready fell at full rate");
                errors++;
            end
        end
        if (window != 300) begin
            $display("ERROR %0d beats in 300 cycles at full rate", window);
            errors++;
        end

        // gaps only: each costs one issue cycle
        hole_rate = 30;
        window = 0;
        idle(1000);
        if (window < 600) begin
            $display("ERROR %0d beats in 1000 cycles with gaps", window);
            errors++;
        end

        // everything random, with resets in mid-packet
        for (int phase = 0; phase < 60; phase++) begin
            valid_rate = $urandom_range(30, 100);
            credit_rate = $urandom_range(0, 100);
            room_rate = $urandom_range(0, 1) == 0 ? 100 : $urandom_range(30, 100);
            credit_follows_room = $urandom_range(0, 1);
            lane_rate = $urandom_range(50, 100);
            hole_rate = $urandom_range(0, 1) * $urandom_range(0, 50);
            open_rate = $urandom_range(0, 3) == 0 ? $urandom_range(50, 100) : 100;
            beats_max = $urandom_range(1, 8);
            idle($urandom_range(50, 300));
            if ($urandom_range(0, 5) == 0) begin
                rst = 1'b1;
                idle(3);
                rst = 1'b0;
            end
        end

        if (errors == 0 && headers > 1000 && gaps > 100 && configured_checks[0] > 200 && configured_checks[1] > 200
                && room_holds > 200 && followed_headers > 200) begin
            $display("PASS tb_rsp_path: %0d beats, %0d headers (%0d configured, %0d not), %0d gaps, ready held by room %0d cycles, %0d headers with the credit following the room",
                     issued, headers, configured_checks[1], configured_checks[0], gaps, room_holds, followed_headers);
        end else begin
            $display("FAIL tb_rsp_path: %0d errors, %0d beats, %0d headers (%0d configured, %0d not), %0d gaps, ready held by room %0d cycles, %0d headers with the credit following the room",
                     errors, issued, headers, configured_checks[1], configured_checks[0], gaps, room_holds, followed_headers);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "tb_rsp_path failed");
        end
    end

endmodule
