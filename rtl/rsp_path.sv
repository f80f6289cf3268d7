// Response input and issue stage. Beats are taken into the rsp_in_ input
// register, wait in a two-entry skid buffer when they cannot issue, and issue
// one a cycle with the packet's header fields held beside them. A header needs
// a verdict credit, every beat needs lane_ready, and a starved background
// user gets an empty issue cycle after any cycle that issued a beat.
module rsp_path (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         path_open,
    input  logic [63:0]  configured,

    // response in
    input  logic [511:0] rsp_in_tdata,
    input  logic [63:0]  rsp_in_tkeep,
    input  logic         rsp_in_tlast,
    input  logic         rsp_in_tvalid,
    output logic         rsp_in_tready,

    // issue conditions
    input  logic [3:0]   hole_req,
    input  logic         verdict_credit,
    input  logic         lane_ready,

    // issue stage
    output logic         iss_valid,
    output logic         iss_first,
    output logic         iss_last,
    output logic [511:0] iss_data,
    output logic [63:0]  iss_keep,
    output logic [15:0]  iss_word,
    output logic [5:0]   iss_stream,
    output logic [23:0]  iss_seq,
    output logic [31:0]  iss_time,
    output logic         iss_configured
);

    // input register, loaded every cycle so that tvalid does not reach its enables
    logic         in_valid;
    logic [511:0] in_data;
    logic [63:0]  in_keep;
    logic         in_last;
    logic         accept;

    assign accept = rsp_in_tvalid && rsp_in_tready;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always_ff @(posedge core_ck) begin
        in_data <= rsp_in_tdata;
        in_keep <= rsp_in_tkeep;
        in_last <= rsp_in_tlast;
    end

    // skid buffer, entry 0 oldest
    logic [1:0]   skid_count;
    logic [511:0] skid_data [2];
    logic [63:0]  skid_keep [2];
    logic         skid_last [2];

    // oldest waiting beat
    logic         head_valid;
    logic [511:0] head_data;
    logic [63:0]  head_keep;
    logic         head_last;
    logic         head_first;
    logic         in_packet;

    assign head_valid = skid_count != '0 || in_valid;
    assign head_data = skid_count != '0 ? skid_data[0] : in_data;
    assign head_keep = skid_count != '0 ? skid_keep[0] : in_keep;
    assign head_last = skid_count != '0 ? skid_last[0] : in_last;
    assign head_first = !in_packet;

    // issue decision
    logic gap;
    logic issue;

    assign gap = (hole_req != '0) && iss_valid;
    assign issue = head_valid && lane_ready && !gap && (!head_first || verdict_credit);

    // skid buffer and ready
    //
    // Ready is registered, so it is high only while the input register and the
    // skid buffer together hold at most one beat. A beat then always finds room.
    logic [1:0] skid_next;

    always_comb begin
        skid_next = skid_count;
        if (issue && !in_valid) begin
            skid_next = skid_count - 2'd1;
        end else if (!issue && in_valid) begin
            skid_next = skid_count + 2'd1;
        end
    end

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            skid_count <= '0;
            rsp_in_tready <= 1'b0;
        end else begin
            skid_count <= skid_next;
            rsp_in_tready <= path_open && 2'(accept) + skid_next <= 2'd1;
        end
    end

    always_ff @(posedge core_ck) begin
        if (skid_count == 2'd2 && issue) begin
            skid_data[0] <= skid_data[1];
            skid_keep[0] <= skid_keep[1];
            skid_last[0] <= skid_last[1];
        end
        if (in_valid && ((skid_count == 2'd0 && !issue) || (skid_count == 2'd1 && issue))) begin
            skid_data[0] <= in_data;
            skid_keep[0] <= in_keep;
            skid_last[0] <= in_last;
        end
        if (in_valid && ((skid_count == 2'd1 && !issue) || (skid_count == 2'd2 && issue))) begin
            skid_data[1] <= in_data;
            skid_keep[1] <= in_keep;
            skid_last[1] <= in_last;
        end
    end

    // packet framing: the first beat after reset and every beat after tlast is a header
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            in_packet <= 1'b0;
        end else if (issue) begin
            in_packet <= !head_last;
        end
    end

    // issue registers
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            iss_valid <= 1'b0;
            iss_first <= 1'b0;
            iss_last <= 1'b0;
            iss_configured <= 1'b0;
        end else begin
            iss_valid <= issue;
            if (issue) begin
                iss_first <= head_first;
                iss_last <= head_last;
                if (head_first) begin
                    iss_configured <= configured[head_data[61:56]];
                end
            end
        end
    end

    always_ff @(posedge core_ck) begin
        if (issue) begin
            iss_data <= head_data;
            iss_keep <= head_keep;
            if (head_first) begin
                iss_word <= '0;
                iss_stream <= head_data[61:56];
                iss_seq <= head_data[55:32];
                iss_time <= head_data[31:0];
            end else begin
                iss_word <= iss_word + 16'd8;
            end
        end
    end

endmodule
