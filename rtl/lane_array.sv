// Payload generator and compare. Each issued beat waits in the data buffer
// while the lanes regenerate its expected words from the packet's seed, which
// the seed round makes from the context key in the cycle after the header
// issues. At eight lanes the words of a beat run side by side and the packet
// count is out eight cycles after the last beat issues. With fewer lanes the
// gearbox spreads the words over the lanes and throttles the issue stage.
module lane_array #(
    parameter int LANES = 8
) (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         scan_en,
    output logic         lane_ready,

    // issue stage
    input  logic         iss_valid,
    input  logic         iss_first,
    input  logic         iss_last,
    input  logic [511:0] iss_data,
    input  logic [63:0]  iss_keep,
    input  logic [15:0]  iss_word,
    input  logic [5:0]   iss_stream,
    input  logic [23:0]  iss_seq,

    // key of the header issued in the previous cycle
    input  logic [127:0] ctx_key,

    // packet result
    output logic         pkt_valid,
    output logic [31:0]  pkt_mismatch
);

    // A beat is read in the cycle of its last lane round. At eight lanes
    // that is five cycles after issue; with fewer, the worst case over every
    // issue pattern that lane_ready allows is one row a lane.
    localparam int BUFFER_DEPTH = (LANES == 8) ? 5 : LANES;

    // beat in the seed round cycle
    logic        seed_valid;
    logic        seed_first;
    logic [12:0] seed_index;
    logic [5:0]  seed_stream;
    logic [23:0] seed_seq;
    logic        seed_ck;

    clock_gate u_seed_gate (
        .clk     (core_ck),
        .en      (iss_valid),
        .test_en (scan_en),
        .gclk    (seed_ck)
    );

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            seed_valid <= 1'b0;
        end else begin
            seed_valid <= iss_valid;
        end
    end

    always_ff @(posedge seed_ck) begin
        seed_first <= iss_first;
        seed_index <= iss_word[15:3];
        seed_stream <= iss_stream;
        seed_seq <= iss_seq;
    end

    // seed round
    logic [127:0] seed;

    seed_mix u_seed_mix (
        .key    (ctx_key),
        .stream (seed_stream),
        .seq    (seed_seq),
        .seed   (seed)
    );

    // The header word is cleared from the byte mask as the beat is stored.
    // Every packet is compared, and the verdict tracker gives an unconfigured
    // one a mismatch field of 0 and no counter update.
    logic [63:0]  keep_mask;
    logic         head_first;
    logic         head_last;
    logic [63:0]  head_keep;
    logic [511:0] head_data;
    logic         expected_valid;
    logic [511:0] expected;

    assign keep_mask = iss_keep & {{56{1'b1}}, {8{!iss_first}}};

    data_buffer #(
        .DEPTH (BUFFER_DEPTH),
        .WIDTH (578)
    ) u_data_buffer (
        .core_ck   (core_ck),
        .core_rst  (core_rst),
        .scan_en   (scan_en),
        .push      (iss_valid),
        .push_data ({iss_last, iss_first, keep_mask, iss_data}),
        .pop       (expected_valid),
        .head      ({head_last, head_first, head_keep, head_data})
    );

    // lanes
    if (LANES == 8) begin : full
        logic         packet_ck;
        logic [127:0] packet_seed;
        logic         round_valid;
        logic [12:0]  round_index;
        logic         index_ck;
        logic [7:0]   word_valid;

        clock_gate u_packet_gate (
            .clk     (core_ck),
            .en      (seed_valid && seed_first),
            .test_en (scan_en),
            .gclk    (packet_ck)
        );

        always_ff @(posedge packet_ck) begin
            packet_seed <= seed;
        end

        clock_gate u_index_gate (
            .clk     (core_ck),
            .en      (seed_valid),
            .test_en (scan_en),
            .gclk    (index_ck)
        );

        always_ff @(posedge core_ck) begin
            if (core_rst) begin
                round_valid <= 1'b0;
            end else begin
                round_valid <= seed_valid;
            end
        end

        always_ff @(posedge index_ck) begin
            round_index <= seed_index;
        end

        // word k of the beat in lane k
        for (genvar k = 0; k < 8; k++) begin : lane
            arx_lane #(.INPUT_REG(1'b0)) u_lane (
                .core_ck   (core_ck),
                .core_rst  (core_rst),
                .scan_en   (scan_en),
                .in_valid  (round_valid),
                .in_seed   (packet_seed),
                .in_word   ({round_index, 3'(k)}),
                .out_valid (word_valid[k]),
                .out_word  (expected[64*k +: 64])
            );
        end

        assign expected_valid = &word_valid;
        assign lane_ready = 1'b1;
    end else begin : geared
        logic         lane_valid [LANES];
        logic [127:0] lane_seed [LANES];
        logic [15:0]  lane_word [LANES];
        logic         word_valid [LANES];
        logic [63:0]  word [LANES];

        gearbox #(.LANES(LANES)) u_gearbox (
            .core_ck        (core_ck),
            .core_rst       (core_rst),
            .scan_en        (scan_en),
            .iss_valid      (iss_valid),
            .lane_ready     (lane_ready),
            .beat_valid     (seed_valid),
            .beat_first     (seed_first),
            .beat_index     (seed_index),
            .seed           (seed),
            .lane_valid     (lane_valid),
            .lane_seed      (lane_seed),
            .lane_word      (lane_word),
            .word_valid     (word_valid),
            .word           (word),
            .expected_valid (expected_valid),
            .expected       (expected)
        );

        for (genvar l = 0; l < LANES; l++) begin : lane
            arx_lane #(.INPUT_REG(1'b1)) u_lane (
                .core_ck   (core_ck),
                .core_rst  (core_rst),
                .scan_en   (scan_en),
                .in_valid  (lane_valid[l]),
                .in_seed   (lane_seed[l]),
                .in_word   (lane_word[l]),
                .out_valid (word_valid[l]),
                .out_word  (word[l])
            );
        end
    end

    // compare and packet count
    compare u_compare (
        .core_ck      (core_ck),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .beat_valid   (expected_valid),
        .beat_first   (head_first),
        .beat_last    (head_last),
        .data         (head_data),
        .keep         (head_keep),
        .expected     (expected),
        .pkt_valid    (pkt_valid),
        .pkt_mismatch (pkt_mismatch)
    );

endmodule
