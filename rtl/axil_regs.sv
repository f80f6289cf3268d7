// AXI4-Lite slave and register file on cfg_clk. We take one transaction at a
// time, a write once AW and W are both valid and otherwise a read, each with a
// registered ready. Local registers answer in the next cycle. Context writes
// and counter accesses go to the core as four-phase requests, and their
// response waits for the core's answer.
module axil_regs #(
    parameter int LANES = 8
) (
    input  logic         cfg_ck,
    input  logic         cfg_rst,
    input  logic         scan_en,

    // AXI4-Lite slave
    input  logic [13:0]  axil_awaddr,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    output logic [1:0]   axil_bresp,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    input  logic [13:0]  axil_araddr,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_rvalid,
    input  logic         axil_rready,

    // core status
    input  logic         core_ready,
    input  logic         time_valid,
    input  logic [63:0]  overrun,

    // configuration
    output logic [63:0]  configured,
    output logic         ctx_wr_req,
    output logic [5:0]   ctx_wr_stream,
    output logic [159:0] ctx_wr_data,
    input  logic         ctx_wr_ack,
    input  logic         ctx_wr_err,

    // counter requests
    output logic         cnt_req,
    output logic [2:0]   cnt_op,
    output logic [5:0]   cnt_stream,
    output logic [3:0]   cnt_bin,
    output logic [31:0]  cnt_wdata,
    input  logic         cnt_ack,
    input  logic [31:0]  cnt_rdata,
    input  logic         cnt_err
);

    localparam logic [1:0] RespOkay = 2'b00;
    localparam logic [1:0] RespSlverr = 2'b10;
    localparam logic [3:0] LaneCount = 4'(LANES);

    // transaction state
    typedef enum logic [2:0] {
        Idle,
        TakeWrite,
        TakeRead,
        Execute,
        ContextWait,
        CounterWait,
        Respond
    } state_t;

    state_t state;

    logic [13:0] addr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic        write_q;

    // address decode of the captured transaction
    logic       hit_id;
    logic       hit_status;
    logic       hit_overrun;
    logic       hit_ctx_write;
    logic       hit_hist;
    logic       hit_stream_counter;
    logic [6:0] hit_rw;
    logic       aligned;
    logic       to_counter;
    logic       to_context;
    logic       local_ok;

    assign aligned = addr_q[1:0] == 2'b00;
    assign hit_id = addr_q[13:2] == 12'h000;
    assign hit_status = addr_q[13:2] == 12'h001;
    assign hit_rw[0] = addr_q[13:2] == 12'h004;
    assign hit_rw[1] = addr_q[13:2] == 12'h005;
    assign hit_overrun = addr_q[13:3] == 11'h003;
    assign hit_rw[2] = addr_q[13:2] == 12'h008;
    assign hit_rw[3] = addr_q[13:2] == 12'h009;
    assign hit_rw[4] = addr_q[13:2] == 12'h00A;
    assign hit_rw[5] = addr_q[13:2] == 12'h00B;
    assign hit_rw[6] = addr_q[13:2] == 12'h00C;
    assign hit_ctx_write = addr_q[13:2] == 12'h00D;
    assign hit_hist = addr_q[13:12] == 2'b01;
    assign hit_stream_counter = addr_q[13:9] == 5'b10000;

    assign to_counter = aligned && (hit_hist || hit_stream_counter || (hit_overrun && write_q));
    assign to_context = aligned && hit_ctx_write && write_q;
    assign local_ok = aligned && (write_q ? |hit_rw : (hit_id || hit_status || |hit_rw || (hit_overrun && core_ready)));

    // CONFIGURED_LO, CONFIGURED_HI, KEY0 to KEY3 and TIMEOUT, a clock gate a byte
    logic [6:0][31:0] rw_reg;

    for (genvar r = 0; r < 7; r++) begin : g_reg
        for (genvar b = 0; b < 4; b++) begin : g_byte
            logic       byte_en;
            logic       byte_ck;
            logic [7:0] byte_q;

            assign byte_en = cfg_rst || (state == Execute && write_q && aligned && hit_rw[r] && wstrb_q[b]);

            clock_gate u_gate (
                .clk     (cfg_ck),
                .en      (byte_en),
                .test_en (scan_en),
                .gclk    (byte_ck)
            );

            always_ff @(posedge byte_ck) begin
                if (cfg_rst) begin
                    byte_q <= '0;
                end else begin
                    byte_q <= wdata_q[8 * b +: 8];
                end
            end

            assign rw_reg[r][8 * b +: 8] = byte_q;
        end
    end

    assign configured = {rw_reg[1], rw_reg[0]};
    assign ctx_wr_data = {rw_reg[6], rw_reg[5], rw_reg[4], rw_reg[3], rw_reg[2]};

    // local read data
    logic [31:0] local_rdata;

    always_comb begin
        local_rdata = '0;
        if (hit_id) begin
            local_rdata = {16'hCA11, 8'h01, 4'h0, LaneCount};
        end
        if (hit_status) begin
            local_rdata = {29'd0, ctx_wr_req || ctx_wr_ack, time_valid, core_ready};
        end
        if (hit_overrun) begin
            local_rdata = addr_q[2] ? overrun[63:32] : overrun[31:0];
        end
        for (int r = 0; r < 7; r++) begin
            if (hit_rw[r]) begin
                local_rdata = rw_reg[r];
            end
        end
    end

    // counter operation of the captured transaction
    logic [2:0] counter_op;
    logic [5:0] counter_stream;

    always_comb begin
        if (hit_hist) begin
            counter_op = write_q ? 3'd1 : 3'd0;
            counter_stream = addr_q[11:6];
        end else if (hit_overrun) begin
            counter_op = 3'd6;
            counter_stream = {5'd0, addr_q[2]};
        end else begin
            counter_op = {1'b0, addr_q[2], write_q} + 3'd2;
            counter_stream = addr_q[8:3];
        end
    end

    // transaction sequence
    always_ff @(posedge cfg_ck) begin
        if (cfg_rst) begin
            state <= Idle;
            axil_awready <= 1'b0;
            axil_wready <= 1'b0;
            axil_arready <= 1'b0;
            axil_bvalid <= 1'b0;
            axil_bresp <= RespOkay;
            axil_rvalid <= 1'b0;
            axil_rresp <= RespOkay;
            axil_rdata <= '0;
            ctx_wr_req <= 1'b0;
            ctx_wr_stream <= '0;
            cnt_req <= 1'b0;
        end else begin
            case (state)
                Idle: begin
                    if (axil_awvalid && axil_wvalid) begin
                        state <= TakeWrite;
                        axil_awready <= 1'b1;
                        axil_wready <= 1'b1;
                    end else if (axil_arvalid) begin
                        state <= TakeRead;
                        axil_arready <= 1'b1;
                    end
                end

                // A master in reset drops its valids while our readies are
                // high, and then no handshake has taken place.
                TakeWrite: begin
                    state <= axil_awvalid && axil_wvalid ? Execute : Idle;
                    axil_awready <= 1'b0;
                    axil_wready <= 1'b0;
                end

                TakeRead: begin
                    state <= axil_arvalid ? Execute : Idle;
                    axil_arready <= 1'b0;
                end

                Execute: begin
                    if (to_context) begin
                        if (!ctx_wr_ack) begin
                            state <= ContextWait;
                            ctx_wr_req <= 1'b1;
                            ctx_wr_stream <= wdata_q[5:0];
                        end
                    end else if (to_counter) begin
                        if (!cnt_ack) begin
                            state <= CounterWait;
                            cnt_req <= 1'b1;
                        end
                    end else begin
                        state <= Respond;
                        if (write_q) begin
                            axil_bvalid <= 1'b1;
                            axil_bresp <= local_ok ? RespOkay : RespSlverr;
                        end else begin
                            axil_rvalid <= 1'b1;
                            axil_rresp <= local_ok ? RespOkay : RespSlverr;
                            axil_rdata <= local_ok ? local_rdata : 32'd0;
                        end
                    end
                end

                ContextWait: begin
                    if (ctx_wr_ack) begin
                        state <= Respond;
                        ctx_wr_req <= 1'b0;
                        axil_bvalid <= 1'b1;
                        axil_bresp <= ctx_wr_err ? RespSlverr : RespOkay;
                    end
                end

                CounterWait: begin
                    if (cnt_ack) begin
                        state <= Respond;
                        cnt_req <= 1'b0;
                        if (write_q) begin
                            axil_bvalid <= 1'b1;
                            axil_bresp <= cnt_err ? RespSlverr : RespOkay;
                        end else begin
                            axil_rvalid <= 1'b1;
                            axil_rresp <= cnt_err ? RespSlverr : RespOkay;
                            axil_rdata <= cnt_err ? 32'd0 : cnt_rdata;
                        end
                    end
                end

                Respond: begin
                    if (axil_bvalid && axil_bready) begin
                        state <= Idle;
                        axil_bvalid <= 1'b0;
                    end
                    if (axil_rvalid && axil_rready) begin
                        state <= Idle;
                        axil_rvalid <= 1'b0;
                    end
                end

                default: begin
                    state <= Idle;
                end
            endcase
        end
    end

    // captured address, data and strobes
    always_ff @(posedge cfg_ck) begin
        if (axil_awready) begin
            addr_q <= axil_awaddr;
            wdata_q <= axil_wdata;
            wstrb_q <= axil_wstrb;
            write_q <= 1'b1;
        end else if (axil_arready) begin
            addr_q <= axil_araddr;
            write_q <= 1'b0;
        end
    end

    // Counter request fields are loaded only as a request starts and are not
    // cleared by cfg_rst, because a request cut off by a cfg reset is still
    // carried out in the core with these fields.
    always_ff @(posedge cfg_ck) begin
        if (state == Execute && to_counter && !cnt_ack && !cfg_rst) begin
            cnt_op <= counter_op;
            cnt_stream <= counter_stream;
            cnt_bin <= addr_q[5:2];
            cnt_wdata <= wdata_q;
        end
    end

endmodule
