// Self-checking top-level testbench of callanish_rv
`timescale 1ns/1ps

module callanish_rv_tb;

    `include "payload.svh"

    // clocks, resets and test pins
    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic ts_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic ts_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    // request in
    logic [511:0] req_in_tdata = '0;
    logic [63:0] req_in_tkeep = '0;
    logic req_in_tlast = 1'b0;
    logic [5:0] req_in_tid = '0;
    logic req_in_tvalid = 1'b0;
    logic req_in_tready;

    // request out
    logic [511:0] req_out_tdata;
    logic [63:0] req_out_tkeep;
    logic req_out_tlast;
    logic [5:0] req_out_tid;
    logic req_out_tvalid;
    logic req_out_tready = 1'b0;

    // response in
    logic [511:0] rsp_in_tdata = '0;
    logic [63:0] rsp_in_tkeep = '0;
    logic rsp_in_tlast = 1'b0;
    logic rsp_in_tvalid = 1'b0;
    logic rsp_in_tready;

    // verdict out
    logic [63:0] vrd_data;
    logic vrd_valid;
    logic vrd_ready = 1'b0;

    // AXI4-Lite
    logic [13:0] axil_awaddr = '0;
    logic axil_awvalid = 1'b0;
    logic axil_awready;
    logic [31:0] axil_wdata = '0;
    logic [3:0] axil_wstrb = '0;
    logic axil_wvalid = 1'b0;
    logic axil_wready;
    logic [1:0] axil_bresp;
    logic axil_bvalid;
    logic axil_bready = 1'b0;
    logic [13:0] axil_araddr = '0;
    logic axil_arvalid = 1'b0;
    logic axil_arready;
    logic [31:0] axil_rdata;
    logic [1:0] axil_rresp;
    logic axil_rvalid;
    logic axil_rready = 1'b0;

    // time
    logic [47:0] ts_time = '0;

    callanish_rv dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .ts_clk         (ts_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .ts_rst_n       (ts_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_in_tdata   (req_in_tdata),
        .req_in_tkeep   (req_in_tkeep),
        .req_in_tlast   (req_in_tlast),
        .req_in_tid     (req_in_tid),
        .req_in_tvalid  (req_in_tvalid),
        .req_in_tready  (req_in_tready),
        .req_out_tdata  (req_out_tdata),
        .req_out_tkeep  (req_out_tkeep),
        .req_out_tlast  (req_out_tlast),
        .req_out_tid    (req_out_tid),
        .req_out_tvalid (req_out_tvalid),
        .req_out_tready (req_out_tready),
        .rsp_in_tdata   (rsp_in_tdata),
        .rsp_in_tkeep   (rsp_in_tkeep),
        .rsp_in_tlast   (rsp_in_tlast),
        .rsp_in_tvalid  (rsp_in_tvalid),
        .rsp_in_tready  (rsp_in_tready),
        .vrd_data       (vrd_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (vrd_ready),
        .axil_awaddr    (axil_awaddr),
        .axil_awvalid   (axil_awvalid),
        .axil_awready   (axil_awready),
        .axil_wdata     (axil_wdata),
        .axil_wstrb     (axil_wstrb),
        .axil_wvalid    (axil_wvalid),
        .axil_wready    (axil_wready),
        .axil_bresp     (axil_bresp),
        .axil_bvalid    (axil_bvalid),
        .axil_bready    (axil_bready),
        .axil_araddr    (axil_araddr),
        .axil_arvalid   (axil_arvalid),
        .axil_arready   (axil_arready),
        .axil_rdata     (axil_rdata),
        .axil_rresp     (axil_rresp),
        .axil_rvalid    (axil_rvalid),
        .axil_rready    (axil_rready),
        .ts_time        (ts_time)
    );

    // run control
    string test_name = "workload";
    int unsigned seed = 1;
    real period_ns = 0.8889;
    real core_high_ns;
    real core_low_ns;
    real tick_ns = 6.4;
    real ts_phase_ns;
    logic [47:0] ts_start;
    int errors = 0;
    int unsigned cyc = 0;
    int unsigned cfg_edges = 0;
    event step_ev;

    task automatic fail(string msg);
        errors++;
        if (errors <= 40) begin
            $display("BENCH FAIL [%s] cycle %0d (%0t): %s", test_name, cyc, $time, msg);
        end
    endtask

    task automatic note(string msg);
        $display("[%s] cycle %0d: %s", test_name, cyc, msg);
    endtask

    function automatic int unsigned rnd(int unsigned n);
        return (n == 0) ? 0 : ($urandom % n);
    endfunction

    function automatic bit chance(int pct);
        return ($urandom % 100) < pct;
    endfunction

    function automatic logic [511:0] rnd512();
        logic [511:0] d;
        for (int i = 0; i < 16; i++) begin
            d[32*i +: 32] = $urandom;
        end
        return d;
    endfunction

    function automatic logic [127:0] rnd128();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // core_clk and cfg_clk from one source: cfg_clk toggles on every core_clk
    // rising edge, in the same statement group, so their rising edges coincide
    // without a delta between them.
    initial begin
        int unsigned period_ps;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.8889;
        end
        period_ps = int'(period_ns * 1000.0);
        core_high_ns = real'(period_ps / 2) / 1000.0;
        core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
        void'($urandom(seed));
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    // ts_time stands still while ts_hold is set, apart from ts_advance more
    // ticks. The falling edges that did not count are kept as ranges of edge
    // numbers, so that ts_at stays exact.
    bit ts_hold = 0;
    int ts_advance = 0;
    int ts_edges = 0;
    int ts_skip_from [$];
    int ts_skip_to [$];

    task automatic ts_skip(int edge_number);
        if (ts_skip_to.size() > 0 && ts_skip_to[ts_skip_to.size() - 1] == edge_number) begin
            ts_skip_to[ts_skip_to.size() - 1] = edge_number + 1;
        end else begin
            ts_skip_from.push_back(edge_number);
            ts_skip_to.push_back(edge_number + 1);
        end
    endtask

    // ts_clk is asynchronous, with a random phase. ts_time counts on the
    // falling edge, so the block registers ts_start + k at rising edge k
    // unless the count was held.
    initial begin
        #0;
        ts_phase_ns = real'(rnd(6400)) / 1000.0 + 0.05;
        ts_start = {16'(rnd(65536)), 32'($urandom)};
        // low time bits close to their wrap, which then falls inside the traffic
        if ($test$plusargs("ts_wrap")) begin
            ts_start[31:0] = 32'hFFFF_FFFF - 32'(360 + rnd(100));
        end
        ts_time = ts_start;
        #(ts_phase_ns);
        forever begin
            ts_clk = 1'b1;
            #(tick_ns / 2.0);
            ts_clk = 1'b0;
            if (!ts_hold || ts_advance > 0) begin
                ts_time = ts_time + 48'd1;
                if (ts_hold) begin
                    ts_advance--;
                end
            end else begin
                ts_skip(ts_edges);
            end
            ts_edges++;
            #(tick_ns / 2.0);
        end
    end

    // registered ts_time at time t
    function automatic logic [31:0] ts_at(real t);
        longint k;
        longint held;
        if (t < ts_phase_ns) begin
            return ts_start[31:0] - 32'd1;
        end
        k = longint'($floor((t - ts_phase_ns) / tick_ns));
        held = 0;
        foreach (ts_skip_from[i]) begin
            if (ts_skip_from[i] < k) begin
                held += ((ts_skip_to[i] < k) ? ts_skip_to[i] : k) - ts_skip_from[i];
            end
        end
        return ts_start[31:0] + 32'(k - held);
    endfunction

    always @(posedge cfg_clk) begin
        cfg_edges++;
    end

    `include "agents.svh"
    `include "scoreboard.svh"
    `include "tests.svh"

    // watchdog
    initial begin
        real limit_ns;
        if (!$value$plusargs("limit_us=%f", limit_ns)) begin
            limit_ns = 200.0;
        end
        limit_ns = limit_ns * 1000.0;
        #(limit_ns);
        fail($sformatf("watchdog: run still going after %0.1f us", limit_ns / 1000.0));
        $display("BENCH FAIL [%s] %0d errors", test_name, errors);
        $finish;
    end

    // payload function against the vectors of the reference model, when present
    localparam string VECTOR_FILE = "tests/cases/arx_vectors.txt";
    logic [63:0] vectors [0:5999];
    int vector_words = 6000;

    task automatic check_vectors();
        int fd;
        int n;
        logic [63:0] got;
        fd = $fopen(VECTOR_FILE, "r");
        if (fd == 0) begin
            note("no payload vectors to compare");
            return;
        end
        $fclose(fd);
        for (int i = 0; i < vector_words; i++) begin
            vectors[i] = '1;
        end
        $readmemh(VECTOR_FILE, vectors);
        n = 0;
        for (int i = 0; i + 5 < vector_words && vectors[i + 4] != '1; i += 6) begin
            got = payload_word(payload_seed({vectors[i + 1], vectors[i]}, vectors[i + 2][5:0], vectors[i + 3][23:0]), vectors[i + 4][15:0]);
            if (got != vectors[i + 5]) begin
                fail($sformatf("payload vector %0d: key %h%h stream %0d seq %h word %h gives %h, expected %h", i / 6, vectors[i + 1], vectors[i], vectors[i + 2], vectors[i + 3], vectors[i + 4], got, vectors[i + 5]));
            end
            n++;
        end
        if (n == 0) begin
            fail("payload vector file holds no vectors");
        end
    endtask

    initial begin
        #1;
        check_vectors();
        run_test();
        finish_run();
    end

    task automatic finish_run();
        if (errors == 0) begin
            $display("[%s] %0d cycles, %0d requests, %0d responses, %0d records checked, records at most %0d cycles after their last beat", test_name, cyc, requests_seen, responses_sent, records_checked, record_delay_max);
            $display("BENCH PASS");
        end else begin
            $display("[%s] records at most %0d cycles after their last beat", test_name, record_delay_max);
            $display("BENCH FAIL [%s] %0d errors", test_name, errors);
        end
        $finish;
    endtask

endmodule
