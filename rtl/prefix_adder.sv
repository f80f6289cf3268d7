// Parallel-prefix adder, sum modulo 2^WIDTH. Kogge-Stone by default; with
// SPARSE set, Han-Carlson: the Kogge-Stone tree runs over bit pairs and one
// more level fills in the even bits, for about half the cells.
module prefix_adder #(
    parameter int WIDTH = 64,
    parameter bit SPARSE = 1'b0
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    // The carry out of the top bit is dropped, so only the carries into bits
    // 1 and up are made. A group propagate is kept only where a later level
    // still reads it.
    localparam int CARRIES = WIDTH - 1;
    localparam int NODES = SPARSE ? CARRIES / 2 : CARRIES;
    localparam int LEVELS = $clog2(NODES);

    logic [CARRIES-1:0] gen_bit;
    logic [WIDTH-1:0]   prop_bit;
    logic [NODES-1:0]   leaf_gen;
    logic [CARRIES-1:0] carry;

    assign gen_bit = a[CARRIES-1:0] & b[CARRIES-1:0];
    assign prop_bit = a ^ b;

    // tree leaves: single bits, or pairs of bits
    if (SPARSE) begin : pairs
        for (genvar j = 0; j < NODES; j++) begin : pair
            assign leaf_gen[j] = gen_bit[2*j + 1] | (prop_bit[2*j + 1] & gen_bit[2*j]);
        end
    end else begin : bits
        assign leaf_gen = gen_bit;
    end

    for (genvar level = 0; level <= LEVELS; level++) begin : tree
        localparam int LOW = 1 << level;
        localparam int SPAN = LOW / 2;

        logic [NODES-1:0] gen;

        // group generate
        if (level == 0) begin : leaf
            assign gen = leaf_gen;
        end else begin : node
            for (genvar i = 0; i < NODES; i++) begin : bit_node
                if (i >= SPAN) begin : combine
                    assign gen[i] = tree[level-1].gen[i] | (tree[level-1].group.prop[i] & tree[level-1].gen[i-SPAN]);
                end else begin : pass
                    assign gen[i] = tree[level-1].gen[i];
                end
            end
        end

        // group propagate
        if (LOW < NODES) begin : group
            logic [NODES-1:LOW] prop;

            if (level == 0) begin : leaf
                for (genvar i = LOW; i < NODES; i++) begin : bit_node
                    if (SPARSE) begin : pair
                        assign prop[i] = prop_bit[2*i + 1] & prop_bit[2*i];
                    end else begin : single
                        assign prop[i] = prop_bit[i];
                    end
                end
            end else begin : node
                for (genvar i = LOW; i < NODES; i++) begin : bit_node
                    assign prop[i] = tree[level-1].group.prop[i] & tree[level-1].group.prop[i-SPAN];
                end
            end
        end
    end

    // carries out of bits 0 to i
    if (SPARSE) begin : fill_even
        for (genvar i = 0; i < CARRIES; i++) begin : carry_bit
            if (i % 2 == 1) begin : odd
                assign carry[i] = tree[LEVELS].gen[i / 2];
            end else if (i == 0) begin : bottom
                assign carry[i] = gen_bit[0];
            end else begin : even
                assign carry[i] = gen_bit[i] | (prop_bit[i] & tree[LEVELS].gen[i/2 - 1]);
            end
        end
    end else begin : direct
        assign carry = tree[LEVELS].gen;
    end

    assign sum = prop_bit ^ {carry, 1'b0};

endmodule
