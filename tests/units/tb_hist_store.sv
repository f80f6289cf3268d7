// Unit bench for hist_store: walk, back-to-back updates, counter accesses racing updates, saturation
module tb_hist_store;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    // a starved access would hang the bench
    initial begin
        #400000;
        $fatal(1, "hist_store bench timed out");
    end

    logic        walk_done;
    logic        upd_valid;
    logic [5:0]  upd_stream;
    logic [3:0]  upd_bin;
    logic        axi_req;
    logic [2:0]  axi_op;
    logic [5:0]  axi_stream;
    logic [3:0]  axi_bin;
    logic        axi_ack;
    logic [31:0] axi_rdata;
    logic        hole_req;

    hist_store u_dut (
        .core_ck    (clk),
        .core_rst   (rst),
        .walk_done  (walk_done),
        .upd_valid  (upd_valid),
        .upd_stream (upd_stream),
        .upd_bin    (upd_bin),
        .axi_req    (axi_req),
        .axi_op     (axi_op),
        .axi_stream (axi_stream),
        .axi_bin    (axi_bin),
        .axi_ack    (axi_ack),
        .axi_rdata  (axi_rdata),
        .hole_req   (hole_req)
    );

    // reference counters
    longint unsigned model [64][16];
    int errors = 0;
    int checks = 0;

    // update source: three issue cycles ahead of upd_valid, with the issue stage's gap rule
    typedef struct packed {
        logic       valid;
        logic [5:0] stream;
        logic [3:0] bin;
    } update_t;

    update_t line [3];
    logic    issued_last;
    int      mode = 0;
    int      rate = 50;
    int      hot_stream = 0;
    int      hot_bin = 0;
    int      script_len = 0;
    update_t script [64];
    int      script_pos = 0;

    function automatic update_t next_update();
        update_t u;
        u.valid = 1'b0;
        u.stream = '0;
        u.bin = '0;
        if (mode == 1) begin
            if (script_pos < script_len) begin
                u = script[script_pos];
                script_pos++;
            end
        end else if (mode == 2) begin
            // every update on the bank of the hot counter, half of them on the counter
            u.valid = 1'b1;
            u.stream = 6'($urandom_range(0, 15) * 4 + (hot_stream % 4));
            u.bin = 4'($urandom_range(0, 15));
            if ($urandom_range(0, 1) == 0) begin
                u.stream = 6'(hot_stream);
                u.bin = 4'(hot_bin);
            end
        end else if (mode == 3) begin
            if ($urandom_range(1, 100) <= rate) begin
                u.valid = 1'b1;
                if ($urandom_range(0, 3) == 0) begin
                    u.stream = 6'(hot_stream);
                    u.bin = 4'(hot_bin);
                end else begin
                    u.stream = 6'($urandom_range(0, 7));
                    u.bin = 4'($urandom_range(0, 3));
                end
            end
        end
        return u;
    endfunction

    always @(posedge clk) begin
        update_t u;
        if (rst) begin
            line[0] <= '0;
            line[1] <= '0;
            line[2] <= '0;
            issued_last <= 1'b0;
        end else begin
            u = next_update();
            if (hole_req && issued_last) begin
                if (mode == 1 && u.valid) begin
                    script_pos--;
                end
                u.valid = 1'b0;
            end
            line[0] <= u;
            line[1] <= line[0];
            line[2] <= line[1];
            issued_last <= u.valid;
        end
    end

    assign upd_valid = line[2].valid;
    assign upd_stream = line[2].stream;
    assign upd_bin = line[2].bin;

    // reference: updates in their read cycle, accesses in the cycle their read is taken
    longint unsigned expected;
    int              refused_run = 0;
    int              max_refused = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (upd_valid && model[upd_stream][upd_bin] != 64'hFFFF_FFFF) begin
                model[upd_stream][upd_bin]++;
            end
            if (u_dut.acc_wait && u_dut.acc_taken) begin
                expected = model[axi_stream][axi_bin];
                if (axi_op == 3'd1) begin
                    expected = 0;
                    model[axi_stream][axi_bin] = 0;
                end
            end
            if (hole_req && refused_run < 16) begin
                $display("ERROR hole_req after %0d refused cycles", refused_run);
                errors++;
            end
            if (u_dut.acc_wait && !u_dut.acc_taken) begin
                refused_run++;
                if (refused_run > max_refused) begin
                    max_refused = refused_run;
                end
            end else begin
                refused_run = 0;
            end
        end
    end

    task automatic access(input int op, input int stream, input int bin, output logic [31:0] value);
        @(negedge clk);
        axi_op = 3'(op);
        axi_stream = 6'(stream);
        axi_bin = 4'(bin);
        axi_req = 1'b1;
        @(negedge clk);
        while (!axi_ack) begin
            @(negedge clk);
        end
        value = axi_rdata;
        checks++;
        if (64'(value) != expected) begin
            $display("ERROR op %0d counter (%0d, %0d): read %0d, expected %0d", op, stream, bin, value, expected);
            errors++;
        end
        axi_req = 1'b0;
        @(negedge clk);
        while (axi_ack) begin
            @(negedge clk);
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic run_script(input update_t steps []);
        script_len = steps.size();
        for (int i = 0; i < steps.size(); i++) begin
            script[i] = steps[i];
        end
        script_pos = 0;
        mode = 1;
        while (script_pos < script_len) begin
            @(negedge clk);
        end
        mode = 0;
        idle(6);
    endtask

    function automatic update_t up(input int stream, input int bin);
        update_t u;
        u.valid = 1'b1;
        u.stream = 6'(stream);
        u.bin = 4'(bin);
        return u;
    endfunction

    function automatic update_t none();
        return '0;
    endfunction

    logic [31:0] value;
    int          walk_cycles;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        axi_req = 1'b0;
        axi_op = '0;
        axi_stream = '0;
        axi_bin = '0;

        // leave junk in every bank, then reset and check that the walk clears it
        for (int b = 0; b < 4; b++) begin
            for (int r = 0; r < 128; r++) begin
                case (b)
                    0: u_dut.g_bank[0].u_bank.u_ram.u_sram.mem[r] = {$urandom, $urandom};
                    1: u_dut.g_bank[1].u_bank.u_ram.u_sram.mem[r] = {$urandom, $urandom};
                    2: u_dut.g_bank[2].u_bank.u_ram.u_sram.mem[r] = {$urandom, $urandom};
                    default: u_dut.g_bank[3].u_bank.u_ram.u_sram.mem[r] = {$urandom, $urandom};
                endcase
            end
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        walk_cycles = 1;
        @(negedge clk);
        while (!walk_done) begin
            walk_cycles++;
            @(negedge clk);
        end
        if (walk_cycles != 128) begin
            $display("ERROR walk_done rose %0d cycles after reset", walk_cycles);
            errors++;
        end
        for (int s = 0; s < 64; s++) begin
            for (int b = 0; b < 16; b++) begin
                model[s][b] = 0;
            end
        end
        for (int s = 0; s < 64; s += 9) begin
            for (int b = 0; b < 16; b++) begin
                access(0, s, b, value);
            end
        end

        // two and three in a row, one apart, and the other half of the word between
        run_script('{up(5, 3), up(5, 3)});
        access(0, 5, 3, value);
        run_script('{up(6, 8), up(6, 8), up(6, 8)});
        access(0, 6, 8, value);
        run_script('{up(7, 2), up(7, 3), up(7, 2), none(), up(7, 2), up(11, 2), up(7, 3), up(7, 3)});
        access(0, 7, 2, value);
        access(0, 7, 3, value);
        run_script('{up(9, 0), up(13, 0), up(9, 0), up(9, 1), up(9, 0), up(9, 0), none(), none(), up(9, 0)});
        access(0, 9, 0, value);
        access(0, 9, 1, value);
        access(0, 13, 0, value);

        // saturation, back to back
        u_dut.g_bank[2].u_bank.u_ram.u_sram.mem[{4'd10, 3'd2}] = {32'hFFFF_FFFD, 32'hFFFF_FFFE};
        model[42][4] = 64'hFFFF_FFFE;
        model[42][5] = 64'hFFFF_FFFD;
        run_script('{up(42, 4), up(42, 4), up(42, 5), up(42, 4), up(42, 5), up(42, 5)});
        access(0, 42, 4, value);
        access(0, 42, 5, value);
        access(1, 42, 5, value);
        access(0, 42, 5, value);
        access(0, 42, 4, value);

        // accesses racing a saturated bank: refused until the gap arrives
        hot_stream = 22;
        hot_bin = 9;
        mode = 2;
        for (int i = 0; i < 12; i++) begin
            idle($urandom_range(0, 5));
            access($urandom_range(0, 1), hot_stream, hot_bin, value);
            access(0, hot_stream, hot_bin ^ 1, value);
        end
        if (max_refused < 16) begin
            $display("ERROR the saturated bank never starved an access (%0d)", max_refused);
            errors++;
        end

        // random traffic with reads and clears of a hot counter
        mode = 3;
        for (int i = 0; i < 300; i++) begin
            rate = $urandom_range(20, 100);
            hot_stream = $urandom_range(0, 7);
            hot_bin = $urandom_range(0, 3);
            idle($urandom_range(0, 3));
            access($urandom_range(0, 1), hot_stream, hot_bin, value);
        end
        mode = 0;
        idle(8);
        for (int s = 0; s < 64; s++) begin
            for (int b = 0; b < 16; b++) begin
                access(0, s, b, value);
            end
        end

        if (errors == 0) begin
            $display("PASS tb_hist_store: %0d counter accesses checked, longest refusal %0d cycles", checks, max_refused);
        end else begin
            $display("FAIL tb_hist_store: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "hist_store bench failed");
        end
    end

endmodule
