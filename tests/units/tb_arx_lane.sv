// Seed round and payload lane against the reference model's vectors, one
// vector a cycle with random gaps, both lane forms. The vector file is
// ../cases/arx_vectors.txt from tests/units, or +vectors=<file>.
module tb_arx_lane;
    timeunit 1ps;
    timeprecision 1ps;

    localparam int Period = 888;
    localparam int MaxWords = 6000;

    logic         core_ck = 1'b0;
    logic         core_rst = 1'b1;
    logic         in_valid = 1'b0;
    logic [127:0] key = '0;
    logic [5:0]   stream = '0;
    logic [23:0]  seq = '0;
    logic [15:0]  word = '0;
    logic [127:0] seed;
    logic         out_valid [2];
    logic [63:0]  out_word [2];

    seed_mix u_seed_mix (
        .key    (key),
        .stream (stream),
        .seq    (seq),
        .seed   (seed)
    );

    for (genvar form = 0; form < 2; form++) begin : lane
        arx_lane #(.INPUT_REG(form == 1)) u_lane (
            .core_ck   (core_ck),
            .core_rst  (core_rst),
            .scan_en   (1'b0),
            .in_valid  (in_valid),
            .in_seed   (seed),
            .in_word   (word),
            .out_valid (out_valid[form]),
            .out_word  (out_word[form])
        );
    end

    always #(Period / 2) core_ck = !core_ck;

    logic [63:0] vectors [MaxWords];
    logic [63:0] expected [2][$];
    int          errors = 0;
    int          checked [2];
    int          vector_count = 0;

    always @(negedge core_ck) begin
        for (int form = 0; form < 2; form++) begin
            if (!core_rst && out_valid[form]) begin
                if (expected[form].size() == 0) begin
                    errors++;
                    $display("ERROR lane form %0d: word with nothing expected", form);
                end else begin
                    logic [63:0] want;
                    want = expected[form].pop_front();
                    checked[form]++;
                    if (out_word[form] !== want) begin
                        errors++;
                        $display("ERROR lane form %0d: got %h, expected %h", form, out_word[form], want);
                    end
                end
            end
        end
    end

    initial begin
        int seed_arg;
        string path;
        if ($value$plusargs("seed=%d", seed_arg)) begin
            void'($urandom(seed_arg));
        end
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "../cases/arx_vectors.txt";
        end
        for (int i = 0; i < MaxWords; i++) begin
            vectors[i] = '1;
        end
        $readmemh(path, vectors);
        while (vector_count * 6 + 5 < MaxWords && vectors[vector_count * 6 + 4] != '1) begin
            vector_count++;
        end
        if (vector_count == 0) begin
            $display("FAIL tb_arx_lane: no vectors in %s", path);
            $finish;
        end

        repeat (3) @(negedge core_ck);
        core_rst = 1'b0;

        // each vector three times, spread by random gaps
        for (int pass = 0; pass < 3; pass++) begin
            for (int v = 0; v < vector_count; v++) begin
                while ($urandom_range(3) == 0) begin
                    @(negedge core_ck);
                    in_valid = 1'b0;
                    key = {$urandom, $urandom, $urandom, $urandom};
                end
                @(negedge core_ck);
                in_valid = 1'b1;
                key = {vectors[v * 6 + 1], vectors[v * 6]};
                stream = vectors[v * 6 + 2][5:0];
                seq = vectors[v * 6 + 3][23:0];
                word = vectors[v * 6 + 4][15:0];
                expected[0].push_back(vectors[v * 6 + 5]);
                expected[1].push_back(vectors[v * 6 + 5]);
            end
        end
        @(negedge core_ck);
        in_valid = 1'b0;
        repeat (10) @(negedge core_ck);

        for (int form = 0; form < 2; form++) begin
            if (checked[form] != 3 * vector_count || expected[form].size() != 0) begin
                errors++;
                $display("ERROR lane form %0d: %0d words checked of %0d", form, checked[form], 3 * vector_count);
            end
        end
        if (errors == 0) begin
            $display("PASS tb_arx_lane: %0d vectors, %0d words a lane form", vector_count, checked[0]);
        end else begin
            $display("FAIL tb_arx_lane: %0d errors", errors);
        end
        $finish;
    end

endmodule
