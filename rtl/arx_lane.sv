// Payload lane: four add-rotate-xor rounds on {seed_b, seed_a ^ w}, one a
// stage. The first three rounds end in registers, clocked only when their
// input is valid. The expected word b4 leaves the fourth round unregistered,
// so that the compare can take its XOR with the data in the same cycle. With
// INPUT_REG set, the lane first takes its own copy of the seed and word index
// so that lanes can work on different packets in one cycle.
module arx_lane #(
    parameter bit INPUT_REG = 1'b0
) (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [127:0] in_seed,
    input  logic [15:0]  in_word,
    output logic         out_valid,
    output logic [63:0]  out_word
);

    // round 1 operands
    logic         start_valid;
    logic [127:0] start_seed;
    logic [15:0]  start_word;

    if (INPUT_REG) begin : held
        logic seed_ck;

        clock_gate u_gate (
            .clk     (core_ck),
            .en      (in_valid),
            .test_en (scan_en),
            .gclk    (seed_ck)
        );

        always_ff @(posedge core_ck) begin
            if (core_rst) begin
                start_valid <= 1'b0;
            end else begin
                start_valid <= in_valid;
            end
        end

        always_ff @(posedge seed_ck) begin
            start_seed <= in_seed;
            start_word <= in_word;
        end
    end else begin : direct
        assign start_valid = in_valid;
        assign start_seed = in_seed;
        assign start_word = in_word;
    end

    // rounds
    for (genvar r = 0; r < 4; r++) begin : round
        localparam logic [63:0] CONSTANT = r == 0 ? 64'h9E37_79B9_7F4A_7C15 :
                                           r == 1 ? 64'hBF58_476D_1CE4_E5B9 :
                                           r == 2 ? 64'h94D0_49BB_1331_11EB :
                                                    64'hD6E8_FEB8_6659_FD93;
        localparam int ROTATE = r == 0 ? 13 : r == 1 ? 29 : r == 2 ? 41 : 53;

        logic        valid_in;
        logic [63:0] a_in;
        logic [63:0] b_in;
        logic [63:0] total;
        logic [63:0] b_next;

        if (r == 0) begin : from_seed
            assign valid_in = start_valid;
            assign a_in = start_seed[63:0] ^ {48'b0, start_word};
            assign b_in = start_seed[127:64];
        end else begin : from_round
            assign valid_in = round[r-1].stage.valid_out;
            assign a_in = round[r-1].stage.a_out;
            assign b_in = round[r-1].stage.b_out;
        end

        prefix_adder #(
            .WIDTH  (64),
            .SPARSE (1'b1)
        ) u_add (
            .a   (a_in),
            .b   (b_in),
            .sum (total)
        );

        assign b_next = {b_in[63-ROTATE:0], b_in[63:64-ROTATE]} ^ total;

        // the last round needs only b, and leaves unregistered
        if (r < 3) begin : stage
            logic        stage_ck;
            logic        valid_out;
            logic [63:0] a_out;
            logic [63:0] b_out;

            clock_gate u_gate (
                .clk     (core_ck),
                .en      (valid_in),
                .test_en (scan_en),
                .gclk    (stage_ck)
            );

            always_ff @(posedge core_ck) begin
                if (core_rst) begin
                    valid_out <= 1'b0;
                end else begin
                    valid_out <= valid_in;
                end
            end

            always_ff @(posedge stage_ck) begin
                a_out <= total ^ CONSTANT;
                b_out <= b_next;
            end
        end
    end

    assign out_valid = round[3].valid_in;
    assign out_word = round[3].b_next;

endmodule
