// Four-state check that no control output of callanish_rv is X after reset
`timescale 1ns/1ps

module xcheck_tb;

    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg ts_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg ts_rst_n = 1'b0;
    reg [47:0] ts_time = 48'h0000_1234_5000;

    reg [511:0] req_in_tdata = 512'd0;
    reg [63:0] req_in_tkeep = {64{1'b1}};
    reg req_in_tlast = 1'b1;
    reg [5:0] req_in_tid = 6'd0;
    reg req_in_tvalid = 1'b0;
    wire req_in_tready;
    wire [511:0] req_out_tdata;
    wire [63:0] req_out_tkeep;
    wire req_out_tlast;
    wire [5:0] req_out_tid;
    wire req_out_tvalid;
    reg req_out_tready = 1'b1;
    reg [511:0] rsp_in_tdata = 512'd0;
    reg [63:0] rsp_in_tkeep = {64{1'b1}};
    reg rsp_in_tlast = 1'b1;
    reg rsp_in_tvalid = 1'b0;
    wire rsp_in_tready;
    wire [63:0] vrd_data;
    wire vrd_valid;
    reg vrd_ready = 1'b1;

    reg [13:0] axil_awaddr = 14'd0;
    reg axil_awvalid = 1'b0;
    wire axil_awready;
    reg [31:0] axil_wdata = 32'd0;
    reg [3:0] axil_wstrb = 4'hF;
    reg axil_wvalid = 1'b0;
    wire axil_wready;
    wire [1:0] axil_bresp;
    wire axil_bvalid;
    reg axil_bready = 1'b1;
    reg [13:0] axil_araddr = 14'd0;
    reg axil_arvalid = 1'b0;
    wire axil_arready;
    wire [31:0] axil_rdata;
    wire [1:0] axil_rresp;
    wire axil_rvalid;
    reg axil_rready = 1'b1;
    wire [15:0] scan_out;

    callanish_rv dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .ts_clk         (ts_clk),
        .scan_clk       (1'b0),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .ts_rst_n       (ts_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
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

    // core_clk 0.889 ns, cfg_clk from the same edges at half rate
    always begin
        #0.444;
        core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #0.445;
        core_clk = 1'b0;
    end

    initial begin
        #1.37;
        forever begin
            ts_clk = 1'b1;
            #3.2;
            ts_clk = 1'b0;
            ts_time = ts_time + 48'd1;
            #3.2;
        end
    end

    integer cycle = 0;
    integer errors = 0;

    task check_bit(input value, input [8*16-1:0] name);
        if (value !== 1'b0 && value !== 1'b1) begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("XCHECK FAIL cycle %0d: %0s is %b", cycle, name, value);
            end
        end
    endtask

    // The synchronizers have acted on every domain by cycle 10, with the pins
    // still low, so every control output is judged from there on.
    always @(negedge core_clk) begin
        cycle = cycle + 1;
        if (cycle >= 10) begin
            check_bit(req_in_tready, "req_in_tready");
            check_bit(req_out_tvalid, "req_out_tvalid");
            check_bit(rsp_in_tready, "rsp_in_tready");
            check_bit(vrd_valid, "vrd_valid");
            check_bit(axil_awready, "axil_awready");
            check_bit(axil_wready, "axil_wready");
            check_bit(axil_bvalid, "axil_bvalid");
            check_bit(axil_bresp[0], "axil_bresp[0]");
            check_bit(axil_bresp[1], "axil_bresp[1]");
            check_bit(axil_arready, "axil_arready");
            check_bit(axil_rvalid, "axil_rvalid");
            check_bit(axil_rresp[0], "axil_rresp[0]");
            check_bit(axil_rresp[1], "axil_rresp[1]");
        end
    end

    // AXI4-Lite, driven between cfg_clk rising edges
    task axil_write(input [13:0] addr, input [31:0] data);
        reg aw_done;
        reg w_done;
        integer n;
        begin
            @(negedge cfg_clk);
            axil_awaddr = addr;
            axil_wdata = data;
            axil_awvalid = 1'b1;
            axil_wvalid = 1'b1;
            aw_done = 1'b0;
            w_done = 1'b0;
            n = 0;
            while (!(aw_done && w_done) && n < 200) begin
                @(posedge cfg_clk);
                aw_done = aw_done | axil_awready;
                w_done = w_done | axil_wready;
                n = n + 1;
                @(negedge cfg_clk);
                axil_awvalid = !aw_done;
                axil_wvalid = !w_done;
            end
            n = 0;
            while (axil_bvalid !== 1'b1 && n < 200) begin
                @(posedge cfg_clk);
                n = n + 1;
            end
            @(negedge cfg_clk);
        end
    endtask

    task axil_read(input [13:0] addr);
        integer n;
        begin
            @(negedge cfg_clk);
            axil_araddr = addr;
            axil_arvalid = 1'b1;
            n = 0;
            @(posedge cfg_clk);
            while (axil_arready !== 1'b1 && n < 200) begin
                @(posedge cfg_clk);
                n = n + 1;
            end
            @(negedge cfg_clk);
            axil_arvalid = 1'b0;
            n = 0;
            while (axil_rvalid !== 1'b1 && n < 200) begin
                @(posedge cfg_clk);
                n = n + 1;
            end
            @(negedge cfg_clk);
        end
    endtask

    initial begin
        // each reset at its minimum length
        fork
            begin
                repeat (8) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge cfg_clk);
                @(negedge cfg_clk);
                cfg_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ts_clk);
                #1.0;
                ts_rst_n = 1'b1;
            end
        join
        repeat (300) @(posedge core_clk);

        // registers, a context write, one request and one response
        axil_read(14'h0000);
        axil_read(14'h0004);
        axil_write(14'h0020, 32'h0123_4567);
        axil_write(14'h0034, 32'd0);
        axil_write(14'h0010, 32'd1);
        axil_read(14'h2004);
        @(negedge core_clk);
        req_in_tvalid = 1'b1;
        @(posedge core_clk);
        while (req_in_tready !== 1'b1) begin
            @(posedge core_clk);
        end
        @(negedge core_clk);
        req_in_tvalid = 1'b0;
        while (req_out_tvalid !== 1'b1) begin
            @(posedge core_clk);
        end
        rsp_in_tdata[63:0] = req_out_tdata[63:0];
        @(negedge core_clk);
        rsp_in_tvalid = 1'b1;
        @(posedge core_clk);
        while (rsp_in_tready !== 1'b1) begin
            @(posedge core_clk);
        end
        @(negedge core_clk);
        rsp_in_tvalid = 1'b0;
        repeat (60) @(posedge core_clk);
        axil_read(14'h1000);

        if (errors == 0) begin
            $display("XCHECK PASS after %0d cycles", cycle);
        end else begin
            $display("XCHECK FAIL: %0d X samples", errors);
        end
        $finish;
    end

    initial begin
        #3000;
        $display("XCHECK FAIL: time-out");
        $finish;
    end

endmodule
