// Header results and verdict records. Each header issued is followed for two
// cycles to its commit result, which gives the histogram update and a queue
// entry. The queue is in packet order, so the lane array's result for a packet
// always meets its own entry at the head, and the record is assembled then.
module verdict_track (
    input  logic        core_ck,
    input  logic        core_rst,

    // issue stage
    input  logic        iss_valid,
    input  logic        iss_first,
    input  logic [5:0]  iss_stream,
    input  logic [23:0] iss_seq,

    // configured bit of the header, I+1
    input  logic        read_configured,

    // commit result, two cycles after issue
    input  logic        cm_valid,
    input  logic        cm_match,
    input  logic [31:0] cm_latency,

    // histogram update
    output logic        hist_valid,
    output logic [5:0]  hist_stream,
    output logic [3:0]  hist_bin,

    // packet result from the lane array
    input  logic        pkt_valid,
    input  logic [31:0] pkt_mismatch,

    // mismatch add
    output logic        stat_valid,
    output logic [5:0]  stat_stream,
    output logic [31:0] stat_mismatch,

    // record
    output logic        rec_valid,
    output logic [63:0] rec_data
);

    localparam logic [1:0] PASS = 2'd0;
    localparam logic [1:0] CORRUPT = 2'd1;
    localparam logic [1:0] UNKNOWN = 2'd2;
    localparam logic [1:0] UNCONFIGURED = 2'd3;

    // follow headers to the commit
    logic        hdr1_valid;
    logic [5:0]  hdr1_stream;
    logic [23:0] hdr1_seq;
    logic        hdr2_valid;
    logic [5:0]  hdr2_stream;
    logic [23:0] hdr2_seq;
    logic        hdr2_configured;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            hdr1_valid <= 1'b0;
            hdr2_valid <= 1'b0;
        end else begin
            hdr1_valid <= iss_valid && iss_first;
            hdr2_valid <= hdr1_valid;
        end
    end

    always_ff @(posedge core_ck) begin
        hdr1_stream <= iss_stream;
        hdr1_seq <= iss_seq;
        hdr2_stream <= hdr1_stream;
        hdr2_seq <= hdr1_seq;
        hdr2_configured <= read_configured;
    end

    // commit result
    logic        matched;
    logic [3:0]  bin;

    assign matched = hdr2_valid && hdr2_configured && cm_valid && cm_match;

    latency_bin u_latency_bin (
        .latency (cm_latency),
        .bin     (bin)
    );

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            hist_valid <= 1'b0;
        end else begin
            hist_valid <= matched;
        end
    end

    always_ff @(posedge core_ck) begin
        hist_stream <= hdr2_stream;
        hist_bin <= bin;
    end

    // header results in packet order, at most 16 because of the issue credit
    logic [3:0]  head;
    logic [3:0]  tail;
    logic [1:0]  entry_status [16];
    logic [5:0]  entry_stream [16];
    logic [23:0] entry_seq [16];
    logic [15:0] entry_latency [16];

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            head <= '0;
            tail <= '0;
        end else begin
            if (hdr2_valid) begin
                tail <= tail + 4'd1;
            end
            if (pkt_valid) begin
                head <= head + 4'd1;
            end
        end
    end

    // PASS stands for a match until the mismatch count is known
    always_ff @(posedge core_ck) begin
        if (hdr2_valid) begin
            if (!hdr2_configured) begin
                entry_status[tail] <= UNCONFIGURED;
            end else if (matched) begin
                entry_status[tail] <= PASS;
            end else begin
                entry_status[tail] <= UNKNOWN;
            end
            entry_stream[tail] <= hdr2_stream;
            entry_seq[tail] <= hdr2_seq;
        end
    end

    // The latency follows a cycle later from a register, so the commit result
    // drives 17 flops rather than the whole queue, and saturates on the way
    // in. It goes in whatever the match, and the record zeroes it for any
    // other status.
    logic        latency_valid;
    logic [3:0]  latency_slot;
    logic [15:0] latency_low;
    logic        latency_over;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            latency_valid <= 1'b0;
        end else begin
            latency_valid <= hdr2_valid;
        end
    end

    always_ff @(posedge core_ck) begin
        latency_slot <= tail;
        latency_low <= cm_latency[15:0];
        latency_over <= cm_latency[31:16] != '0;
        if (latency_valid) begin
            entry_latency[latency_slot] <= latency_over ? '1 : latency_low;
        end
    end

    // record
    logic [1:0]  status;
    logic [15:0] mismatch_bits;
    logic [15:0] latency_field;
    logic        head_matched;

    assign head_matched = entry_status[head] == PASS;
    assign latency_field = head_matched ? entry_latency[head] : '0;

    always_comb begin
        status = entry_status[head];
        if (head_matched && pkt_mismatch != '0) begin
            status = CORRUPT;
        end
        if (entry_status[head] == UNCONFIGURED) begin
            mismatch_bits = '0;
        end else if (pkt_mismatch[31:16] != '0) begin
            mismatch_bits = '1;
        end else begin
            mismatch_bits = pkt_mismatch[15:0];
        end
    end

    assign rec_valid = pkt_valid;
    assign rec_data = {status, entry_stream[head], entry_seq[head], mismatch_bits, latency_field};

    // mismatch add, registered so that the SRAM address comes from flops
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            stat_valid <= 1'b0;
        end else begin
            stat_valid <= pkt_valid && head_matched;
        end
    end

    always_ff @(posedge core_ck) begin
        stat_stream <= entry_stream[head];
        stat_mismatch <= pkt_mismatch;
    end

endmodule
