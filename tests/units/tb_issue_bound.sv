// Unit bench for rsp_path and lane_array together: the verdict bound through the issue stage, with forced gaps
module tb_issue_bound;

    parameter int LANES = 8;

    // A packet result may come this many cycles after its last beat's handshake at the pins. The
    // verdict follows a cycle later, so 12 gives the bound of 13 + (N - 1) from the header.
    localparam int ResultMax = LANES == 8 ? 10 : 12;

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
    string phase = "start";

    // source: packets of random length from beats_min to beats_max
    int cycle = 0;
    int beat_index = 0;
    int packet_beats = 1;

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
                rsp_in_tvalid <= $urandom_range(1, 100) <= valid_rate;
            end else if (!rsp_in_tvalid) begin
                rsp_in_tvalid <= $urandom_range(1, 100) <= valid_rate;
            end
        end
        rsp_in_tdata <= {16{$urandom}};
        ctx_key <= {$urandom, $urandom, $urandom, $urandom};
        rsp_in_tkeep <= '1;
        rsp_in_tlast <= beat_index == packet_beats - 1;
    end

    // Gap requests: one user at a time asks, at random or at cycle hole_at, and lets go once
    // the issue stage has left its gap.
    int gaps = 0;

    always @(posedge clk) begin
        if (rst) begin
            hole_req <= '0;
        end else if (hole_req != '0) begin
            if (iss_valid) begin
                hole_req <= '0;
                gaps++;
            end
        end else if (cycle == hole_at || $urandom_range(1, 100) <= hole_rate) begin
            hole_req <= 4'(1 << $urandom_range(0, 3));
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

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic restart();
        valid_rate = 0;
        hole_at = -1;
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

        // Forced gap on a last beat. Packets of one to five beats come at full rate, and one gap
        // is asked for at each cycle of a window in turn, so that it lands on every phase of the
        // throttle.
        for (int length = 1; length <= 5; length++) begin
            phase = $sformatf("gap sweep, %0d-beat packets", length);
            beats_min = length;
            beats_max = length;
            for (int offset = 0; offset < 24; offset++) begin
                restart();
                valid_rate = 100;
                hole_at = cycle + 40 + offset;
                idle(80);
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

        if (errors == 0) begin
            $display("PASS tb_issue_bound at %0d lanes: %0d packets, %0d gaps (%0d on a last beat), result at most %0d cycles after the last beat, %0d behind a gap",
                     LANES, results, gaps, gapped_lasts, worst, worst_gapped);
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
