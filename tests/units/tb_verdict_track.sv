// Unit bench for verdict_track and latency_bin: records, histogram and mismatch updates
module tb_verdict_track;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    initial begin
        #400000;
        $fatal(1, "tb_verdict_track timed out");
    end

    logic        iss_valid;
    logic        iss_first;
    logic [5:0]  iss_stream;
    logic [23:0] iss_seq;
    logic        read_configured;
    logic        cm_valid;
    logic        cm_match;
    logic [31:0] cm_latency;
    logic        hist_valid;
    logic [5:0]  hist_stream;
    logic [3:0]  hist_bin;
    logic        pkt_valid;
    logic [31:0] pkt_mismatch;
    logic        stat_valid;
    logic [5:0]  stat_stream;
    logic [31:0] stat_mismatch;
    logic        rec_valid;
    logic [63:0] rec_data;

    verdict_track u_dut (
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

    int errors = 0;

    function automatic int reference_bin(input longint unsigned latency);
        int p;
        p = -1;
        for (int i = 0; i < 32; i++) begin
            if (latency[i]) begin
                p = i;
            end
        end
        if (p - 4 < 0) begin
            return 0;
        end
        return p - 4 > 15 ? 15 : p - 4;
    endfunction

    // latency_bin at every power-of-two boundary
    logic [31:0] probe;
    logic [3:0]  probe_bin;

    latency_bin u_probe (
        .latency (probe),
        .bin     (probe_bin)
    );

    task automatic check_bin(input longint unsigned value);
        probe = 32'(value);
        #0.1;
        if (int'(probe_bin) != reference_bin(value)) begin
            $display("ERROR latency_bin(%0d) = %0d, expected %0d", value, probe_bin, reference_bin(value));
            errors++;
        end
    endtask

    // one packet as the reference sees it
    typedef struct {
        int          stream;
        int          seq;
        logic        configured;
        logic        matched;
        longint      latency;
        longint      mismatch;
        int          issue_cycle;
        int          last_cycle;
    } packet_t;

    packet_t issued [$];
    packet_t committed [$];
    packet_t finished [$];
    packet_t recorded [$];
    int cycle = 0;
    int header_rate = 60;
    int beats_max = 3;
    int extra_max = 0;

    // issue stage, the configured bit a cycle after each header and commit
    // results two cycles after it
    int beats_left = 0;
    packet_t current;
    logic    header_configured;
    packet_t commit_line [2];
    logic    commit_valid [2];

    always @(posedge clk) begin
        logic issue;
        logic first;
        int width;
        cycle <= cycle + 1;
        issue = 1'b0;
        first = 1'b0;
        if (!rst) begin
            if (beats_left > 0) begin
                issue = $urandom_range(0, 3) != 0;
            end else if ($urandom_range(1, 100) <= header_rate) begin
                issue = 1'b1;
                first = 1'b1;
                beats_left = $urandom_range(1, beats_max);
                current.stream = $urandom_range(0, 63);
                current.seq = $urandom_range(0, 24'hFFFFFF);
                current.configured = $urandom_range(0, 4) != 0;
                current.matched = current.configured && $urandom_range(0, 2) != 0;
                width = $urandom_range(0, 32);
                current.latency = width == 0 ? 0 : longint'({$urandom} >> (32 - width));
                // an unconfigured packet gets a nonzero count here, which its record must not show
                current.mismatch = current.configured ? 0 : longint'($urandom_range(0, 9));
                if (current.configured && $urandom_range(0, 1) == 0) begin
                    case ($urandom_range(0, 3))
                        0: current.mismatch = longint'($urandom);
                        1: current.mismatch = longint'($urandom_range(1, 16'hFFFF)) << 16;
                        default: current.mismatch = longint'($urandom_range(1, 70000));
                    endcase
                end
                current.issue_cycle = cycle + 1;
                committed.push_back(current);
            end
            if (issue) begin
                beats_left--;
                if (beats_left == 0) begin
                    current.last_cycle = cycle + 1;
                    finished.push_back(current);
                end
            end
        end
        iss_valid <= issue;
        iss_first <= first;
        if (first) begin
            iss_stream <= 6'(current.stream);
            iss_seq <= 24'(current.seq);
            header_configured <= current.configured;
        end
        // a don't-care value in any cycle but the one after a header
        read_configured <= iss_valid && iss_first ? header_configured : 1'($urandom);
        commit_valid[0] <= first;
        commit_line[0] <= current;
        commit_valid[1] <= commit_valid[0];
        commit_line[1] <= commit_line[0];
        cm_valid <= commit_valid[1] && commit_line[1].configured;
        cm_match <= commit_line[1].matched || !commit_line[1].configured;
        cm_latency <= commit_line[1].matched ? 32'(commit_line[1].latency) : 32'($urandom);
    end

    // lane array stand-in: a result per packet, in order, at L+8 or later
    int last_result = 0;

    always @(posedge clk) begin
        int when;
        pkt_valid <= 1'b0;
        if (!rst && finished.size() != 0) begin
            when = finished[0].last_cycle + 8 + (extra_max == 0 ? 0 : $urandom_range(0, extra_max));
            if (when <= cycle + 1 && cycle + 1 > last_result) begin
                pkt_valid <= 1'b1;
                pkt_mismatch <= 32'(finished[0].mismatch);
                last_result <= cycle + 1;
                recorded.push_back(finished[0]);
                void'(finished.pop_front());
            end
        end
    end

    // expected outputs
    int hist_due [$];
    int records = 0;
    int hist_updates = 0;
    int stat_updates = 0;
    int status_seen [4];
    packet_t stat_expected [$];

    always @(posedge clk) begin
        packet_t p;
        logic [63:0] expected;
        int status;
        if (!rst) begin
            // histogram update in I+3 for each matched header
            if (hist_valid) begin
                while (committed.size() != 0 && !committed[0].matched) begin
                    void'(committed.pop_front());
                end
                if (committed.size() == 0) begin
                    $display("ERROR histogram update without a matched header");
                    errors++;
                end else begin
                    p = committed[0];
                    void'(committed.pop_front());
                    if (cycle != p.issue_cycle + 3) begin
                        $display("ERROR histogram update in I+%0d", cycle - p.issue_cycle);
                        errors++;
                    end
                    if (int'(hist_stream) != p.stream || int'(hist_bin) != reference_bin(longint'(unsigned'(32'(p.latency))))) begin
                        $display("ERROR histogram update (%0d, %0d), expected (%0d, %0d)", hist_stream, hist_bin, p.stream, reference_bin(p.latency));
                        errors++;
                    end
                    hist_updates++;
                end
            end

            // record in the cycle of the packet result
            if (rec_valid != pkt_valid) begin
                $display("ERROR rec_valid and pkt_valid differ");
                errors++;
            end
            if (pkt_valid) begin
                p = recorded[0];
                void'(recorded.pop_front());
                if (!p.configured) begin
                    status = 3;
                end else if (!p.matched) begin
                    status = 2;
                end else begin
                    status = p.mismatch != 0 ? 1 : 0;
                end
                expected = {2'(status), 6'(p.stream), 24'(p.seq),
                            p.configured ? (p.mismatch > 65535 ? 16'hFFFF : 16'(p.mismatch)) : 16'h0,
                            p.matched ? (p.latency > 65535 ? 16'hFFFF : 16'(p.latency)) : 16'h0};
                if (rec_data != expected) begin
                    $display("ERROR record %h, expected %h", rec_data, expected);
                    errors++;
                end
                status_seen[status]++;
                records++;
                if (p.matched) begin
                    stat_expected.push_back(p);
                end
            end

            // mismatch add one cycle after the record
            if (stat_valid) begin
                if (stat_expected.size() == 0) begin
                    $display("ERROR mismatch add without a matched packet");
                    errors++;
                end else begin
                    p = stat_expected[0];
                    void'(stat_expected.pop_front());
                    if (int'(stat_stream) != p.stream || 64'(stat_mismatch) != 64'(p.mismatch)) begin
                        $display("ERROR mismatch add (%0d, %0d), expected (%0d, %0d)", stat_stream, stat_mismatch, p.stream, p.mismatch);
                        errors++;
                    end
                    stat_updates++;
                end
            end
            if (stat_expected.size() > 1) begin
                $display("ERROR mismatch add missing");
                errors++;
            end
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
        check_bin(0);
        for (int k = 0; k < 32; k++) begin
            check_bin(longint'(1) << k);
            check_bin((longint'(1) << k) - 1);
            check_bin((longint'(1) << k) + 1);
        end
        check_bin(64'hFFFF_FFFF);
        for (int i = 0; i < 2000; i++) begin
            check_bin(longint'($urandom));
        end

        idle(4);
        rst = 1'b0;
        for (int phase = 0; phase < 30; phase++) begin
            header_rate = $urandom_range(10, 100);
            beats_max = $urandom_range(1, 5);
            extra_max = $urandom_range(0, 1) * $urandom_range(0, 6);
            idle(300);
        end
        header_rate = 0;
        idle(60);
        if (recorded.size() != 0 || finished.size() != 0) begin
            $display("ERROR packets left without a record");
            errors++;
        end
        if (status_seen[0] == 0 || status_seen[1] == 0 || status_seen[2] == 0 || status_seen[3] == 0) begin
            $display("ERROR a status never occurred");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_verdict_track: %0d records (%0d pass, %0d corrupt, %0d unknown, %0d unconfigured), %0d histogram and %0d mismatch updates",
                     records, status_seen[0], status_seen[1], status_seen[2], status_seen[3], hist_updates, stat_updates);
        end else begin
            $display("FAIL tb_verdict_track: %0d errors", errors);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "tb_verdict_track failed");
        end
    end

endmodule
