// Time crossing: ts reset alone, core reset alone and both, against ts_time
module tb_time_sync;
    timeunit 1ps;
    timeprecision 1ps;

    localparam int CorePeriod = 888;
    localparam int TsPeriod = 6400;

    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        ts_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        ts_rst_n = 1'b0;
    logic [47:0] ts_time = 48'h0000_FFFF_FE00;

    logic        core_ck;
    logic        cfg_ck;
    logic        ts_ck;
    logic        core_rst;
    logic        cfg_rst;
    logic        ts_rst;
    logic        ts_rst_core;
    logic [31:0] now;
    logic        time_valid;

    clock_reset u_clock_reset (
        .core_clk    (core_clk),
        .cfg_clk     (cfg_clk),
        .ts_clk      (ts_clk),
        .scan_clk    (1'b0),
        .test_mode   (1'b0),
        .core_rst_n  (core_rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .ts_rst_n    (ts_rst_n),
        .core_ck     (core_ck),
        .cfg_ck      (cfg_ck),
        .ts_ck       (ts_ck),
        .core_rst    (core_rst),
        .cfg_rst     (cfg_rst),
        .ts_rst      (ts_rst),
        .ts_rst_core (ts_rst_core)
    );

    time_sync u_dut (
        .ts_ck       (ts_ck),
        .ts_rst      (ts_rst),
        .ts_time     (ts_time),
        .core_ck     (core_ck),
        .core_rst    (core_rst),
        .ts_rst_core (ts_rst_core),
        .now         (now),
        .time_valid  (time_valid)
    );

    // clocks, ts_clk with an odd phase
    always #(CorePeriod / 2) core_clk = !core_clk;
    always #(CorePeriod) cfg_clk = !cfg_clk;

    initial begin
        #1237;
        forever #(TsPeriod / 2) ts_clk = !ts_clk;
    end

    // the timing unit's count, at most one step a ts_clk cycle
    always @(negedge ts_clk) begin
        if ($urandom_range(3) != 0) begin
            ts_time <= ts_time + 48'd1;
        end
    end

    // checks, sampled between core edges
    int          errors = 0;
    int          valid_samples = 0;
    int          core_edges = 0;
    int          ts_fall_edge = -1;
    int          ts_rise_edge = -1;
    int          core_fall_edge = -1;
    int          core_rise_edge = -1;
    logic        valid_last = 1'b0;
    logic [31:0] now_last = '0;

    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
    end

    always @(negedge core_clk) begin
        automatic logic [31:0] lag = ts_time[31:0] - now;
        automatic int since_ts_fall = core_edges - ts_fall_edge;
        automatic int since_ts_rise = core_edges - ts_rise_edge;
        automatic int since_core_fall = core_edges - core_fall_edge;
        automatic int since_core_rise = core_edges - core_rise_edge;
        automatic logic ts_in_reset = ts_fall_edge >= 0 && ts_rise_edge < ts_fall_edge;
        automatic logic core_in_reset = core_fall_edge >= 0 && core_rise_edge < core_fall_edge;

        // a valid now is a recent value of ts_time
        if (time_valid) begin
            valid_samples++;
            if (lag > 32'd5) begin
                $display("ERROR %0t: now %h, ts_time %h", $time, now, ts_time[31:0]);
                errors++;
            end
            if (valid_last && now - now_last > 32'd1) begin
                $display("ERROR %0t: now jumped from %h to %h", $time, now_last, now);
                errors++;
            end
        end

        // now holds while time is invalid, but for a core reset
        if (!time_valid && !core_in_reset && now != now_last) begin
            $display("ERROR %0t: now moved from %h to %h while invalid", $time, now_last, now);
            errors++;
        end

        // ts reset: time_valid falls within three core cycles of the pin
        if (ts_in_reset && since_ts_fall >= 3 && time_valid) begin
            $display("ERROR %0t: time_valid high %0d core cycles into a ts reset", $time, since_ts_fall);
            errors++;
        end

        // core reset: now cleared, time invalid
        if (core_in_reset && since_core_fall >= 3 && (time_valid || now != 32'd0)) begin
            $display("ERROR %0t: core reset left time_valid %b now %h", $time, time_valid, now);
            errors++;
        end

        // rise: 64 quiet cycles after the synchronized release
        if (time_valid && !valid_last) begin
            if ((ts_rise_edge >= 0 && since_ts_rise < 66) || (core_rise_edge >= 0 && since_core_rise < 66)) begin
                $display("ERROR %0t: time_valid rose early (%0d, %0d)", $time, since_ts_rise, since_core_rise);
                errors++;
            end
        end
        if (!time_valid && !ts_in_reset && !core_in_reset && ts_rise_edge >= 0 && core_rise_edge >= 0) begin
            if (since_ts_rise > 68 && since_core_rise > 68) begin
                $display("ERROR %0t: time_valid still low %0d cycles after release", $time, since_ts_rise);
                errors++;
            end
        end

        valid_last = time_valid;
        now_last = now;
    end

    // reset drivers: the pins move between edges, at random phases
    task automatic ts_reset(input int ts_cycles);
        #($urandom_range(TsPeriod - 1, 1));
        ts_rst_n = 1'b0;
        ts_fall_edge = core_edges;
        #(ts_cycles * TsPeriod + $urandom_range(TsPeriod - 1, 1));
        ts_rst_n = 1'b1;
        ts_rise_edge = core_edges;
    endtask

    task automatic core_reset(input int core_cycles);
        #($urandom_range(CorePeriod - 1, 1));
        core_rst_n = 1'b0;
        core_fall_edge = core_edges;
        #(core_cycles * CorePeriod + $urandom_range(CorePeriod - 1, 1));
        core_rst_n = 1'b1;
        core_rise_edge = core_edges;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // random upper bits, so every Gray bit takes part in the decode
        ts_time[47:32] = 16'($urandom) | 16'h8000;

        // power-up: all resets together
        cfg_rst_n = 1'b0;
        ts_fall_edge = 0;
        core_fall_edge = 0;
        #(20 * TsPeriod);
        cfg_rst_n = 1'b1;
        fork
            begin
                #($urandom_range(CorePeriod - 1, 1));
                ts_rst_n = 1'b1;
                ts_rise_edge = core_edges;
            end
            begin
                #($urandom_range(CorePeriod - 1, 1));
                core_rst_n = 1'b1;
                core_rise_edge = core_edges;
            end
        join
        #(30 * TsPeriod);

        for (int round = 0; round < 40; round++) begin
            case (round % 4)
                0: ts_reset(4);
                1: core_reset(8);
                2: begin
                    fork
                        ts_reset(4 + $urandom_range(4));
                        core_reset(8 + $urandom_range(30));
                    join
                end
                default: ts_reset(4 + $urandom_range(20));
            endcase
            #((20 + $urandom_range(20)) * TsPeriod);
        end

        if (valid_samples < 5000) begin
            $display("ERROR: only %0d valid samples", valid_samples);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tb_time_sync: %0d valid samples", valid_samples);
        end else begin
            $display("FAIL tb_time_sync: %0d errors", errors);
        end
        $finish;
    end

endmodule
