// Gearbox for six or seven lanes. After the seed round, beats wait in a
// two-entry queue and are cut into words, LANES a cycle in order, and each lane
// is handed the seed of its own word's packet. In the cycle of the last round
// the lane results are put back into beats by word position. lane_ready holds
// the issue stage back so that the waiting words never outrun the lanes.
module gearbox #(
    parameter int LANES = 6
) (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         scan_en,

    // issue stage
    input  logic         iss_valid,
    output logic         lane_ready,

    // beat in the seed round cycle
    input  logic         beat_valid,
    input  logic         beat_first,
    input  logic [12:0]  beat_index,
    input  logic [127:0] seed,

    // lane operands
    output logic         lane_valid [LANES],
    output logic [127:0] lane_seed [LANES],
    output logic [15:0]  lane_word [LANES],

    // lane results, in the cycle of the last round
    input  logic         word_valid [LANES],
    input  logic [63:0]  word [LANES],

    // expected beats
    output logic         expected_valid,
    output logic [511:0] expected
);

    // With an even lane count every word count is even, so both word
    // positions stay even and their low bits are tied to zero.
    localparam bit EVEN = (LANES % 2) == 0;

    // Threshold on the words that are issued or may issue next cycle and are
    // not yet sent. At 4 x LANES - 1 the lanes never starve at full rate,
    // while at most two beats and two packets' seeds wait.
    localparam int WORD_LIMIT = 4 * LANES - 1;

    // seed rows, one a packet in flight
    logic         seed_row_next;
    logic [127:0] seed_value [2];
    logic         beat_tag;

    assign beat_tag = beat_first ? seed_row_next : !seed_row_next;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            seed_row_next <= 1'b0;
        end else if (beat_valid && beat_first) begin
            seed_row_next <= !seed_row_next;
        end
    end

    for (genvar r = 0; r < 2; r++) begin : seed_store
        logic         row_ck;
        logic [127:0] row;

        clock_gate u_gate (
            .clk     (core_ck),
            .en      (beat_valid && beat_first && seed_row_next == 1'(r)),
            .test_en (scan_en),
            .gclk    (row_ck)
        );

        always_ff @(posedge row_ck) begin
            row <= seed;
        end

        assign seed_value[r] = row;
    end

    // beat queue, entry 0 oldest
    logic [1:0]  queued;
    logic [12:0] queue_index [2];
    logic        queue_tag [2];
    logic [2:0]  offset;

    // words sent this cycle
    logic [4:0]  waiting;
    logic [2:0]  sent;
    logic [3:0]  offset_sum;
    logic        beat_sent;
    logic [2:0]  offset_next;
    logic [1:0]  queued_next;

    always_comb begin
        case (queued)
            2'd0: waiting = '0;
            2'd1: waiting = 5'd8 - 5'(offset);
            default: waiting = 5'd16 - 5'(offset);
        endcase
        sent = waiting > 5'(LANES) ? 3'(LANES) : waiting[2:0];
        offset_sum = 4'(offset) + 4'(sent);
        beat_sent = offset_sum[3];
        offset_next = {offset_sum[2:1], offset_sum[0] && !EVEN};
        queued_next = queued - 2'(beat_sent) + 2'(beat_valid);
    end

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            queued <= '0;
            offset <= '0;
        end else begin
            queued <= queued_next;
            offset <= offset_next;
        end
    end

    always_ff @(posedge core_ck) begin
        if (beat_sent) begin
            queue_index[0] <= queue_index[1];
            queue_tag[0] <= queue_tag[1];
        end
        if (beat_valid && queued - 2'(beat_sent) == 2'd0) begin
            queue_index[0] <= beat_index;
            queue_tag[0] <= beat_tag;
        end
        if (beat_valid && queued - 2'(beat_sent) == 2'd1) begin
            queue_index[1] <= beat_index;
            queue_tag[1] <= beat_tag;
        end
    end

    // lane l takes the word at offset + l, in beat 0 or beat 1
    for (genvar l = 0; l < LANES; l++) begin : dispatch
        logic [3:0] position;
        logic       second;

        assign position = 4'(offset) + 4'(l);
        assign second = position[3];
        assign lane_valid[l] = 3'(l) < sent;
        assign lane_word[l] = {second ? queue_index[1] : queue_index[0], position[2:0]};
        assign lane_seed[l] = seed_value[second ? queue_tag[1] : queue_tag[0]];
    end

    // Issue throttle. Whether a beat issues in this cycle is not known here,
    // so the decision is registered both ways and next cycle's iss_valid,
    // which is that issue, picks one. Counting every cycle with lane_ready
    // high as an issue would drop lane_ready after a forced gap and hold a
    // packet's last beat for a second cycle, past the verdict bound.
    logic [5:0] words_ahead;
    logic       ready_idle;
    logic       ready_issued;

    assign words_ahead = 6'({iss_valid, 3'b0}) + 6'({queued_next, 3'b0}) - 6'(offset_next);

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            ready_idle <= 1'b1;
            ready_issued <= 1'b1;
        end else begin
            ready_idle <= words_ahead <= 6'(WORD_LIMIT);
            ready_issued <= words_ahead <= 6'(WORD_LIMIT - 8);
        end
    end

    assign lane_ready = iss_valid ? ready_issued : ready_idle;

    // assembly: lane l's result lands at position fill + l
    logic [2:0]  fill;
    logic [3:0]  arrived;
    logic [3:0]  fill_sum;

    always_comb begin
        arrived = '0;
        for (int l = 0; l < LANES; l++) begin
            arrived = arrived + 4'(word_valid[l]);
        end
        fill_sum = 4'(fill) + arrived;
    end

    assign expected_valid = fill_sum[3];

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            fill <= '0;
        end else begin
            fill <= {fill_sum[2:1], fill_sum[0] && !EVEN};
        end
    end

    for (genvar k = 0; k < 8; k++) begin : slot
        logic [63:0] landed;
        logic        take;

        always_comb begin
            landed = '0;
            take = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                if (3'(fill + 3'(l)) == 3'(k)) begin
                    landed = landed | word[l];
                    take = take | word_valid[l];
                end
            end
        end

        // Words of this beat that came in earlier cycles sit below fill. The
        // last position always arrives in the cycle that completes the beat.
        if (k == 7) begin : top
            assign expected[511:448] = landed;
        end else begin : lower
            logic        slot_ck;
            logic [63:0] held;

            clock_gate u_gate (
                .clk     (core_ck),
                .en      (take),
                .test_en (scan_en),
                .gclk    (slot_ck)
            );

            always_ff @(posedge slot_ck) begin
                held <= landed;
            end

            assign expected[64*k +: 64] = 3'(k) >= fill ? landed : held;
        end
    end

endmodule
