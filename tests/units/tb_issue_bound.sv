// Unit bench for rsp_path and lane_array together: the issue wait and the verdict bound, with forced gaps and the throttle
module tb_issue_bound;

    parameter int LANES = 8;

    // A packet result may come this many cycles after its last beat's handshake at the pins. The
    // verdict follows a cycle later, so 12 gives the bound of 13 + (N - 1) from the header.
    localparam int ResultMax = LANES == 8 ? 10 : 12;

    // cycles a header may wait between its handshake and its issue
    localparam int HeaderWaitMax = 2;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    initial begin
        #2000000;
        $fatal(1, "tb_issue_bound timed out");
    end

    logic [511:0] rsp_in_tdata;
    logic [63:0]  rsp_in_tkeep;
    logic         rsp_in_tlast;
    logic         rsp_in_tvalid;
    logic         rsp_in_tready;
    logic [3:0]   hole_req;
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
    logic [127:0] ctx_key;
    logic         pkt_valid;
    logic [31:0]  pkt_mismatch;

    rsp_path u_rsp_path (
        .core_ck         (clk),
        .core_rst        (rst),
        .path_open       (!rst),
        .configured      ('1),
        .rsp_in_tdata    (rsp_in_tdata),
        .rsp_in_tkeep    (rsp_in_tkeep),
        .rsp_in_tlast    (rsp_in_tlast),
        .rsp_in_tvalid   (rsp_in_tvalid),
        .rsp_in_tready   (rsp_in_tready),
        .hole_req        (hole_req),
        .verdict_credit  (1'b1),
        .verdict_room    (1'b1),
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

    lane_array #(.LANES(LANES)) u_lane_array (
        .core_ck      (clk),
        .core_rst     (rst),
        .scan_en      (1'b0),
        .lane_ready   (lane_ready),
        .iss_valid    (iss_valid),
        .iss_first    (iss_first),
        .iss_last     (iss_last),
        .iss_data     (iss_data),
        .iss_keep     (iss_keep),
        .iss_word     (iss_word),
        .iss_stream   (iss_stream),
        .iss_seq      (iss_seq),
        .ctx_key      (ctx_key),
        .pkt_valid    (pkt_valid),
        .pkt_mismatch (pkt_mismatch)
    );

    // source settings
    int valid_rate = 100;
    int beats_min = 1;
    int beats_max = 1;
    int hole_rate = 0;
    int hole_at = -1;
    int hole_gaps_max = 1;
    int pause_at = -1;
    int pause_cycles = 0;
    string phase = "start";

    // source: packets of random length from beats_min to beats_max
    int cycle = 0;
    int beat_index = 0;
    int packet_beats = 1;
    logic paused;

    assign paused = cycle + 1 >= pause_at && cycle + 1 < pause_at + pause_cycles;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            beat_index = 0;
            packet_beats = $urandom_range(beats_min, beats_max);
            rsp_in_tvalid <= 1'b0;
        end else begin
            if (rsp_in_tvalid && rsp_in_tready) begin
                beat_index++;
                if (beat_index == packet_beats) begin
                    beat_index = 0;
                    packet_beats = $urandom_range(beats_min, beats_max);
                end
                rsp_in_tvalid <= !paused && $urandom_range(1, 100) <= valid_rate;
            end else if (!rsp_in_tvalid) begin
                rsp_in_tvalid <= !paused && $urandom_range(1, 100) <= valid_rate;
            end
        end
        rsp_in_tdata <= {16{$urandom}};
        ctx_key <= {$urandom, $urandom, $urandom, $urandom};
        rsp_in_tkeep <= '1;
        rsp_in_tlast <= beat_index == packet_beats - 1;
    end

    // Gap requests: one user at a time asks, at random or at cycle hole_at, and lets go once
    // the issue stage has left it from one to hole_gaps_max gaps, as when several users are
    // starved at once.
    int gaps = 0;
    int request_gaps = 0;

    always @(posedge clk) begin
        if (rst) begin
            hole_req <= '0;
        end else if (hole_req != '0) begin
            if (iss_valid) begin
                gaps++;
                request_gaps--;
                if (request_gaps == 0) begin
                    hole_req <= '0;
                end
            end
        end else if (cycle == hole_at || $urandom_range(1, 100) <= hole_rate) begin
            hole_req <= 4'(1 << $urandom_range(0, 3));
            request_gaps = $urandom_range(1, hole_gaps_max);
        end
    end

    // last beats in handshake order, each marked once a gap has held it
    typedef struct {
        int   cycle;
        logic gapped;
    } last_t;

    last_t last_beats [$];
    last_t oldest;
    int    errors = 0;
    int    results = 0;
    int    gapped_lasts = 0;
    int    worst = 0;
    int    worst_gapped = 0;
    int    occupancy = 0;
    logic  ready_before = 1'b0;

    always @(posedge clk) begin
        int delay;
        if (rst) begin
            last_beats.delete();
            occupancy = 0;
        end else begin
            if (rsp_in_tvalid && rsp_in_tready && rsp_in_tlast) begin
                last_beats.push_back('{cycle, 1'b0});
            end
            if (hole_req != '0 && iss_valid && u_rsp_path.head_valid && u_rsp_path.head_last && !last_beats[$].gapped) begin
                last_beats[$].gapped = 1'b1;
                gapped_lasts++;
            end

            if (pkt_valid) begin
                if (last_beats.size() == 0) begin
                    $display("ERROR cycle %0d: packet result with no packet outstanding", cycle);
                    errors++;
                end else begin
                    oldest = last_beats.pop_front();
                    delay = cycle - oldest.cycle;
                    worst = delay > worst ? delay : worst;
                    if (oldest.gapped && delay > worst_gapped) begin
                        worst_gapped = delay;
                    end
                    if (delay > ResultMax) begin
                        $display("ERROR cycle %0d, %s: packet result %0d cycles after its last beat at the pins%s, bound %0d",
                                 cycle, phase, delay, oldest.gapped ? " behind a forced gap" : "", ResultMax);
                        errors++;
                    end
                    results++;
                end
            end

            // a cycle that leaves lane_ready unused never drops it
            if (ready_before && !iss_valid && !lane_ready) begin
                $display("ERROR cycle %0d, %s: lane_ready fell after a cycle with lane_ready high and no beat issued", cycle, phase);
                errors++;
            end

            // the data buffer never holds more beats than it has rows
            occupancy += int'(iss_valid) - int'(u_lane_array.expected_valid);
            if (occupancy > (LANES == 8 ? 5 : LANES)) begin
                $display("ERROR cycle %0d: %0d beats in the data buffer", cycle, occupancy);
                errors++;
            end
        end
        ready_before <= lane_ready && !rst;
    end

    // Issue wait. Beats issue in handshake order, and a beat that issues in cycle c shows
    // iss_valid in cycle c + 1. The wait is c less the handshake cycle, and each cycle of it
    // is logged with what held the beat.
    typedef struct {
        int    cycle;
        logic  first;
        logic  gapped;
        logic  throttled;
        string held_by;
    } taken_t;

    taken_t taken [$];
    taken_t issued;
    logic   next_first = 1'b1;
    int     headers = 0;
    int     header_wait_max = 0;
    int     beat_wait_max = 0;
    int     header_waits [HeaderWaitMax + 2];
    int     gap_waits = 0;
    int     throttle_waits = 0;
    int     gap_throttle_waits = 0;
    int     throttled_runs = 0;
    logic   taken_before = 1'b0;
    logic   gap_before = 1'b0;
    logic   throttle_before = 1'b0;

    always @(posedge clk) begin
        int    wait_cycles;
        string held_by;
        if (rst) begin
            if (taken.size() != 0) begin
                $display("ERROR cycle %0d, %s: reset with %0d beats taken and not issued", cycle, phase, taken.size());
                errors++;
            end
            taken.delete();
            next_first = 1'b1;
        end else begin
            // beat issued last cycle
            if (iss_valid) begin
                if (taken.size() == 0) begin
                    $display("ERROR cycle %0d: beat issued with none taken", cycle);
                    errors++;
                end else begin
                    issued = taken.pop_front();
                    wait_cycles = cycle - 1 - issued.cycle;
                    beat_wait_max = wait_cycles > beat_wait_max ? wait_cycles : beat_wait_max;
                    if (iss_first != issued.first) begin
                        $display("ERROR cycle %0d: beat taken at cycle %0d issued with iss_first %0b", cycle, issued.cycle, iss_first);
                        errors++;
                    end
                    if (issued.first) begin
                        headers++;
                        header_wait_max = wait_cycles > header_wait_max ? wait_cycles : header_wait_max;
                        header_waits[wait_cycles > HeaderWaitMax ? HeaderWaitMax + 1 : wait_cycles]++;
                        gap_waits += int'(issued.gapped);
                        throttle_waits += int'(issued.throttled);
                        gap_throttle_waits += int'(issued.gapped && issued.throttled);
                        if (wait_cycles > HeaderWaitMax) begin
                            $display("ERROR cycle %0d, %s, %0d lanes: header taken at cycle %0d issued at cycle %0d, %0d cycles later, bound %0d, held in %s",
                                     cycle, phase, LANES, issued.cycle, cycle - 1, wait_cycles, HeaderWaitMax, issued.held_by);
                            errors++;
                        end
                    end
                end
            end

            // oldest beat held last cycle
            if (taken.size() != 0 && taken[0].cycle < cycle) begin
                if (gap_before && throttle_before) begin
                    held_by = "forced gap, lane_ready low";
                end else if (gap_before) begin
                    held_by = "forced gap";
                end else if (throttle_before) begin
                    held_by = "lane_ready low";
                end else begin
                    held_by = "no gap, lane_ready high";
                end
                taken[0].gapped |= gap_before;
                taken[0].throttled |= throttle_before;
                taken[0].held_by = {taken[0].held_by, taken[0].held_by.len() == 0 ? "" : ", ",
                                    $sformatf("cycle %0d (%s)", cycle - 1, held_by)};
            end

            // beat taken this cycle
            if (rsp_in_tvalid && rsp_in_tready) begin
                taken.push_back('{cycle, next_first, 1'b0, 1'b0, ""});
                next_first = rsp_in_tlast;
                throttled_runs += int'(taken_before && !lane_ready);
            end
        end
        taken_before = rsp_in_tvalid && rsp_in_tready && !rst;
        gap_before = hole_req != '0 && iss_valid;
        throttle_before = !lane_ready;
    end

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic restart();
        valid_rate = 0;
        hole_at = -1;
        pause_at = -1;
        idle(40);
        rst = 1'b1;
        idle(3);
        rst = 1'b0;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        idle(4);
        rst = 1'b0;

        // Forced gap at full rate. Packets of one to eight beats come back to back, and one gap
        // is asked for at each cycle of a window in turn. The window spans the common period of
        // the throttle and the packet length, so the gap lands on every beat of a packet in
        // every phase of the throttle.
        for (int length = 1; length <= 8; length++) begin
            phase = $sformatf("gap sweep, %0d-beat packets", length);
            beats_min = length;
            beats_max = length;
            for (int offset = 0; offset < 64; offset++) begin
                restart();
                valid_rate = 100;
                hole_at = cycle + 40 + offset;
                idle(80);
            end
        end

        // Forced gap after a pause. The source stops for one to three cycles at each phase of
        // the throttle, and a gap is asked for in one of the cycles after it, so a header can
        // meet the gap while the gearbox still holds the words from before the pause.
        for (int pause = 1; pause <= 3; pause++) begin
            phase = $sformatf("gap after a %0d-cycle pause", pause);
            beats_min = 1;
            beats_max = 4;
            for (int offset = 0; offset < 16; offset++) begin
                for (int delay = 0; delay < 6; delay++) begin
                    restart();
                    valid_rate = 100;
                    pause_at = cycle + 40 + offset;
                    pause_cycles = pause;
                    hole_at = pause_at + pause - 1 + delay;
                    idle(80);
                end
            end
        end

        // random traffic and gaps
        phase = "random";
        restart();
        for (int step = 0; step < 40; step++) begin
            valid_rate = $urandom_range(30, 100);
            beats_min = 1;
            beats_max = $urandom_range(1, 8);
            hole_rate = $urandom_range(0, 30);
            hole_gaps_max = $urandom_range(1, 3);
            idle(500);
        end
        valid_rate = 0;
        hole_rate = 0;
        idle(60);

        if (last_beats.size() != 0) begin
            $display("ERROR %0d packets without a result", last_beats.size());
            errors++;
        end
        if (gapped_lasts == 0) begin
            $display("ERROR no forced gap held a last beat");
            errors++;
        end

        if (taken.size() != 0) begin
            $display("ERROR %0d beats taken and not issued", taken.size());
            errors++;
        end
        if (headers == 0 || gap_waits == 0) begin
            $display("ERROR %0d headers issued, %0d held by a forced gap", headers, gap_waits);
            errors++;
        end
        if (LANES < 8 && (throttle_waits == 0 || gap_throttle_waits == 0 || throttled_runs == 0)) begin
            $display("ERROR headers held by lane_ready %0d, by a gap and lane_ready %0d, back-to-back beats held by lane_ready %0d",
                     throttle_waits, gap_throttle_waits, throttled_runs);
            errors++;
        end

        $display("Issue wait at %0d lanes: %0d headers, %0d issued on arrival, %0d after 1 cycle, %0d after 2, %0d later. Held by a gap %0d, by lane_ready %0d, by both %0d. Back-to-back beats held by lane_ready %0d",
                 LANES, headers, header_waits[0], header_waits[1], header_waits[2], header_waits[3],
                 gap_waits, throttle_waits, gap_throttle_waits, throttled_runs);

        if (errors == 0) begin
            $display("PASS tb_issue_bound at %0d lanes: %0d packets, %0d gaps (%0d on a last beat), result at most %0d cycles after the last beat, %0d behind a gap, issue wait at most %0d cycles for a header and %0d for any beat",
                     LANES, results, gaps, gapped_lasts, worst, worst_gapped, header_wait_max, beat_wait_max);
        end else begin
            $display("FAIL tb_issue_bound at %0d lanes: %0d errors", LANES, errors);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "tb_issue_bound failed");
        end
    end

endmodule
