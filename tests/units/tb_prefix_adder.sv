// Prefix adder, both trees, against the built-in sum at 64, 33, 11 and 7 bits
module tb_prefix_adder;

    localparam int Widths [4] = '{64, 33, 11, 7};

    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] sum [4][2];

    for (genvar w = 0; w < 4; w++) begin : width
        for (genvar sparse = 0; sparse < 2; sparse++) begin : tree
            localparam int W = Widths[w];

            logic [W-1:0] result;

            prefix_adder #(.WIDTH(W), .SPARSE(sparse == 1)) u_add (
                .a   (a[W-1:0]),
                .b   (b[W-1:0]),
                .sum (result)
            );

            assign sum[w][sparse] = 64'(result);
        end
    end

    int errors = 0;
    int checks = 0;

    task automatic check(logic [63:0] x, logic [63:0] y);
        logic [63:0] want;
        a = x;
        b = y;
        #1;
        checks++;
        for (int w = 0; w < 4; w++) begin
            want = (x + y) & ((64'd1 << Widths[w]) - 64'd1);
            if (Widths[w] == 64) begin
                want = x + y;
            end
            for (int sparse = 0; sparse < 2; sparse++) begin
                if (sum[w][sparse] !== want) begin
                    errors++;
                    if (errors < 10) begin
                        $display("ERROR %0d-bit %s tree: %h + %h gave %h", Widths[w], sparse ? "sparse" : "full", x, y, sum[w][sparse]);
                    end
                end
            end
        end
    endtask

    initial begin
        int seed;
        logic [63:0] x;
        logic [63:0] y;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // carry chains of every length
        check('0, '0);
        check('1, 64'd1);
        check('1, '1);
        for (int i = 0; i < 64; i++) begin
            check((64'd1 << i) - 64'd1, 64'd1);
            check(~(64'd1 << i), 64'd1 << i);
            check(64'd1 << i, '1);
        end

        // random operands, some with long propagate runs
        for (int n = 0; n < 200000; n++) begin
            x = {$urandom, $urandom};
            y = {$urandom, $urandom};
            if (n % 4 == 1) begin
                y = ~x ^ (64'd1 << (n % 64));
            end
            check(x, y);
        end

        if (errors == 0) begin
            $display("PASS tb_prefix_adder: %0d operand pairs at 64, 33, 11 and 7 bits, both trees", checks);
        end else begin
            $display("FAIL tb_prefix_adder: %0d errors in %0d operand pairs", errors, checks);
        end
        $finish;
    end

endmodule
