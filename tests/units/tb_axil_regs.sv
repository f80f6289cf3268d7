// Register file through AXI4-Lite, with the counter and context paths into the
// core and simple models of the histogram, statistics and overrun flags
module tb_axil_regs;
    timeunit 1ps;
    timeprecision 1ps;

    localparam int Lanes = 7;
    localparam logic [1:0] Okay = 2'b00;
    localparam logic [1:0] Slverr = 2'b10;

    // clocks: cfg at half the core rate, rising edges aligned
    logic core_ck = 1'b0;
    logic cfg_ck = 1'b0;

    initial begin
        forever begin
            #444;
            core_ck = !core_ck;
            if (core_ck) begin
                cfg_ck = !cfg_ck;
            end
        end
    end

    logic         core_rst = 1'b1;
    logic         cfg_rst = 1'b1;
    logic         core_ready = 1'b0;
    logic         time_valid = 1'b0;

    logic [13:0]  awaddr = '0;
    logic         awvalid = 1'b0;
    logic         awready;
    logic [31:0]  wdata = '0;
    logic [3:0]   wstrb = '0;
    logic         wvalid = 1'b0;
    logic         wready;
    logic [1:0]   bresp;
    logic         bvalid;
    logic         bready = 1'b0;
    logic [13:0]  araddr = '0;
    logic         arvalid = 1'b0;
    logic         arready;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
    logic         rvalid;
    logic         rready = 1'b0;

    logic [63:0]  overrun = '0;
    logic [63:0]  configured;
    logic         ctx_wr_req;
    logic [5:0]   ctx_wr_stream;
    logic [159:0] ctx_wr_data;
    logic         ctx_wr_ack;
    logic         ctx_wr_err;
    logic         cnt_req;
    logic [2:0]   cnt_op;
    logic [5:0]   cnt_stream;
    logic [3:0]   cnt_bin;
    logic [31:0]  cnt_wdata;
    logic         cnt_ack;
    logic [31:0]  cnt_rdata;
    logic         cnt_err;

    logic         hist_req;
    logic         hist_ack = 1'b0;
    logic [31:0]  hist_rdata = '0;
    logic         stats_req;
    logic         stats_ack = 1'b0;
    logic [31:0]  stats_rdata = '0;
    logic         ovr_req;
    logic         ovr_ack = 1'b0;

    logic         lk_valid = 1'b0;
    logic [5:0]   lk_stream = '0;
    logic [127:0] ctx_key;
    logic         sw_req = 1'b0;
    logic [5:0]   sw_stream = '0;
    logic         sw_gnt;
    logic         sw_valid;
    logic [31:0]  sw_timeout;
    logic         hole_req;

    axil_regs #(.LANES(Lanes)) u_dut (
        .cfg_ck        (cfg_ck),
        .cfg_rst       (cfg_rst),
        .scan_en       (1'b0),
        .axil_awaddr   (awaddr),
        .axil_awvalid  (awvalid),
        .axil_awready  (awready),
        .axil_wdata    (wdata),
        .axil_wstrb    (wstrb),
        .axil_wvalid   (wvalid),
        .axil_wready   (wready),
        .axil_bresp    (bresp),
        .axil_bvalid   (bvalid),
        .axil_bready   (bready),
        .axil_araddr   (araddr),
        .axil_arvalid  (arvalid),
        .axil_arready  (arready),
        .axil_rdata    (rdata),
        .axil_rresp    (rresp),
        .axil_rvalid   (rvalid),
        .axil_rready   (rready),
        .core_ready    (core_ready),
        .time_valid    (time_valid),
        .overrun       (overrun),
        .configured    (configured),
        .ctx_wr_req    (ctx_wr_req),
        .ctx_wr_stream (ctx_wr_stream),
        .ctx_wr_data   (ctx_wr_data),
        .ctx_wr_ack    (ctx_wr_ack),
        .ctx_wr_err    (ctx_wr_err),
        .cnt_req       (cnt_req),
        .cnt_op        (cnt_op),
        .cnt_stream    (cnt_stream),
        .cnt_bin       (cnt_bin),
        .cnt_wdata     (cnt_wdata),
        .cnt_ack       (cnt_ack),
        .cnt_rdata     (cnt_rdata),
        .cnt_err       (cnt_err)
    );

    core_requests u_core_requests (
        .core_ck     (core_ck),
        .core_rst    (core_rst),
        .core_ready  (core_ready),
        .cnt_req     (cnt_req),
        .cnt_op      (cnt_op),
        .cnt_ack     (cnt_ack),
        .cnt_rdata   (cnt_rdata),
        .cnt_err     (cnt_err),
        .hist_req    (hist_req),
        .hist_ack    (hist_ack),
        .hist_rdata  (hist_rdata),
        .stats_req   (stats_req),
        .stats_ack   (stats_ack),
        .stats_rdata (stats_rdata),
        .ovr_req     (ovr_req),
        .ovr_ack     (ovr_ack)
    );

    ctx_store u_ctx_store (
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
        .wr_req     (ctx_wr_req),
        .wr_stream  (ctx_wr_stream),
        .wr_data    (ctx_wr_data),
        .wr_ack     (ctx_wr_ack),
        .wr_err     (ctx_wr_err),
        .core_ready (core_ready),
        .hole_req   (hole_req)
    );

    int errors = 0;

    task automatic fail(input string message);
        $display("ERROR %0t: %s", $time, message);
        errors++;
    endtask

    // core-side models: histogram, statistics and overrun flags, each a
    // four-phase target with a random delay; target_delay_max sets the delay
    logic [31:0] hist_count [64][16];
    logic [31:0] mismatch_count [64];
    logic [31:0] loss_count [64];
    int          target_delay_max = 8;
    int          target_delay = 0;
    int          target_ops = 0;

    always @(negedge core_ck) begin
        if (core_rst) begin
            hist_ack <= 1'b0;
            stats_ack <= 1'b0;
            ovr_ack <= 1'b0;
            target_delay = 0;
        end else if ((hist_req && !hist_ack) || (stats_req && !stats_ack) || (ovr_req && !ovr_ack)) begin
            if (target_delay == 0) begin
                target_delay = 1 + $urandom_range(target_delay_max);
            end else if (target_delay == 1) begin
                target_delay = 0;
                target_ops++;
                if (hist_req) begin
                    if (cnt_op == 3'd0) begin
                        hist_rdata <= hist_count[cnt_stream][cnt_bin];
                    end else if (cnt_op == 3'd1) begin
                        hist_count[cnt_stream][cnt_bin] = '0;
                        hist_rdata <= $urandom;
                    end else begin
                        fail($sformatf("histogram got op %0d", cnt_op));
                    end
                    hist_ack <= 1'b1;
                end
                if (stats_req) begin
                    case (cnt_op)
                        3'd2: stats_rdata <= mismatch_count[cnt_stream];
                        3'd3: mismatch_count[cnt_stream] = '0;
                        3'd4: stats_rdata <= loss_count[cnt_stream];
                        3'd5: loss_count[cnt_stream] = '0;
                        default: fail($sformatf("statistics got op %0d", cnt_op));
                    endcase
                    stats_ack <= 1'b1;
                end
                if (ovr_req) begin
                    if (cnt_op != 3'd6) begin
                        fail($sformatf("overrun got op %0d", cnt_op));
                    end
                    if (cnt_stream[0]) begin
                        overrun[63:32] <= overrun[63:32] & ~cnt_wdata;
                    end else begin
                        overrun[31:0] <= overrun[31:0] & ~cnt_wdata;
                    end
                    ovr_ack <= 1'b1;
                end
            end else begin
                target_delay--;
            end
        end else begin
            if (!hist_req) begin
                hist_ack <= 1'b0;
            end
            if (!stats_req) begin
                stats_ack <= 1'b0;
            end
            if (!ovr_req) begin
                ovr_ack <= 1'b0;
            end
        end
    end

    // AXI4-Lite master, with random gaps before each channel. It drives and
    // samples at the falling edge: a ready seen there completes the transfer
    // at the next rising edge.
    task automatic axi_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
        fork
            begin
                repeat ($urandom_range(2)) @(negedge cfg_ck);
                awaddr = addr;
                awvalid = 1'b1;
                do @(negedge cfg_ck); while (!awready);
                @(negedge cfg_ck);
                awvalid = 1'b0;
                awaddr = 14'($urandom);
            end
            begin
                repeat ($urandom_range(2)) @(negedge cfg_ck);
                wdata = data;
                wstrb = strb;
                wvalid = 1'b1;
                do @(negedge cfg_ck); while (!wready);
                @(negedge cfg_ck);
                wvalid = 1'b0;
                wdata = $urandom;
            end
        join
        repeat ($urandom_range(2)) @(negedge cfg_ck);
        bready = 1'b1;
        while (!bvalid) begin
            @(negedge cfg_ck);
        end
        resp = bresp;
        @(negedge cfg_ck);
        bready = 1'b0;
    endtask

    task automatic axi_read(input logic [13:0] addr, output logic [31:0] data, output logic [1:0] resp);
        repeat ($urandom_range(2)) @(negedge cfg_ck);
        araddr = addr;
        arvalid = 1'b1;
        do @(negedge cfg_ck); while (!arready);
        @(negedge cfg_ck);
        arvalid = 1'b0;
        araddr = 14'($urandom);
        repeat ($urandom_range(2)) @(negedge cfg_ck);
        rready = 1'b1;
        while (!rvalid) begin
            @(negedge cfg_ck);
        end
        data = rdata;
        resp = rresp;
        @(negedge cfg_ck);
        rready = 1'b0;
    endtask

    task automatic expect_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic [1:0] expected);
        logic [1:0] resp;
        axi_write(addr, data, strb, resp);
        if (resp !== expected) begin
            fail($sformatf("write %h: BRESP %0d, expected %0d", addr, resp, expected));
        end
    endtask

    task automatic expect_read(input logic [13:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(addr, data, resp);
        if (resp !== expected_resp || data !== expected) begin
            fail($sformatf("read %h: %h RRESP %0d, expected %h RRESP %0d", addr, data, resp, expected, expected_resp));
        end
    endtask

    // A master in reset drops its valids in the cycle our readies are high.
    // No transfer has taken place then, so for the next 20 cycles no response
    // and no core request may follow.
    task automatic watch_dropped(input string kind, input logic [13:0] addr);
        logic seen_response = 1'b0;
        logic seen_request = 1'b0;
        repeat (20) begin
            @(negedge cfg_ck);
            seen_response |= bvalid || rvalid;
            seen_request |= ctx_wr_req || cnt_req;
        end
        if (seen_response) begin
            fail($sformatf("%s %h with its valids dropped got a response", kind, addr));
        end
        if (seen_request) begin
            fail($sformatf("%s %h with its valids dropped made a core request", kind, addr));
        end

        // take a stray response, so the checks that follow stay in step
        bready = bvalid;
        rready = rvalid;
        while (bvalid || rvalid || ctx_wr_req || cnt_req) begin
            @(negedge cfg_ck);
        end
        bready = 1'b0;
        rready = 1'b0;
    endtask

    task automatic dropped_write(input logic [13:0] addr, input logic [31:0] data);
        @(negedge cfg_ck);
        awaddr = addr;
        wdata = data;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        do @(negedge cfg_ck); while (!awready);
        awvalid = 1'b0;
        wvalid = 1'b0;
        @(negedge cfg_ck);
        awaddr = 14'($urandom);
        wdata = $urandom;
        watch_dropped("write", addr);
    endtask

    task automatic dropped_read(input logic [13:0] addr);
        @(negedge cfg_ck);
        araddr = addr;
        arvalid = 1'b1;
        do @(negedge cfg_ck); while (!arready);
        arvalid = 1'b0;
        @(negedge cfg_ck);
        araddr = 14'($urandom);
        watch_dropped("read", addr);
    endtask

    // protocol: a response stays put until taken, and comes only when asked
    logic        bvalid_last = 1'b0;
    logic        rvalid_last = 1'b0;
    logic [31:0] rdata_last;
    logic        bready_last = 1'b0;
    logic        rready_last = 1'b0;

    always @(negedge cfg_ck) begin
        if (!cfg_rst) begin
            if (bvalid_last && !bready_last && !bvalid) begin
                fail("BVALID fell before BREADY");
            end
            if (rvalid_last && !rready_last && (!rvalid || rdata !== rdata_last)) begin
                fail("RVALID or RDATA changed before RREADY");
            end
            if (awready !== wready) begin
                fail("AWREADY and WREADY differ");
            end
        end
        bvalid_last = bvalid;
        rvalid_last = rvalid;
        rdata_last = rdata;
        #1;
        bready_last = bready;
        rready_last = rready;
    end

    // context row check through a lookup and a sweeper read
    task automatic check_row(input logic [5:0] stream, input logic [127:0] key, input logic [31:0] timeout);
        @(negedge core_ck);
        lk_valid = 1'b1;
        lk_stream = stream;
        @(negedge core_ck);
        lk_valid = 1'b0;
        if (ctx_key !== key) begin
            fail($sformatf("row %0d key %h, expected %h", stream, ctx_key, key));
        end
        sw_req = 1'b1;
        sw_stream = stream;
        #1;
        while (!sw_gnt) begin
            @(negedge core_ck);
            #1;
        end
        @(negedge core_ck);
        sw_req = 1'b0;
        if (!sw_valid || sw_timeout !== timeout) begin
            fail($sformatf("row %0d timeout %h, expected %h", stream, sw_timeout, timeout));
        end
    endtask

    // registers as software sees them, and addresses that must fail
    logic [13:0] bad_read [11] = '{14'h0008, 14'h000C, 14'h0034, 14'h0038, 14'h0FFC, 14'h2200, 14'h3FFC, 14'h0011, 14'h1002, 14'h2003, 14'h0040};
    logic [13:0] bad_write [8] = '{14'h0000, 14'h0004, 14'h0008, 14'h0038, 14'h2200, 14'h3000, 14'h0012, 14'h1001};
    logic [13:0] rw_addr [7] = '{14'h0010, 14'h0014, 14'h0020, 14'h0024, 14'h0028, 14'h002C, 14'h0030};
    logic [31:0] rw_model [7];

    function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
        logic [31:0] result = old;
        for (int b = 0; b < 4; b++) begin
            if (strb[b]) begin
                result[8 * b +: 8] = data[8 * b +: 8];
            end
        end
        return result;
    endfunction

    task automatic check_rw_model();
        for (int r = 0; r < 7; r++) begin
            expect_read(rw_addr[r], rw_model[r], Okay);
        end
        if (configured !== {rw_model[1], rw_model[0]}) begin
            fail("configured output differs from CONFIGURED_LO and _HI");
        end
        if (ctx_wr_data !== {rw_model[6], rw_model[5], rw_model[4], rw_model[3], rw_model[2]}) begin
            fail("staged context differs from KEY0..3 and TIMEOUT");
        end
    endtask

    task automatic core_reset(input logic hold_ready_low);
        @(negedge core_ck);
        core_rst = 1'b1;
        core_ready = 1'b0;
        repeat (8) @(negedge core_ck);
        core_rst = 1'b0;
        if (!hold_ready_low) begin
            repeat (20) @(negedge core_ck);
            core_ready = 1'b1;
        end
    endtask

    initial begin
        int          seed;
        logic [1:0]  resp;
        logic [31:0] data;
        logic [31:0] value;
        logic [3:0]  strb;
        logic [5:0]  stream;
        logic [3:0]  bin;
        logic [127:0] key;
        logic [127:0] rows_key [64];
        logic [31:0]  rows_timeout [64];
        time         start;
        int          ops;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int s = 0; s < 64; s++) begin
            mismatch_count[s] = $urandom;
            loss_count[s] = $urandom;
            for (int b = 0; b < 16; b++) begin
                hist_count[s][b] = $urandom;
            end
        end
        overrun = {$urandom, $urandom};

        repeat (10) @(posedge cfg_ck);
        @(negedge cfg_ck);
        cfg_rst = 1'b0;
        core_rst = 1'b0;
        repeat (4) @(posedge cfg_ck);

        // identity and status
        expect_read(14'h0000, {16'hCA11, 8'h01, 4'h0, 4'(Lanes)}, Okay);
        for (int combo = 0; combo < 4; combo++) begin
            @(negedge core_ck);
            core_ready = combo[0];
            time_valid = combo[1];
            expect_read(14'h0004, {30'd0, combo[1:0]}, Okay);
        end

        // read and write registers, cleared by reset, then full and partial writes
        rw_model = '{default: '0};
        check_rw_model();
        for (int round = 0; round < 6; round++) begin
            for (int r = 0; r < 7; r++) begin
                value = $urandom;
                strb = round == 0 ? 4'hF : 4'($urandom);
                expect_write(rw_addr[r], value, strb, Okay);
                rw_model[r] = merge(rw_model[r], value, strb);
            end
            check_rw_model();
        end

        // context writes, one SRAM write each, seen through a lookup
        core_ready = 1'b1;
        for (int row = 0; row < 64; row++) begin
            key = {$urandom, $urandom, $urandom, $urandom};
            rows_key[row] = key;
            rows_timeout[row] = $urandom;
            for (int w = 0; w < 4; w++) begin
                expect_write(rw_addr[2 + w], key[32 * w +: 32], 4'hF, Okay);
            end
            expect_write(14'h0030, rows_timeout[row], 4'hF, Okay);
            expect_write(14'h0034, {26'($urandom), 6'(row)}, 4'($urandom), Okay);
            rw_model[2] = key[31:0];
            rw_model[3] = key[63:32];
            rw_model[4] = key[95:64];
            rw_model[5] = key[127:96];
            rw_model[6] = rows_timeout[row];
        end
        for (int row = 0; row < 64; row++) begin
            check_row(6'(row), rows_key[row], rows_timeout[row]);
        end

        // a context write while the core is not ready is refused and lands nowhere
        @(negedge core_ck);
        core_ready = 1'b0;
        expect_write(14'h0020, ~rows_key[5][31:0], 4'hF, Okay);
        rw_model[2] = ~rows_key[5][31:0];
        expect_write(14'h0034, 32'd5, 4'hF, Slverr);
        check_row(6'd5, rows_key[5], rows_timeout[5]);
        @(negedge core_ck);
        core_ready = 1'b1;

        // overrun flags: read, and clear by a mask whatever the strobes
        for (int round = 0; round < 8; round++) begin
            @(negedge core_ck);
            overrun = {$urandom, $urandom};
            expect_read(14'h0018, overrun[31:0], Okay);
            expect_read(14'h001C, overrun[63:32], Okay);
            value = $urandom;
            data = overrun[31:0] & ~value;
            expect_write(14'h0018, value, 4'($urandom), Okay);
            expect_read(14'h0018, data, Okay);
            value = $urandom;
            data = overrun[63:32] & ~value;
            expect_write(14'h001C, value, 4'($urandom), Okay);
            expect_read(14'h001C, data, Okay);
        end

        // counters: read, clear, read again
        for (int round = 0; round < 40; round++) begin
            stream = 6'($urandom);
            bin = 4'($urandom);
            expect_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin), hist_count[stream][bin], Okay);
            expect_write(14'h1000 + 14'(64 * stream) + 14'(4 * bin), $urandom, 4'($urandom), Okay);
            expect_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'd0, Okay);
            stream = 6'($urandom);
            expect_read(14'h2000 + 14'(8 * stream), mismatch_count[stream], Okay);
            expect_read(14'h2004 + 14'(8 * stream), loss_count[stream], Okay);
            if (round % 2 == 0) begin
                expect_write(14'h2000 + 14'(8 * stream), $urandom, 4'hF, Okay);
                expect_read(14'h2000 + 14'(8 * stream), 32'd0, Okay);
                expect_read(14'h2004 + 14'(8 * stream), loss_count[stream], Okay);
            end else begin
                expect_write(14'h2004 + 14'(8 * stream), $urandom, 4'h0, Okay);
                expect_read(14'h2004 + 14'(8 * stream), 32'd0, Okay);
                expect_read(14'h2000 + 14'(8 * stream), mismatch_count[stream], Okay);
            end
        end

        // holes in the map, misaligned addresses, writes to read-only and
        // reads of write-only registers: SLVERR, reads return 0
        foreach (bad_read[i]) begin
            expect_read(bad_read[i], 32'd0, Slverr);
        end
        foreach (bad_write[i]) begin
            expect_write(bad_write[i], $urandom, 4'hF, Slverr);
        end
        check_rw_model();

        // counter, overrun and context accesses with the core in reset, and
        // after it while the core is not ready
        fork
            core_reset(1'b1);
            begin
                repeat (2) @(negedge cfg_ck);
                start = $time;
                expect_read(14'h1000, 32'd0, Slverr);
                if ($time - start > 20 * 1776) begin
                    fail("counter read in core reset took too long");
                end
                expect_write(14'h2004, 32'd0, 4'hF, Slverr);
                expect_write(14'h0018, 32'hFFFF_FFFF, 4'hF, Slverr);
                expect_write(14'h0034, 32'd9, 4'hF, Slverr);
            end
        join
        expect_read(14'h2000, 32'd0, Slverr);
        expect_read(14'h0018, 32'd0, Slverr);
        expect_read(14'h0004, {30'd0, time_valid, 1'b0}, Okay);
        @(negedge core_ck);
        core_ready = 1'b1;
        expect_read(14'h2000, mismatch_count[0], Okay);
        check_row(6'd9, rows_key[9], rows_timeout[9]);

        // a read and a write that arrive together: the write goes first
        for (int round = 0; round < 4; round++) begin
            time write_done;
            time read_done;
            value = $urandom;
            @(negedge cfg_ck);
            awaddr = 14'h0030;
            awvalid = 1'b1;
            wdata = value;
            wstrb = 4'hF;
            wvalid = 1'b1;
            araddr = 14'h0030;
            arvalid = 1'b1;
            fork
                begin
                    do @(negedge cfg_ck); while (!awready);
                    @(negedge cfg_ck);
                    awvalid = 1'b0;
                    wvalid = 1'b0;
                    bready = 1'b1;
                    while (!bvalid) begin
                        @(negedge cfg_ck);
                    end
                    write_done = $time;
                    @(negedge cfg_ck);
                    bready = 1'b0;
                end
                begin
                    do @(negedge cfg_ck); while (!arready);
                    @(negedge cfg_ck);
                    arvalid = 1'b0;
                    rready = 1'b1;
                    while (!rvalid) begin
                        @(negedge cfg_ck);
                    end
                    read_done = $time;
                    if (rdata !== value) begin
                        fail($sformatf("read beside a write returned %h, expected %h", rdata, value));
                    end
                    @(negedge cfg_ck);
                    rready = 1'b0;
                end
            join
            if (read_done <= write_done) begin
                fail("read answered before the write that arrived with it");
            end
            rw_model[6] = value;
        end

        // a cfg reset in the middle of a counter clear: the clear is still
        // made in the core, its response is dropped, and the next access
        // waits for it
        target_delay_max = 60;
        stream = 6'd17;
        bin = 4'd3;
        hist_count[stream][bin] = 32'h1234_5678;
        fork
            begin
                logic [1:0] ignored;
                axi_write(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'd0, 4'hF, ignored);
            end
            begin
                @(negedge cfg_ck);
                while (!cnt_req) begin
                    @(negedge cfg_ck);
                end
                repeat (2) @(negedge cfg_ck);
                cfg_rst = 1'b1;
                repeat (4) @(negedge cfg_ck);
                cfg_rst = 1'b0;
            end
        join_any
        disable fork;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        @(negedge cfg_ck);
        if (bvalid) begin
            fail("response of a transaction cut by cfg reset");
        end
        rw_model = '{default: '0};
        expect_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'd0, Okay);
        target_delay_max = 8;
        check_rw_model();

        // a cfg reset while a context write waits behind long lookup traffic
        for (int w = 0; w < 4; w++) begin
            expect_write(rw_addr[2 + w], 32'hA5A5_0000 + 32'(w), 4'hF, Okay);
        end
        expect_write(14'h0030, 32'h0000_0BAD, 4'hF, Okay);
        fork
            begin
                logic [1:0] ignored;
                axi_write(14'h0034, 32'd33, 4'hF, ignored);
            end
            begin
                // lookups every cycle hold the write back until hole_req
                @(negedge core_ck);
                lk_valid = 1'b1;
                lk_stream = 6'd1;
                while (!ctx_wr_req) begin
                    @(negedge core_ck);
                end
                @(negedge cfg_ck);
                cfg_rst = 1'b1;
                repeat (4) @(negedge cfg_ck);
                cfg_rst = 1'b0;
            end
        join_any
        disable fork;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        rw_model = '{default: '0};
        expect_read(14'h0004, {29'd0, 1'b1, time_valid, core_ready}, Okay);

        // the next context write waits until the withdrawn one has landed
        for (int w = 0; w < 4; w++) begin
            expect_write(rw_addr[2 + w], 32'hB5B5_0000 + 32'(w), 4'hF, Okay);
            rw_model[2 + w] = 32'hB5B5_0000 + 32'(w);
        end
        expect_write(14'h0030, 32'h0000_0C0D, 4'hF, Okay);
        rw_model[6] = 32'h0000_0C0D;
        fork
            expect_write(14'h0034, 32'd34, 4'hF, Okay);
            begin
                repeat (60) @(negedge core_ck);
                lk_valid = 1'b0;
            end
        join
        rows_key[33] = {32'hA5A5_0003, 32'hA5A5_0002, 32'hA5A5_0001, 32'hA5A5_0000};
        rows_timeout[33] = 32'h0000_0BAD;
        check_row(6'd33, rows_key[33], rows_timeout[33]);
        rows_key[34] = {32'hB5B5_0003, 32'hB5B5_0002, 32'hB5B5_0001, 32'hB5B5_0000};
        rows_timeout[34] = 32'h0000_0C0D;
        check_row(6'd34, rows_key[34], rows_timeout[34]);
        expect_read(14'h0004, {29'd0, 1'b0, time_valid, core_ready}, Okay);
        check_rw_model();

        // random traffic against the register model
        for (int round = 0; round < 300; round++) begin
            automatic int r = $urandom_range(6);
            case ($urandom_range(4))
                0: begin
                    value = $urandom;
                    strb = 4'($urandom);
                    expect_write(rw_addr[r], value, strb, Okay);
                    rw_model[r] = merge(rw_model[r], value, strb);
                end
                1: expect_read(rw_addr[r], rw_model[r], Okay);
                2: begin
                    stream = 6'($urandom);
                    bin = 4'($urandom);
                    expect_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin), hist_count[stream][bin], Okay);
                end
                3: expect_read(bad_read[$urandom_range(10)], 32'd0, Slverr);
                default: expect_read(14'h0000, {16'hCA11, 8'h01, 4'h0, 4'(Lanes)}, Okay);
            endcase
        end
        check_rw_model();

        // valids dropped while the readies are high, then normal transfers
        for (int r = 0; r < 7; r++) begin
            dropped_write(rw_addr[r], ~rw_model[r]);
            if (configured !== {rw_model[1], rw_model[0]} || ctx_wr_data !== {rw_model[6], rw_model[5], rw_model[4], rw_model[3], rw_model[2]}) begin
                fail($sformatf("write %h with its valids dropped changed the register", rw_addr[r]));
            end
            dropped_read(rw_addr[r]);
            expect_read(rw_addr[r], rw_model[r], Okay);
            value = $urandom;
            expect_write(rw_addr[r], value, 4'hF, Okay);
            rw_model[r] = value;
        end
        check_rw_model();

        stream = 6'd21;
        bin = 4'd6;
        hist_count[stream][bin] = 32'h0BAD_CAFE;
        ops = target_ops;
        dropped_write(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'd0);
        dropped_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin));
        dropped_write(14'h2000 + 14'(8 * stream), 32'd0);
        dropped_read(14'h2004 + 14'(8 * stream));
        dropped_write(14'h0018, 32'hFFFF_FFFF);
        if (target_ops != ops) begin
            fail($sformatf("%0d counter operations from transfers with their valids dropped", target_ops - ops));
        end
        expect_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'h0BAD_CAFE, Okay);
        expect_read(14'h2000 + 14'(8 * stream), mismatch_count[stream], Okay);
        expect_read(14'h0018, overrun[31:0], Okay);
        expect_write(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'd0, 4'hF, Okay);
        expect_read(14'h1000 + 14'(64 * stream) + 14'(4 * bin), 32'd0, Okay);
        expect_read(14'h2004 + 14'(8 * stream), loss_count[stream], Okay);

        dropped_write(14'h0034, 32'd40);
        check_row(6'd40, rows_key[40], rows_timeout[40]);
        expect_write(14'h0034, 32'd40, 4'hF, Okay);
        check_row(6'd40, {rw_model[5], rw_model[4], rw_model[3], rw_model[2]}, rw_model[6]);
        if (target_ops - ops != 5) begin
            fail($sformatf("%0d counter operations for the 5 counter transfers after the dropped ones", target_ops - ops));
        end

        if (target_ops < 150) begin
            fail($sformatf("only %0d counter operations", target_ops));
        end
        if (errors == 0) begin
            $display("PASS tb_axil_regs: %0d counter operations", target_ops);
        end else begin
            $display("FAIL tb_axil_regs: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL tb_axil_regs: time-out");
        $finish;
    end

endmodule
