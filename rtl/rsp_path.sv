// Response input and issue stage. A beat that arrives with nothing waiting
// goes from the rsp_in_ pins straight into the issue registers. A beat that
// cannot issue stays in those registers with iss_valid low, which makes them
// a one-entry skid buffer, and issues from there. A header needs a verdict
// credit, every beat needs lane_ready, and a starved background user gets an
// empty issue cycle after any cycle that issued a beat. A header's configured
// bit follows a cycle after the header, from registers.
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
    input  logic         verdict_room,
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

    // configured bit of the header issued in the previous cycle
    output logic         read_configured
);

    // issue decision
    //
    // may_issue is decoded from flops only. rsp_in_tvalid reaches just the
    // valid, held, framing and ready flops, and the wide registers load on
    // flop-derived enables, so the data pins see no more than a 2:1 mux
    // inside their 400 ps input budget.
    logic held;
    logic in_packet;
    logic head_first;
    logic may_issue;
    logic accept;
    logic head_valid;
    logic issue;

    assign head_first = !in_packet;
    assign may_issue = lane_ready && !(hole_req != '0 && iss_valid) && (in_packet || verdict_credit);
    assign accept = rsp_in_tvalid && rsp_in_tready;
    assign head_valid = held || accept;
    assign issue = may_issue && head_valid;

    // oldest beat: the one held in the issue registers, or the one at the pins
    logic [61:0] head_header;
    logic        head_last;

    assign head_header = held ? iss_data[61:0] : rsp_in_tdata[61:0];
    assign head_last = held ? iss_last : rsp_in_tlast;

    // held beat and ready
    //
    // Ready is registered and high only while no beat will be held and a
    // header taken next would have a verdict credit, so an accepted beat that
    // cannot issue always finds room and waits only for lane_ready or a hole.
    // One entry is enough because whenever ready is low for a held beat, that
    // beat can take the next issue cycle. A deeper buffer would only keep a
    // standing queue, and a cycle of latency, while lane_ready throttles the
    // stage.
    logic held_next;

    assign held_next = head_valid && !may_issue;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            held <= 1'b0;
            rsp_in_tready <= 1'b0;
        end else begin
            held <= held_next;
            rsp_in_tready <= path_open && !held_next && verdict_room;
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
        end else begin
            iss_valid <= issue;
            iss_first <= head_first;
        end
    end

    // The beat registers take the pins in every cycle that holds no beat,
    // whether or not one arrives, because their contents count only with
    // iss_valid. This keeps rsp_in_tvalid out of their enable.
    always_ff @(posedge core_ck) begin
        if (!held) begin
            iss_data <= rsp_in_tdata;
            iss_keep <= rsp_in_tkeep;
            iss_last <= rsp_in_tlast;
        end
    end

    // Header fields are held for the whole packet, so they load only when a
    // header may issue. Without a beat they take don't-care values while the
    // stage is empty.
    always_ff @(posedge core_ck) begin
        if (may_issue && head_first) begin
            iss_stream <= head_header[61:56];
            iss_seq <= head_header[55:32];
            iss_time <= head_header[31:0];
        end
    end

    // Configured lookup, in the cycle after issue. The stream is registered
    // again, because iss_stream may already hold the next header, and the bits
    // are copied next to the stage, so the 64-way select starts from local
    // flops and the pins never reach it. The register file changes a cfg_clk
    // cycle after the AW handshake and before B, so a header that issues on
    // arrival, whose bit is sampled one core cycle after its handshake, sees
    // the old bit if that handshake came before AW and the new one after B.
    logic [63:0] configured_copy;
    logic [5:0]  read_stream;

    always_ff @(posedge core_ck) begin
        configured_copy <= configured;
        read_stream <= iss_stream;
    end

    assign read_configured = configured_copy[read_stream];

    // Beat number of the packet. The register loads every cycle and steps only
    // after a cycle that issued, so while the stage is empty it already holds
    // the number of the next beat and rsp_in_tvalid stays out of its enable.
    always_ff @(posedge core_ck) begin
        if (head_first) begin
            iss_word <= '0;
        end else if (iss_valid) begin
            iss_word <= iss_word + 16'd8;
        end
    end

endmodule
