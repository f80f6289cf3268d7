// Beat compare in three register stages: the mismatched bits under the byte
// mask, counted in pairs in the cycle of the last lane round; their popcount
// a word at a time; and the beat sum added into the packet's count. The count
// is valid with pkt_valid, three cycles after the beat, and saturates at
// 2^32 - 1.
module compare (
    input  logic         core_ck,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic         beat_valid,
    input  logic         beat_first,
    input  logic         beat_last,
    input  logic [511:0] data,
    input  logic [63:0]  keep,
    input  logic [511:0] expected,
    output logic         pkt_valid,
    output logic [31:0]  pkt_mismatch
);

    // Mismatched bits, each pair replaced by its 2-bit count. The popcount
    // stage is the tightest, so its first level sits here.
    logic         diff_valid;
    logic         diff_first;
    logic         diff_last;
    logic [511:0] diff_pairs;
    logic [511:0] mismatch;
    logic [511:0] pair_count;
    logic         diff_ck;

    for (genvar j = 0; j < 64; j++) begin : byte_lane
        assign mismatch[8*j +: 8] = (data[8*j +: 8] ^ expected[8*j +: 8]) & {8{keep[j]}};
    end

    for (genvar i = 0; i < 256; i++) begin : pair
        assign pair_count[2*i +: 2] = {mismatch[2*i] & mismatch[2*i + 1], mismatch[2*i] ^ mismatch[2*i + 1]};
    end

    clock_gate u_diff_gate (
        .clk     (core_ck),
        .en      (beat_valid),
        .test_en (scan_en),
        .gclk    (diff_ck)
    );

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            diff_valid <= 1'b0;
        end else begin
            diff_valid <= beat_valid;
        end
    end

    always_ff @(posedge diff_ck) begin
        diff_first <= beat_first;
        diff_last <= beat_last;
        diff_pairs <= pair_count;
    end

    // Word popcounts: the pair counts are added by nibble, then the sixteen
    // counts go through a carry-save tree and one 7-bit add.
    function automatic logic [13:0] count_save(logic [6:0] x, logic [6:0] y, logic [6:0] z);
        logic [5:0] majority;
        majority = (x[5:0] & y[5:0]) | (x[5:0] & z[5:0]) | (y[5:0] & z[5:0]);
        return {x ^ y ^ z, majority, 1'b0};
    endfunction

    logic [6:0] word_count [8];

    for (genvar k = 0; k < 8; k++) begin : word
        logic [6:0] nibble_count [16];
        logic [6:0] level1 [11];
        logic [6:0] level2 [8];
        logic [6:0] level3 [6];
        logic [6:0] level4 [4];
        logic [6:0] level5 [3];
        logic [6:0] level6 [2];

        // two counts of at most 2, so the middle bit needs no carry in
        for (genvar n = 0; n < 16; n++) begin : nibble
            logic [1:0] low_pair;
            logic [1:0] high_pair;

            assign low_pair = diff_pairs[64*k + 4*n +: 2];
            assign high_pair = diff_pairs[64*k + 4*n + 2 +: 2];
            assign nibble_count[n] = {4'b0, low_pair[1] & high_pair[1], (low_pair[1] ^ high_pair[1]) | (low_pair[0] & high_pair[0]), low_pair[0] ^ high_pair[0]};
        end

        // each level takes operands three at a time and passes the rest down
        for (genvar i = 0; i < 5; i++) begin : step1
            assign {level1[2*i], level1[2*i + 1]} = count_save(nibble_count[3*i], nibble_count[3*i + 1], nibble_count[3*i + 2]);
        end
        assign level1[10] = nibble_count[15];
        for (genvar i = 0; i < 3; i++) begin : step2
            assign {level2[2*i], level2[2*i + 1]} = count_save(level1[3*i], level1[3*i + 1], level1[3*i + 2]);
        end
        assign level2[6] = level1[9];
        assign level2[7] = level1[10];
        for (genvar i = 0; i < 2; i++) begin : step3
            assign {level3[2*i], level3[2*i + 1]} = count_save(level2[3*i], level2[3*i + 1], level2[3*i + 2]);
        end
        assign level3[4] = level2[6];
        assign level3[5] = level2[7];
        for (genvar i = 0; i < 2; i++) begin : step4
            assign {level4[2*i], level4[2*i + 1]} = count_save(level3[3*i], level3[3*i + 1], level3[3*i + 2]);
        end
        assign {level5[0], level5[1]} = count_save(level4[0], level4[1], level4[2]);
        assign level5[2] = level4[3];
        assign {level6[0], level6[1]} = count_save(level5[0], level5[1], level5[2]);

        prefix_adder #(.WIDTH(7)) u_add (
            .a   (level6[0]),
            .b   (level6[1]),
            .sum (word_count[k])
        );
    end

    // popcount registers
    logic       sum_valid;
    logic       sum_first;
    logic       sum_last;
    logic [6:0] sum_count [8];
    logic       count_ck;

    clock_gate u_count_gate (
        .clk     (core_ck),
        .en      (diff_valid),
        .test_en (scan_en),
        .gclk    (count_ck)
    );

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= diff_valid;
        end
    end

    always_ff @(posedge count_ck) begin
        sum_first <= diff_first;
        sum_last <= diff_last;
        for (int k = 0; k < 8; k++) begin
            sum_count[k] <= word_count[k];
        end
    end

    // Beat sum and packet count. The eight counts and the low ten bits of
    // the count so far meet in a carry-save tree and an 11-bit add; the upper
    // 22 bits take the carry through an increment made in parallel.
    function automatic logic [21:0] carry_save(logic [10:0] x, logic [10:0] y, logic [10:0] z);
        logic [9:0] majority;
        majority = (x[9:0] & y[9:0]) | (x[9:0] & z[9:0]) | (y[9:0] & z[9:0]);
        return {x ^ y ^ z, majority, 1'b0};
    endfunction

    logic [9:0]  base_low;
    logic [21:0] base_high;
    logic [21:0] base_next;
    logic [10:0] operand [9];
    logic [10:0] level1 [6];
    logic [10:0] level2 [4];
    logic [10:0] level3 [3];
    logic [10:0] level4 [2];
    logic [10:0] low_sum;
    logic [31:0] packet_count;

    assign {base_high, base_low} = sum_first ? '0 : pkt_mismatch;
    assign base_next = base_high + 22'd1;

    for (genvar k = 0; k < 8; k++) begin : operand_word
        assign operand[k] = 11'(sum_count[k]);
    end
    assign operand[8] = 11'(base_low);

    assign {level1[0], level1[1]} = carry_save(operand[0], operand[1], operand[2]);
    assign {level1[2], level1[3]} = carry_save(operand[3], operand[4], operand[5]);
    assign {level1[4], level1[5]} = carry_save(operand[6], operand[7], operand[8]);
    assign {level2[0], level2[1]} = carry_save(level1[0], level1[1], level1[2]);
    assign {level2[2], level2[3]} = carry_save(level1[3], level1[4], level1[5]);
    assign {level3[0], level3[1]} = carry_save(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign {level4[0], level4[1]} = carry_save(level3[0], level3[1], level3[2]);

    prefix_adder #(.WIDTH(11)) u_add (
        .a   (level4[0]),
        .b   (level4[1]),
        .sum (low_sum)
    );

    always_comb begin
        if (!low_sum[10]) begin
            packet_count = {base_high, low_sum[9:0]};
        end else if (&base_high) begin
            packet_count = '1;
        end else begin
            packet_count = {base_next, low_sum[9:0]};
        end
    end

    // The running count doubles as the result. The next packet's first beat
    // reaches this stage in the cycle of pkt_valid at the earliest, so the
    // count holds while pkt_valid is seen.
    logic packet_ck;

    clock_gate u_packet_gate (
        .clk     (core_ck),
        .en      (sum_valid || core_rst),
        .test_en (scan_en),
        .gclk    (packet_ck)
    );

    always_ff @(posedge packet_ck) begin
        if (core_rst) begin
            pkt_mismatch <= '0;
        end else begin
            pkt_mismatch <= packet_count;
        end
    end

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            pkt_valid <= 1'b0;
        end else begin
            pkt_valid <= sum_valid && sum_last;
        end
    end

endmodule
