// Beat compare: random beats and framing against a model count, then two
// packets near and over 2^32 mismatched bits for the saturation
module tb_compare;
    timeunit 1ps;
    timeprecision 1ps;

    localparam int Period = 888;
    localparam longint Limit = 64'hFFFF_FFFF;

    logic         core_ck = 1'b0;
    logic         core_rst = 1'b1;
    logic         beat_valid = 1'b0;
    logic         beat_first = 1'b0;
    logic         beat_last = 1'b0;
    logic [511:0] data = '0;
    logic [63:0]  keep = '0;
    logic [511:0] expected = '0;
    logic         pkt_valid;
    logic [31:0]  pkt_mismatch;

    compare u_dut (
        .core_ck      (core_ck),
        .core_rst     (core_rst),
        .scan_en      (1'b0),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_last    (beat_last),
        .data         (data),
        .keep         (keep),
        .expected     (expected),
        .pkt_valid    (pkt_valid),
        .pkt_mismatch (pkt_mismatch)
    );

    always #(Period / 2) core_ck = !core_ck;

    longint results [$];
    longint count = 0;
    int     errors = 0;
    int     checked = 0;

    function automatic int masked_ones(logic [511:0] x, logic [63:0] mask);
        int n = 0;
        for (int i = 0; i < 512; i++) begin
            n += int'(x[i] && mask[i / 8]);
        end
        return n;
    endfunction

    // a result is seen two cycles after its last beat
    always @(negedge core_ck) begin
        if (!core_rst && pkt_valid) begin
            if (results.size() == 0) begin
                errors++;
                $display("ERROR result %0d with no packet outstanding", pkt_mismatch);
            end else begin
                longint want;
                want = results.pop_front();
                checked++;
                if (longint'(pkt_mismatch) != want) begin
                    errors++;
                    $display("ERROR packet count %0d, expected %0d", pkt_mismatch, want);
                end
            end
        end
    end

    task automatic send(logic first, logic last, logic [511:0] x, logic [511:0] e, logic [63:0] k);
        @(negedge core_ck);
        beat_valid = 1'b1;
        beat_first = first;
        beat_last = last;
        data = x;
        expected = e;
        keep = k;
        if (first) begin
            count = 0;
        end
        count += longint'(masked_ones(x ^ e, k));
        if (count > Limit) begin
            count = Limit;
        end
        if (last) begin
            results.push_back(count);
        end
    endtask

    task automatic idle();
        @(negedge core_ck);
        beat_valid = 1'b0;
        beat_first = 1'($urandom);
        beat_last = 1'($urandom);
        data = {16{$urandom}};
        keep = {$urandom, $urandom};
    endtask

    // every bit wrong in the full beats, counted here without the model loop
    task automatic long_packet(longint full_beats, int extra_bits);
        for (longint b = 0; b < full_beats; b++) begin
            @(negedge core_ck);
            beat_valid = 1'b1;
            beat_first = b == 0;
            beat_last = 1'b0;
            data = '1;
            expected = '0;
            keep = '1;
        end
        count = full_beats * 512;
        @(negedge core_ck);
        beat_first = 1'b0;
        beat_last = 1'b1;
        data = '0;
        for (int i = 0; i < extra_bits; i++) begin
            data[i] = 1'b1;
        end
        count += longint'(extra_bits);
        results.push_back(count > Limit ? Limit : count);
    endtask

    initial begin
        int seed;
        int beats;
        logic [511:0] x;
        logic [511:0] e;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        repeat (4) @(negedge core_ck);
        core_rst = 1'b0;

        // random packets, back to back and with gaps
        for (int p = 0; p < 20000; p++) begin
            beats = $urandom_range(1, 6);
            for (int b = 0; b < beats; b++) begin
                while ($urandom_range(3) == 0) begin
                    idle();
                end
                e = {16{$urandom}};
                x = e ^ ({16{$urandom}} & {16{$urandom}} & {16{$urandom}});
                if ($urandom_range(9) == 0) begin
                    x = ~e;
                end
                send(b == 0, b == beats - 1, x, e, $urandom_range(3) == 0 ? {$urandom, $urandom} : '1);
            end
        end

        // just under the limit, over it, and a count from zero again
        long_packet(64'd8388607, 510);
        long_packet(64'd8388608, 5);
        send(1'b1, 1'b1, '1, '0, 64'h1);
        idle();
        repeat (4) @(negedge core_ck);

        if (results.size() != 0) begin
            errors++;
            $display("ERROR %0d packets without a result", results.size());
        end
        if (errors == 0) begin
            $display("PASS tb_compare: %0d packets, saturation at 2^32 - 1", checked);
        end else begin
            $display("FAIL tb_compare: %0d errors", errors);
        end
        $finish;
    end

endmodule
