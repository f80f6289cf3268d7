// Context store: lookups against background reads, writes, gaps and resets
module tb_ctx_store;
    timeunit 1ps;
    timeprecision 1ps;

    localparam int Period = 888;

    logic         core_ck = 1'b0;
    logic         core_rst = 1'b1;
    logic         lk_valid = 1'b0;
    logic [5:0]   lk_stream = '0;
    logic [127:0] ctx_key;
    logic         sw_req = 1'b0;
    logic [5:0]   sw_stream = '0;
    logic         sw_gnt;
    logic         sw_valid;
    logic [31:0]  sw_timeout;
    logic         wr_req = 1'b0;
    logic [5:0]   wr_stream = '0;
    logic [159:0] wr_data = '0;
    logic         wr_ack;
    logic         wr_err;
    logic         core_ready = 1'b0;
    logic         hole_req;

    ctx_store u_dut (
        .core_ck    (core_ck),
        .core_rst   (core_rst),
        .lk_valid   (lk_valid),
        .lk_stream  (lk_stream),
        .ctx_key    (ctx_key),
        .sw_req     (sw_req),
        .sw_stream  (sw_stream),
        .sw_gnt     (sw_gnt),
        .sw_valid   (sw_valid),
        .sw_timeout (sw_timeout),
        .wr_req     (wr_req),
        .wr_stream  (wr_stream),
        .wr_data    (wr_data),
        .wr_ack     (wr_ack),
        .wr_err     (wr_err),
        .core_ready (core_ready),
        .hole_req   (hole_req)
    );

    always #(Period / 2) core_ck = !core_ck;

    // reference rows and bench state
    logic [159:0] rows [64];
    int           errors = 0;
    int           cycle = 0;
    int           lookups = 0;
    int           sweeps = 0;
    int           writes_ok = 0;
    int           writes_err = 0;
    int           orphans_landed = 0;
    int           gaps = 0;

    // lookup traffic: a load figure in percent, and the gap the response
    // path makes two cycles after it sees hole_req
    int           lookup_load = 50;
    int           lookup_load_steps [4] = '{20, 60, 95, 100};
    int           gap_delay = -1;
    int           busy_run = 0;
    logic         key_due = 1'b0;
    logic [127:0] key_expected;

    // sweeper
    int           sweep_wait = 0;
    logic         timeout_due = 1'b0;
    logic [31:0]  timeout_expected;
    logic         sweep_enable = 1'b1;
    logic         sw_granted = 1'b0;

    // writer: a four-phase master, and a write whose request was withdrawn
    typedef enum {WrIdle, WrWait, WrDrop, WrOrphan} wr_state_t;
    wr_state_t    wr_state = WrIdle;
    int           wr_wait = 0;
    logic         wr_written = 1'b0;
    logic         wr_unready = 1'b0;
    logic         wr_ready_seen = 1'b0;
    logic         orphan_live = 1'b0;
    logic [5:0]   orphan_stream;
    logic [159:0] orphan_data;
    logic         writes_enable = 1'b1;
    logic         orphan_enable = 1'b0;
    logic         core_rst_seen = 1'b0;

    always @(negedge core_ck) begin
        if (!core_rst) begin
            cycle++;
        end

        // registered outputs from the last edge
        if (key_due && ctx_key !== key_expected) begin
            $display("ERROR %0d: ctx_key %h, expected %h", cycle, ctx_key, key_expected);
            errors++;
        end
        if (timeout_due != sw_valid) begin
            $display("ERROR %0d: sw_valid %b, expected %b", cycle, sw_valid, timeout_due);
            errors++;
        end else if (timeout_due && sw_timeout !== timeout_expected) begin
            $display("ERROR %0d: sw_timeout %h, expected %h", cycle, sw_timeout, timeout_expected);
            errors++;
        end
        key_due = 1'b0;
        timeout_due = 1'b0;

        // the sweeper drops its request after the grant
        if (sw_granted) begin
            sw_req = 1'b0;
            sw_granted = 1'b0;
        end

        // hole_req only after 16 cycles of lookups, and gone after a gap
        if (hole_req && busy_run < 16) begin
            $display("ERROR %0d: hole_req after %0d busy cycles", cycle, busy_run);
            errors++;
        end

        // writer handshake, with the answer checked as it arrives
        case (wr_state)
            WrIdle: begin
                if (writes_enable && !wr_ack && !core_rst && $urandom_range(15) == 0) begin
                    wr_req = 1'b1;
                    wr_stream = 6'($urandom);
                    wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
                    wr_written = 1'b0;
                    wr_unready = !core_ready;
                    wr_ready_seen = core_ready;
                    wr_wait = 0;
                    wr_state = WrWait;
                end
            end
            WrWait: begin
                wr_wait++;
                wr_unready = wr_unready || !core_ready || core_rst;
                wr_ready_seen = wr_ready_seen || (core_ready && !core_rst);
                if (wr_ack) begin
                    if (wr_err && wr_written) begin
                        $display("ERROR %0d: SLVERR for a write that landed", cycle);
                        errors++;
                    end
                    if (wr_err && !wr_unready) begin
                        $display("ERROR %0d: SLVERR with the core ready", cycle);
                        errors++;
                    end
                    if (!wr_err && !wr_ready_seen) begin
                        $display("ERROR %0d: write done while the core was never ready", cycle);
                        errors++;
                    end
                    if (!wr_err && !wr_written) begin
                        $display("ERROR %0d: write acknowledged but not written", cycle);
                        errors++;
                    end
                    if (wr_err) begin
                        writes_err++;
                    end else begin
                        writes_ok++;
                    end
                    wr_req = 1'b0;
                    wr_state = WrDrop;
                end else if (orphan_enable && $urandom_range(7) == 0) begin
                    // cfg reset: the request falls, the data changes
                    wr_req = 1'b0;
                    orphan_live = !wr_written;
                    orphan_stream = wr_stream;
                    orphan_data = wr_data;
                    wr_data = '0;
                    wr_wait = 0;
                    wr_state = WrOrphan;
                end else if (wr_wait > 200) begin
                    $display("ERROR %0d: write not answered", cycle);
                    errors++;
                    wr_wait = 0;
                end
            end
            WrDrop: begin
                if (!wr_ack) begin
                    wr_state = WrIdle;
                end
            end
            default: begin
                // a cfg reset lasts at least eight core cycles
                wr_wait++;
                if (wr_wait >= 8 && !wr_ack) begin
                    wr_state = WrIdle;
                end
            end
        endcase

        // core readiness: low in reset and for a while after it
        if (core_rst) begin
            core_ready = 1'b0;
        end else if (!core_ready && $urandom_range(15) == 0) begin
            core_ready = 1'b1;
        end else if (core_ready && $urandom_range(2000) == 0) begin
            core_ready = 1'b0;
        end

        // sweeper: request held until granted
        if (core_rst) begin
            sw_req = 1'b0;
        end else if (sw_req) begin
            sweep_wait++;
            if (sweep_wait > 48) begin
                $display("ERROR %0d: sweeper read waited %0d cycles", cycle, sweep_wait);
                errors++;
                sweep_wait = 0;
            end
        end else if (sweep_enable && $urandom_range(3) == 0) begin
            sw_req = 1'b1;
            sw_stream = 6'($urandom);
            sweep_wait = 0;
        end

        // lookups, with the gap asked for by hole_req
        if (hole_req && gap_delay < 0) begin
            gap_delay = 2;
        end
        if (core_rst) begin
            lk_valid = 1'b0;
        end else if (gap_delay == 0) begin
            lk_valid = 1'b0;
            gaps++;
        end else begin
            lk_valid = $urandom_range(99) < lookup_load;
        end
        if (gap_delay >= 0) begin
            gap_delay--;
        end
        lk_stream = 6'($urandom);
        busy_run = lk_valid ? busy_run + 1 : 0;

        // combinational answers for this cycle
        #1;
        if (sw_gnt && (lk_valid || !sw_req)) begin
            $display("ERROR %0d: sw_gnt with lookup %b or without request", cycle, lk_valid);
            errors++;
        end
        if (u_dut.ram_we) begin
            if (lk_valid) begin
                $display("ERROR %0d: write in a lookup cycle", cycle);
                errors++;
            end
            if (wr_state == WrWait && !wr_written && u_dut.ram_addr == wr_stream && u_dut.ram_wdata == {96'b0, wr_data}) begin
                wr_written = 1'b1;
            end else if (orphan_live && u_dut.ram_addr == orphan_stream && u_dut.ram_wdata == {96'b0, orphan_data}) begin
                orphan_live = 1'b0;
                orphans_landed++;
            end else begin
                $display("ERROR %0d: unexpected write of row %0d", cycle, u_dut.ram_addr);
                errors++;
            end
            rows[u_dut.ram_addr] = u_dut.ram_wdata[159:0];
        end
        if (lk_valid) begin
            key_due = 1'b1;
            key_expected = rows[lk_stream][127:0];
            lookups++;
        end
        if (sw_gnt) begin
            sw_granted = 1'b1;
        end
        if (sw_gnt && !core_rst) begin
            timeout_due = 1'b1;
            timeout_expected = rows[sw_stream][159:128];
            sweeps++;
        end
    end

    task automatic run(input int cycles);
        repeat (cycles) @(posedge core_ck);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // reset, then fill every row with no other traffic
        sweep_enable = 1'b0;
        lookup_load = 0;
        writes_enable = 1'b0;
        run(10);
        core_rst = 1'b0;
        run(20);
        for (int row = 0; row < 64; row++) begin
            @(negedge core_ck);
            while (wr_state != WrIdle || wr_ack || !core_ready) begin
                @(negedge core_ck);
            end
            #2;
            wr_req = 1'b1;
            wr_stream = 6'(row);
            wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
            wr_written = 1'b0;
            wr_unready = 1'b0;
            wr_ready_seen = 1'b1;
            wr_wait = 0;
            wr_state = WrWait;
        end
        run(20);
        if (writes_ok < 64) begin
            $display("ERROR: fill wrote %0d rows", writes_ok);
            errors++;
        end

        // mixed traffic at several loads
        sweep_enable = 1'b1;
        writes_enable = 1'b1;
        foreach (lookup_load_steps[i]) begin
            lookup_load = lookup_load_steps[i];
            run(3000);
        end

        // withdrawn writes
        orphan_enable = 1'b1;
        lookup_load = 90;
        run(4000);
        orphan_enable = 1'b0;

        // core resets in traffic
        for (int round = 0; round < 20; round++) begin
            run(100 + $urandom_range(200));
            @(negedge core_ck);
            core_rst = 1'b1;
            run(8 + $urandom_range(8));
            @(negedge core_ck);
            core_rst = 1'b0;
        end
        lookup_load = 30;
        run(500);

        if (lookups < 5000 || sweeps < 1000 || writes_ok < 300 || writes_err < 5 || gaps < 20 || orphans_landed < 3) begin
            $display("ERROR: thin coverage: %0d lookups, %0d sweeps, %0d writes, %0d refused, %0d gaps, %0d withdrawn writes landed", lookups, sweeps, writes_ok, writes_err, gaps, orphans_landed);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_ctx_store: %0d lookups, %0d sweeps, %0d writes, %0d refused, %0d gaps, %0d withdrawn writes landed", lookups, sweeps, writes_ok, writes_err, gaps, orphans_landed);
        end else begin
            $display("FAIL tb_ctx_store: %0d errors", errors);
        end
        $finish;
    end

endmodule
