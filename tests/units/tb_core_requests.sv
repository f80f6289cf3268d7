// Counter requests: routing by cnt_op, refusals, core and cfg resets mid-request
module tb_core_requests;
    timeunit 1ps;
    timeprecision 1ps;

    localparam int Period = 888;

    logic        core_ck = 1'b0;
    logic        core_rst = 1'b1;
    logic        core_ready = 1'b0;
    logic        cnt_req = 1'b0;
    logic [2:0]  cnt_op = '0;
    logic        cnt_ack;
    logic [31:0] cnt_rdata;
    logic        cnt_err;
    logic [2:0]  target_req;
    logic [2:0]  target_ack = '0;
    logic [31:0] target_rdata [3];

    core_requests u_dut (
        .core_ck     (core_ck),
        .core_rst    (core_rst),
        .core_ready  (core_ready),
        .cnt_req     (cnt_req),
        .cnt_op      (cnt_op),
        .cnt_ack     (cnt_ack),
        .cnt_rdata   (cnt_rdata),
        .cnt_err     (cnt_err),
        .hist_req    (target_req[0]),
        .hist_ack    (target_ack[0]),
        .hist_rdata  (target_rdata[0]),
        .stats_req   (target_req[1]),
        .stats_ack   (target_ack[1]),
        .stats_rdata (target_rdata[1]),
        .ovr_req     (target_req[2]),
        .ovr_ack     (target_ack[2])
    );

    always #(Period / 2) core_ck = !core_ck;

    int          errors = 0;
    int          cycle = 0;
    int          answered [2];
    int          withdrawn = 0;
    int          aborted = 0;
    int          target_delay [3];
    logic [2:0]  target_req_last = '0;
    logic [2:0]  target_served = '0;
    logic [31:0] served_rdata;
    logic        cfg_phase = 1'b0;
    logic [2:0]  op_taken = '0;
    logic [2:0]  ack_seen = '0;

    // cfg-side master, moving on every other core cycle
    typedef enum {CfgIdle, CfgWait, CfgDrop, CfgReset} cfg_state_t;
    cfg_state_t  cfg_state = CfgIdle;
    int          cfg_wait = 0;
    logic        ready_high;
    logic        ready_low;
    logic        saw_reset;
    logic        withdraw_enable = 1'b0;

    function automatic int target_of(input logic [2:0] op);
        if (op <= 3'd1) begin
            return 0;
        end else if (op <= 3'd5) begin
            return 1;
        end else if (op == 3'd6) begin
            return 2;
        end
        return -1;
    endfunction

    always @(negedge core_ck) begin
        cycle++;
        cfg_phase = !cfg_phase;

        // target handshakes: four-phase, one at a time
        if ($countones(target_req) > 1) begin
            $display("ERROR %0d: several targets asked at once: %b", cycle, target_req);
            errors++;
        end
        for (int t = 0; t < 3; t++) begin
            if (target_req[t] && !target_req_last[t] && target_ack[t]) begin
                $display("ERROR %0d: target %0d asked before its acknowledge fell", cycle, t);
                errors++;
            end
            if (target_req[t] && target_req_last[t] && target_ack[t] && ack_seen[t]) begin
                $display("ERROR %0d: target %0d request held after its acknowledge", cycle, t);
                errors++;
            end
            if (!target_req[t] && target_req_last[t] && !target_ack[t] && !core_rst) begin
                $display("ERROR %0d: target %0d request withdrawn", cycle, t);
                errors++;
            end
            if (core_rst) begin
                target_ack[t] = 1'b0;
                target_delay[t] = 0;
            end else if (target_req[t] && !target_ack[t]) begin
                if (target_delay[t] == 0) begin
                    target_delay[t] = 1 + ($urandom_range(3) == 0 ? $urandom_range(30) : $urandom_range(6));
                end else if (target_delay[t] == 1) begin
                    target_ack[t] = 1'b1;
                    target_rdata[t] = $urandom;
                    target_served[t] = 1'b1;
                    target_delay[t] = 0;
                end else begin
                    target_delay[t]--;
                end
            end else if (!target_req[t] && target_ack[t] && $urandom_range(2) == 0) begin
                target_ack[t] = 1'b0;
            end
            ack_seen[t] = target_req[t] && target_ack[t];
        end
        target_req_last = target_req;

        // core readiness
        if (core_rst) begin
            core_ready = 1'b0;
        end else if (!core_ready && $urandom_range(31) == 0) begin
            core_ready = 1'b1;
        end else if (core_ready && $urandom_range(300) == 0) begin
            core_ready = 1'b0;
        end

        saw_reset = saw_reset || core_rst;
        ready_high = ready_high && core_ready;
        ready_low = ready_low && !core_ready;

        if (cfg_phase) begin
            case (cfg_state)
                CfgIdle: begin
                    if (!cnt_ack && $urandom_range(3) == 0) begin
                        cnt_op = 3'($urandom);
                        cnt_req = 1'b1;
                        ready_high = core_ready;
                        ready_low = !core_ready;
                        saw_reset = core_rst;
                        target_served = '0;
                        cfg_wait = 0;
                        cfg_state = CfgWait;
                    end
                end
                CfgWait: begin
                    cfg_wait++;
                    if (cnt_ack) begin
                        automatic int t = target_of(cnt_op);
                        automatic logic refusal = cnt_op == 3'd7 || ready_low;
                        automatic logic clean = cnt_op != 3'd7 && ready_high && !saw_reset;
                        if (refusal && (!cnt_err || cfg_wait > 4)) begin
                            $display("ERROR %0d: op %0d not refused at once (err %b, %0d cycles)", cycle, cnt_op, cnt_err, cfg_wait);
                            errors++;
                        end
                        if (refusal && target_served != '0) begin
                            $display("ERROR %0d: refused op %0d reached a target", cycle, cnt_op);
                            errors++;
                        end
                        if (clean && cnt_err) begin
                            $display("ERROR %0d: op %0d refused with the core ready", cycle, cnt_op);
                            errors++;
                        end
                        if (clean && !target_served[t]) begin
                            $display("ERROR %0d: op %0d answered without target %0d", cycle, cnt_op, t);
                            errors++;
                        end
                        if (!cnt_err && t >= 0 && t < 2 && cnt_rdata !== target_rdata[t]) begin
                            $display("ERROR %0d: op %0d read %h, target gave %h", cycle, cnt_op, cnt_rdata, target_rdata[t]);
                            errors++;
                        end
                        answered[cnt_err]++;
                        aborted += int'(saw_reset && cnt_err && cnt_op != 3'd7 && !ready_low);
                        cnt_req = 1'b0;
                        cfg_state = CfgDrop;
                    end else if (withdraw_enable && $urandom_range(3) == 0) begin
                        cnt_req = 1'b0;
                        withdrawn++;
                        cfg_wait = 0;
                        cfg_state = CfgReset;
                    end else if (cfg_wait > 100) begin
                        $display("ERROR %0d: op %0d not answered", cycle, cnt_op);
                        errors++;
                        cfg_wait = 0;
                    end
                end
                CfgDrop: begin
                    if (!cnt_ack) begin
                        cfg_state = CfgIdle;
                    end
                end
                default: begin
                    cfg_wait++;
                    if (cfg_wait >= 4 && !cnt_ack) begin
                        cfg_state = CfgIdle;
                    end
                end
            endcase
        end

    end

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        answered = '{0, 0};
        target_delay = '{0, 0, 0};
        target_rdata = '{0, 0, 0};

        repeat (10) @(posedge core_ck);
        core_rst = 1'b0;
        repeat (12000) @(posedge core_ck);

        withdraw_enable = 1'b1;
        repeat (3000) @(posedge core_ck);
        withdraw_enable = 1'b0;

        for (int round = 0; round < 80; round++) begin
            repeat (20 + $urandom_range(80)) @(posedge core_ck);
            @(negedge core_ck);
            core_rst = 1'b1;
            repeat (8) @(posedge core_ck);
            @(negedge core_ck);
            core_rst = 1'b0;
        end
        repeat (500) @(posedge core_ck);

        if (answered[0] < 500 || answered[1] < 100 || withdrawn < 50 || aborted < 5) begin
            $display("ERROR: thin coverage: %0d answers, %0d refusals, %0d withdrawn, %0d cut by a core reset", answered[0], answered[1], withdrawn, aborted);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_core_requests: %0d answers, %0d refusals, %0d withdrawn, %0d cut by a core reset", answered[0], answered[1], withdrawn, aborted);
        end else begin
            $display("FAIL tb_core_requests: %0d errors", errors);
        end
        $finish;
    end

endmodule
