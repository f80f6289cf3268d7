// Table sweeper. We walk the streams in order, read each configured stream's
// timeout from the context store, and then probe every slot of the stream whose
// valid bit is set, one probe in flight at a time. The table judges the probe
// and retires the entry at commit if it has expired. A timeout of 0 skips the
// stream. The work is not urgent, so after a gap forced for either kind of
// access we ask for the next one no sooner than 64 cycles later.
module sweeper (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         time_valid,
    input  logic         core_ready,
    input  logic [63:0]  configured,
    input  logic [255:0] pend_count,

    // timeout read from the context store
    output logic         ctx_req,
    output logic [5:0]   ctx_stream,
    input  logic         ctx_gnt,
    input  logic         ctx_valid,
    input  logic [31:0]  ctx_timeout,

    // valid flops of the stream being walked
    output logic [5:0]   sw_stream,
    input  logic [15:0]  sw_valid_bits,

    // probe to the table
    output logic         pr_valid,
    input  logic         pr_ready,
    output logic [5:0]   pr_stream,
    output logic [3:0]   pr_slot,
    output logic [31:0]  pr_timeout,
    input  logic         pr_done,
    output logic         probe_busy,

    output logic         hole_req
);

    typedef enum logic [1:0] {
        STREAM_CHECK,
        TIMEOUT_REQUEST,
        TIMEOUT_WAIT,
        SLOT_WALK
    } phase_t;

    phase_t      phase;
    logic [5:0]  stream;
    logic [31:0] timeout;
    logic [4:0]  slot_next;
    logic        armed;
    logic [3:0]  armed_slot;
    logic        busy;
    logic [4:0]  refused;
    logic [4:0]  read_wait;
    logic [5:0]  hold;

    logic        running;
    logic [3:0]  stream_pend;
    logic        pend_room;
    logic        probe_take;

    assign running = time_valid && core_ready;
    assign stream_pend = pend_count[4*stream +: 4];
    assign pend_room = stream_pend <= 4'd10;

    assign ctx_req = phase == TIMEOUT_REQUEST;
    assign ctx_stream = stream;
    assign sw_stream = stream;

    assign pr_valid = armed && !busy && running && pend_room;
    assign pr_stream = stream;
    assign pr_slot = armed_slot;
    assign pr_timeout = timeout;
    assign probe_take = pr_valid && pr_ready;
    assign probe_busy = busy;

    // next set valid bit at or above slot_next
    logic [15:0] slot_mask;
    logic [15:0] slot_candidates;
    logic [15:0] slot_lowest;
    logic [3:0]  slot_found;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            slot_mask[q] = 5'(q) >= slot_next;
        end
        slot_candidates = sw_valid_bits & slot_mask;
        slot_lowest = slot_candidates & (~slot_candidates + 16'd1);
        slot_found = '0;
        for (int q = 0; q < 16; q++) begin
            slot_found = slot_found | ({4{slot_lowest[q]}} & 4'(q));
        end
    end

    // walk
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            phase <= STREAM_CHECK;
            stream <= '0;
            slot_next <= '0;
            armed <= 1'b0;
        end else begin
            case (phase)
                STREAM_CHECK: begin
                    if (running) begin
                        if (!configured[stream]) begin
                            stream <= stream + 6'd1;
                        end else if (hold <= 6'd18) begin
                            // The read starts with at most 17 cycles of the
                            // hold left, since the context store asks for its
                            // gap 17 cycles after our request at the earliest.
                            phase <= TIMEOUT_REQUEST;
                        end
                    end
                end
                TIMEOUT_REQUEST: begin
                    if (ctx_gnt) begin
                        phase <= TIMEOUT_WAIT;
                    end
                end
                TIMEOUT_WAIT: begin
                    if (ctx_valid) begin
                        if (ctx_timeout == '0) begin
                            phase <= STREAM_CHECK;
                            stream <= stream + 6'd1;
                        end else begin
                            phase <= SLOT_WALK;
                            slot_next <= '0;
                        end
                    end
                end
                SLOT_WALK: begin
                    if (armed) begin
                        if (probe_take) begin
                            armed <= 1'b0;
                            slot_next <= 5'(armed_slot) + 5'd1;
                        end
                    end else if (running) begin
                        if (slot_candidates != '0) begin
                            armed <= 1'b1;
                        end else begin
                            phase <= STREAM_CHECK;
                            stream <= stream + 6'd1;
                        end
                    end
                end
                default: begin
                    phase <= STREAM_CHECK;
                end
            endcase
        end
    end

    always_ff @(posedge core_ck) begin
        if (ctx_valid && phase == TIMEOUT_WAIT) begin
            timeout <= ctx_timeout;
        end
        if (!armed) begin
            armed_slot <= slot_found;
        end
    end

    // one probe between issue and commit
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            busy <= 1'b0;
        end else if (probe_take) begin
            busy <= 1'b1;
        end else if (pr_done) begin
            busy <= 1'b0;
        end
    end

    // Forced gaps. A probe taken after 16 refusals had one, and so had a
    // timeout read granted 17 or more cycles after its request, because the
    // context store asks for a gap once our read has waited 16 cycles in its
    // slot. Each starts a hold of 64 cycles before we ask again. The table
    // restarts its copy of the hold only on the probe event, so its copy is
    // never the longer one, and a gap that we asked for goes to the probe
    // rather than to a drain that has not starved.
    logic forced;

    assign forced = (probe_take && refused[4]) || (phase == TIMEOUT_WAIT && ctx_valid && read_wait == 5'd17);

    always_ff @(posedge core_ck) begin
        if (core_rst || !pr_valid || pr_ready) begin
            refused <= '0;
        end else if (!refused[4]) begin
            refused <= refused + 5'd1;
        end
        if (core_rst || phase == STREAM_CHECK) begin
            read_wait <= '0;
        end else if (phase == TIMEOUT_REQUEST && !ctx_gnt && read_wait != 5'd17) begin
            read_wait <= read_wait + 5'd1;
        end
        if (core_rst) begin
            hold <= '0;
        end else if (forced) begin
            hold <= 6'd63;
        end else if (hold != '0) begin
            hold <= hold - 6'd1;
        end
    end

    assign hole_req = refused[4] && hold == '0;

endmodule
