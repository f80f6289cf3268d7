// Seed round of the payload function, one add-rotate-xor round per packet
module seed_mix (
    input  logic [127:0] key,
    input  logic [5:0]   stream,
    input  logic [23:0]  seq,
    output logic [127:0] seed
);

    localparam logic [63:0] MIX = 64'hA076_1D64_78BD_642F;

    logic [63:0] key_low;
    logic [63:0] key_high;
    logic [63:0] round_sum;

    // stream and sequence into the low key word
    assign key_low = key[63:0] ^ {34'b0, stream, seq};
    assign key_high = key[127:64];

    prefix_adder #(.WIDTH(64)) u_add (
        .a   (key_low),
        .b   (key_high),
        .sum (round_sum)
    );

    // {seed_b, seed_a}
    assign seed[63:0] = round_sum ^ MIX;
    assign seed[127:64] = {key_high[40:0], key_high[63:41]} ^ round_sum;

endmodule
