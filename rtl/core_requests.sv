// Counter requests from the cfg domain. A four-phase request from axil_regs is
// passed as a four-phase request to the histogram, the statistics or the
// overrun flags by cnt_op, and the answer is held on cnt_rdata and cnt_err with
// cnt_ack. While the core is not ready we answer at once with an error, so a
// core reset never holds up the AXI4-Lite slave.
module core_requests (
    input  logic        core_ck,
    input  logic        core_rst,
    input  logic        core_ready,

    // from the cfg domain
    input  logic        cnt_req,
    input  logic [2:0]  cnt_op,
    output logic        cnt_ack,
    output logic [31:0] cnt_rdata,
    output logic        cnt_err,

    // targets
    output logic        hist_req,
    input  logic        hist_ack,
    input  logic [31:0] hist_rdata,
    output logic        stats_req,
    input  logic        stats_ack,
    input  logic [31:0] stats_rdata,
    output logic        ovr_req,
    input  logic        ovr_ack
);

    // target handshake
    logic target_busy;
    logic target_done;
    logic draining;
    logic start;
    logic refuse;
    logic op_hist;
    logic op_stats;
    logic op_overrun;

    assign op_hist = cnt_op == 3'd0 || cnt_op == 3'd1;
    assign op_stats = cnt_op >= 3'd2 && cnt_op <= 3'd5;
    assign op_overrun = cnt_op == 3'd6;

    assign target_busy = hist_req || stats_req || ovr_req || draining;
    assign target_done = (hist_req && hist_ack) || (stats_req && stats_ack) || (ovr_req && ovr_ack);
    assign start = cnt_req && !cnt_ack && !target_busy;
    assign refuse = !(op_hist || op_stats || op_overrun) || !core_ready || core_rst;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            hist_req <= 1'b0;
            stats_req <= 1'b0;
            ovr_req <= 1'b0;
            draining <= 1'b0;
        end else if (start && !refuse) begin
            hist_req <= op_hist;
            stats_req <= op_stats;
            ovr_req <= op_overrun;
        end else if (target_done) begin
            hist_req <= 1'b0;
            stats_req <= 1'b0;
            ovr_req <= 1'b0;
            draining <= 1'b1;
        end else if (!hist_ack && !stats_ack && !ovr_ack) begin
            draining <= 1'b0;
        end
    end

    // Answer to the cfg domain. cnt_ack also stays high while a target
    // request whose cfg request was withdrawn by a cfg reset is still open,
    // because the request fields from axil_regs must not change before the
    // target is done. These flops are not cleared by core_rst, to keep a
    // given answer through a core reset. A request that a core reset cuts off
    // starts again and is refused.
    logic answer;
    logic cnt_ack_next;

    assign answer = target_done && !core_rst;
    assign cnt_ack_next = (cnt_ack && (cnt_req || target_busy)) || (start && refuse) || answer || (!cnt_req && target_busy);

    always_ff @(posedge core_ck) begin
        cnt_ack <= cnt_ack_next;
    end

    always_ff @(posedge core_ck) begin
        if (start && refuse) begin
            cnt_rdata <= '0;
            cnt_err <= 1'b1;
        end else if (answer) begin
            cnt_rdata <= hist_req ? hist_rdata : (stats_req ? stats_rdata : 32'd0);
            cnt_err <= 1'b0;
        end
    end

endmodule
