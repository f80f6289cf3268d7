// Unit bench for the sweeper: walk order, handshakes, pauses, pending-loss room, gap requests and their spacing
`timescale 1ns / 1ps

module tb_sweeper;

    logic core_ck = 1'b0;

    always #5 core_ck = !core_ck;

    logic         core_rst;
    logic         time_valid;
    logic         core_ready;
    logic [63:0]  configured;
    logic [255:0] pend_count;
    logic         ctx_req;
    logic [5:0]   ctx_stream;
    logic         ctx_gnt;
    logic         ctx_valid;
    logic [31:0]  ctx_timeout;
    logic [5:0]   sw_stream;
    logic [15:0]  sw_valid_bits;
    logic         pr_valid;
    logic         pr_ready;
    logic [5:0]   pr_stream;
    logic [3:0]   pr_slot;
    logic [31:0]  pr_timeout;
    logic         pr_done;
    logic         probe_busy;
    logic         hole_req;

    sweeper dut (.*);

    // table and context as the sweeper sees them
    logic [15:0] valid_bits [64];
    logic [31:0] timeouts [64];
    bit          ready_random;
    bit          bits_static;
    bit          ready_force_low;
    bit          full_load = 1'b0;

    assign sw_valid_bits = valid_bits[sw_stream];

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // context store: grant after a short random wait, data the cycle after
    int  grant_wait;
    bit  grant_pending;
    bit  grant_block = 1'b0;

    always @(posedge core_ck) begin
        if (core_rst) begin
            ctx_gnt <= 1'b0;
            ctx_valid <= 1'b0;
            grant_pending = 1'b0;
        end else begin
            ctx_valid <= ctx_gnt;
            ctx_timeout <= timeouts[ctx_stream];
            ctx_gnt <= 1'b0;
            // Under a full response load the store's slot is refused 16
            // times, asks for a gap 17 cycles after the request and grants
            // in the gap.
            if (ctx_req && !ctx_gnt && !grant_pending) begin
                grant_pending = 1'b1;
                grant_wait = full_load ? 17 : $urandom_range(0, 3);
            end
            if (grant_pending && !grant_block) begin
                if (grant_wait == 0) begin
                    ctx_gnt <= 1'b1;
                    grant_pending = 1'b0;
                end else begin
                    grant_wait--;
                end
            end
        end
    end

    // table: probe taken, committed two cycles later
    logic [1:0] done_pipe;

    always @(posedge core_ck) begin
        if (core_rst) begin
            done_pipe <= '0;
        end else begin
            done_pipe <= {done_pipe[0], pr_valid && pr_ready};
        end
    end

    assign pr_done = done_pipe[1];

    // under a full response load a probe gets only the gap that it asked for
    logic gap_next;

    always @(posedge core_ck) begin
        gap_next <= hole_req;
    end

    always @(negedge core_ck) begin
        if (full_load) begin
            pr_ready <= gap_next;
        end else begin
            pr_ready <= !ready_force_low && (!ready_random || $urandom_range(0, 3) != 0);
        end
    end

    // protocol checks and the list of probes
    typedef struct {
        int stream;
        int slot;
    } probe_t;

    probe_t taken [$];
    int     in_flight = 0;
    int     refused_run = 0;
    int     hold_left = 0;
    int     read_wait = 0;
    bit     hole_before = 1'b0;
    bit     read_forced = 1'b0;
    int     last_ask = -1000;
    int     asks = 0;
    int     ask_gap_min = 1000000;
    int     context_reads = 0;
    bit     held_valid = 1'b0;
    logic [5:0]  held_stream;
    logic [3:0]  held_slot;
    logic [31:0] held_timeout;
    bit     request_held = 1'b0;
    bit     request_before = 1'b0;
    bit     paused_before = 1'b0;
    logic [5:0]  request_stream;

    always @(posedge core_ck) begin
        cycle++;
        if (!core_rst) begin
            if (pr_valid) begin
                if (in_flight != 0) begin
                    fail("probe offered while one is in flight");
                end
                if (pend_count[4*pr_stream +: 4] > 4'd10) begin
                    fail($sformatf("probe of stream %0d with %0d pending losses", pr_stream, pend_count[4*pr_stream +: 4]));
                end
                if (!time_valid || !core_ready) begin
                    fail("probe offered during a pause");
                end
                if (bits_static && !valid_bits[pr_stream][pr_slot]) begin
                    fail($sformatf("probe of an empty slot %0d/%0d", pr_stream, pr_slot));
                end
                if (pr_timeout != timeouts[pr_stream]) begin
                    fail("probe carries the wrong timeout");
                end
            end
            if (held_valid && (!pr_valid || pr_stream != held_stream || pr_slot != held_slot || pr_timeout != held_timeout)) begin
                if (pr_valid || (time_valid && core_ready && pend_count[4*held_stream +: 4] <= 4'd10)) begin
                    fail("refused probe changed");
                end
            end
            if (probe_busy !== (in_flight != 0)) begin
                fail($sformatf("probe_busy %b with %0d in flight", probe_busy, in_flight));
            end
            if (request_held && (!ctx_req || ctx_stream != request_stream)) begin
                fail("timeout request dropped or changed before its grant");
            end
            // the walk decides a cycle ahead, so a pause stops requests from its second cycle
            if (ctx_req && !request_before && paused_before) begin
                fail("timeout read started during a pause");
            end
            if (ctx_req && !configured[ctx_stream]) begin
                fail($sformatf("timeout read of unconfigured stream %0d", ctx_stream));
            end
            // a gap request needs 16 refusals and 64 cycles since the last forced gap
            if (hole_req !== (refused_run >= 16 && hold_left == 0)) begin
                fail($sformatf("hole_req %b after %0d refused cycles, %0d cycles of hold left", hole_req, refused_run, hold_left));
            end
            // the context store would ask 17 cycles after a new timeout read
            if (ctx_req && !request_before && hold_left > 17) begin
                fail($sformatf("timeout read started with %0d cycles of hold left", hold_left));
            end

            if (pr_valid && pr_ready) begin
                taken.push_back('{int'(pr_stream), int'(pr_slot)});
                in_flight++;
            end
            if (pr_done) begin
                in_flight--;
            end
            // forced gaps: a probe taken after 16 refusals, a timeout read
            // granted after 17 cycles (counted when its data returns)
            if ((pr_valid && pr_ready && refused_run >= 16) || (ctx_valid && read_forced)) begin
                hold_left = 63;
            end else if (hold_left > 0) begin
                hold_left--;
            end
            if (ctx_valid) begin
                read_forced = 1'b0;
            end
            if (ctx_gnt) begin
                read_forced = read_wait >= 17;
            end

            // gap requests of both kinds, spaced by at least 64 cycles
            if ((hole_req && !hole_before) || (full_load && ctx_req && read_wait == 17)) begin
                if (cycle - last_ask < ask_gap_min) begin
                    ask_gap_min = cycle - last_ask;
                end
                if (cycle - last_ask < 64) begin
                    fail($sformatf("gap requests %0d cycles apart", cycle - last_ask));
                end
                last_ask = cycle;
                asks++;
            end
            hole_before = hole_req;
            read_wait = (ctx_req && !ctx_gnt) ? read_wait + 1 : 0;

            refused_run = (pr_valid && !pr_ready) ? refused_run + 1 : 0;
            held_valid = pr_valid && !pr_ready;
            held_stream = pr_stream;
            held_slot = pr_slot;
            held_timeout = pr_timeout;
            request_held = ctx_req && !ctx_gnt;
            request_before = ctx_req;
            paused_before = !time_valid || !core_ready;
            request_stream = ctx_stream;
            if (ctx_gnt) begin
                context_reads++;
            end
        end
    end

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge core_ck);
        end
        #1;
    endtask

    // one full sweep from stream 0, slots in order
    task automatic expect_sweep(input string name);
        probe_t expected [$];
        int     start;

        for (int s = 0; s < 64; s++) begin
            if (configured[s] && timeouts[s] != 0) begin
                for (int q = 0; q < 16; q++) begin
                    if (valid_bits[s][q]) begin
                        expected.push_back('{s, q});
                    end
                end
            end
        end
        start = -1;
        for (int i = 0; i < taken.size(); i++) begin
            if (start < 0 && taken[i].stream == expected[0].stream && taken[i].slot == expected[0].slot) begin
                start = i;
            end
        end
        if (start < 0 || taken.size() < start + expected.size()) begin
            fail($sformatf("%s: %0d probes, expected a sweep of %0d", name, taken.size(), expected.size()));
            return;
        end
        for (int i = 0; i < expected.size(); i++) begin
            if (taken[start + i].stream != expected[i].stream || taken[start + i].slot != expected[i].slot) begin
                fail($sformatf("%s: probe %0d is %0d/%0d, expected %0d/%0d", name, i,
                               taken[start + i].stream, taken[start + i].slot, expected[i].stream, expected[i].slot));
                return;
            end
        end
    endtask

    initial begin
        int seed;
        int probes_before;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        core_rst = 1'b1;
        time_valid = 1'b1;
        core_ready = 1'b1;
        pend_count = '0;
        ready_random = 1'b0;
        ready_force_low = 1'b0;
        bits_static = 1'b1;
        for (int s = 0; s < 64; s++) begin
            configured[s] = (s % 5) != 3;
            timeouts[s] = (s % 7 == 2) ? 32'd0 : 32'(100 + s);
            valid_bits[s] = 16'($urandom);
        end
        valid_bits[0] = 16'h8001;
        valid_bits[1] = 16'h0000;
        idle(4);
        core_rst = 1'b0;

        // a whole sweep with a ready table, then another with a busy one
        idle(2500);
        expect_sweep("ready table");
        taken.delete();
        ready_random = 1'b1;
        idle(5000);
        expect_sweep("busy table");
        ready_random = 1'b0;

        // gap request after 16 refused cycles, dropped when the probe is taken
        wait (pr_valid);
        #1;
        ready_force_low = 1'b1;
        idle(24);
        if (!hole_req) begin
            fail("no gap request from a refused probe");
        end
        // a pause withdraws a probe that waits
        time_valid = 1'b0;
        #1;
        if (pr_valid) begin
            fail("waiting probe still offered during a pause");
        end
        time_valid = 1'b1;
        #1;
        ready_force_low = 1'b0;
        idle(2);
        if (hole_req) begin
            fail("gap request held after the probe was taken");
        end

        // no probe of a stream without room for a loss
        idle(20);
        pend_count = {64{4'd11}};
        idle(3);
        probes_before = taken.size();
        idle(200);
        if (taken.size() > probes_before) begin
            fail("probes went on with full pending-loss counts");
        end
        pend_count = {64{4'd10}};
        idle(200);
        if (taken.size() == probes_before) begin
            fail("probes did not resume with room for a loss");
        end

        // pauses while time is invalid and while the core is not ready
        time_valid = 1'b0;
        idle(3);
        probes_before = taken.size();
        idle(200);
        if (taken.size() > probes_before) begin
            fail("probes while time is invalid");
        end
        time_valid = 1'b1;
        core_ready = 1'b0;
        idle(200);
        if (taken.size() > probes_before) begin
            fail("probes while the core is not ready");
        end
        core_ready = 1'b1;

        // a timeout request stays up through a pause
        grant_block = 1'b1;
        wait (ctx_req);
        #1;
        time_valid = 1'b0;
        idle(10);
        time_valid = 1'b1;
        grant_block = 1'b0;
        idle(10);

        // A pause picks no slot. A timeout read under way completes in the
        // pause, and the walk then starts from the slots valid once time is
        // valid again, here one filled during the pause.
        valid_bits[10] = 16'h8000;
        @(posedge core_ck iff (ctx_req && ctx_stream == 6'd10));
        #1;
        time_valid = 1'b0;
        idle(10);
        valid_bits[10] = 16'h8001;
        probes_before = taken.size();
        time_valid = 1'b1;
        wait (taken.size() > probes_before);
        #1;
        if (taken[probes_before].stream != 10 || taken[probes_before].slot != 0) begin
            fail($sformatf("first probe after a pause in the timeout read of stream 10 is %0d/%0d, expected 10/0",
                           taken[probes_before].stream, taken[probes_before].slot));
        end

        // a pause just after a stream's last probe: the walk moves on
        valid_bits[20] = 16'h0004;
        @(posedge core_ck iff (pr_valid && pr_ready && pr_stream == 6'd20));
        #1;
        time_valid = 1'b0;
        idle(10);
        probes_before = taken.size();
        time_valid = 1'b1;
        wait (taken.size() > probes_before);
        #1;
        if (taken[probes_before].stream == 20) begin
            fail($sformatf("stream 20 probed again at slot %0d after a pause that followed its last probe", taken[probes_before].slot));
        end

        // Full response load: every timeout read and probe needs a gap of
        // its own. The sweep goes on at one access per 64 cycles or so.
        begin
            int asks_before;
            int probes_start;

            pend_count = '0;
            idle(100);
            asks_before = asks;
            probes_start = taken.size();
            full_load = 1'b1;
            idle(8000);
            full_load = 1'b0;
            $display("full load: %0d gap requests and %0d probes in 8000 cycles, closest %0d cycles apart",
                     asks - asks_before, taken.size() - probes_start, ask_gap_min);
            if (asks - asks_before < 8000 / 70 || taken.size() - probes_start < 8000 / 140) begin
                fail("sweep stalled under a full response load");
            end
        end
        idle(200);

        // random table and back pressure
        ready_random = 1'b1;
        bits_static = 1'b0;
        for (int i = 0; i < 40; i++) begin
            idle(100);
            valid_bits[$urandom_range(0, 63)] = 16'($urandom);
            pend_count[4*$urandom_range(0, 63) +: 4] = 4'($urandom_range(8, 14));
            time_valid = $urandom_range(0, 9) != 0;
        end
        time_valid = 1'b1;
        idle(50);

        $display("probes %0d, timeout reads %0d", taken.size(), context_reads);
        if (errors != 0) begin
            $display("FAIL tb_sweeper: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS tb_sweeper");
        $finish;
    end


    // a bench that hangs fails
    initial begin
        #2ms;
        $display("FAIL tb_sweeper: timed out");
        $fatal(1);
    end

endmodule
