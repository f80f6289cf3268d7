// Unit bench for stats_store: walk, loss folding under mismatch adds and flushes, counter accesses, saturation
module tb_stats_store;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    initial begin
        #400000;
        $fatal(1, "stats_store bench timed out");
    end

    logic         upd_valid;
    logic [5:0]   upd_stream;
    logic [31:0]  upd_mismatch;
    logic         loss_a_valid;
    logic [5:0]   loss_a_stream;
    logic         loss_b_valid;
    logic [5:0]   loss_b_stream;
    logic [255:0] pend_count;
    logic         axi_req;
    logic [2:0]   axi_op;
    logic [5:0]   axi_stream;
    logic         axi_ack;
    logic [31:0]  axi_rdata;
    logic         walk_done;
    logic         hole_req;

    stats_store u_dut (
        .core_ck       (clk),
        .core_rst      (rst),
        .upd_valid     (upd_valid),
        .upd_stream    (upd_stream),
        .upd_mismatch  (upd_mismatch),
        .loss_a_valid  (loss_a_valid),
        .loss_a_stream (loss_a_stream),
        .loss_b_valid  (loss_b_valid),
        .loss_b_stream (loss_b_stream),
        .pend_count    (pend_count),
        .axi_req       (axi_req),
        .axi_op        (axi_op),
        .axi_stream    (axi_stream),
        .axi_ack       (axi_ack),
        .axi_rdata     (axi_rdata),
        .walk_done     (walk_done),
        .hole_req      (hole_req)
    );

    // walk_done as the histogram gives it
    int since_reset;

    always @(posedge clk) begin
        if (rst) begin
            since_reset <= 0;
            walk_done <= 1'b0;
        end else begin
            since_reset <= since_reset + 1;
            walk_done <= since_reset >= 127;
        end
    end

    // stimulus modes
    int mode = 0;
    int add_stream = 0;
    int loss_stream = 0;
    int add_rate = 100;
    int loss_rate = 50;
    longint unsigned add_value = 1;

    // mismatch adds come from packets, nine cycles after issue, with the gap rule
    typedef struct packed {
        logic        valid;
        logic [5:0]  stream;
        logic [31:0] mismatch;
    } add_t;

    add_t line [9];
    logic issued_last;

    always @(posedge clk) begin
        add_t a;
        a = '0;
        if (!rst && mode != 0 && $urandom_range(1, 100) <= add_rate) begin
            a.valid = 1'b1;
            a.stream = 6'(add_stream);
            if (mode == 3) begin
                a.stream = 6'($urandom_range(0, 3));
            end
            a.mismatch = 32'(add_value);
            if (add_value == 0) begin
                a.mismatch = $urandom_range(0, 3) == 0 ? $urandom : 32'($urandom_range(0, 600));
            end
        end
        if (hole_req && issued_last) begin
            a.valid = 1'b0;
        end
        if (rst) begin
            for (int i = 0; i < 9; i++) begin
                line[i] <= '0;
            end
            issued_last <= 1'b0;
        end else begin
            line[0] <= a;
            for (int i = 1; i < 9; i++) begin
                line[i] <= line[i - 1];
            end
            issued_last <= a.valid;
        end
    end

    assign upd_valid = line[8].valid;
    assign upd_stream = line[8].stream;
    assign upd_mismatch = line[8].mismatch;

    // losses, at most two a cycle, kept within the pending room as the table does
    longint unsigned lost [64];
    longint unsigned lost_total = 0;

    function automatic int pending(input int s);
        return int'(pend_count[4*s+:4]);
    endfunction

    always @(posedge clk) begin
        int room [64];
        logic a_valid;
        logic b_valid;
        int a_stream;
        int b_stream;
        for (int s = 0; s < 64; s++) begin
            room[s] = 15 - pending(s);
        end
        if (loss_a_valid) begin
            room[loss_a_stream]--;
        end
        if (loss_b_valid) begin
            room[loss_b_stream]--;
        end
        a_valid = 1'b0;
        b_valid = 1'b0;
        a_stream = loss_stream;
        b_stream = loss_stream;
        if (mode == 3) begin
            a_stream = $urandom_range(0, 5);
            b_stream = $urandom_range(0, 1) == 0 ? a_stream : $urandom_range(0, 5);
        end
        if (!rst && mode != 0 && $urandom_range(1, 100) <= loss_rate && room[a_stream] > 0) begin
            a_valid = 1'b1;
            room[a_stream]--;
        end
        if (!rst && mode != 0 && $urandom_range(1, 100) <= loss_rate && room[b_stream] > 0) begin
            b_valid = 1'b1;
        end
        loss_a_valid <= a_valid;
        loss_a_stream <= 6'(a_stream);
        loss_b_valid <= b_valid;
        loss_b_stream <= 6'(b_stream);
    end

    // reference: folds at the read of the row, losses pending until the next read after them
    longint unsigned model_mismatch [64];
    longint unsigned model_loss [64];
    int              model_pend [64];
    longint unsigned expected;
    int errors = 0;
    int checks = 0;
    int refused_run = 0;
    int max_refused = 0;
    int flushes = 0;
    int both_cycles = 0;

    function automatic longint unsigned saturate(input longint unsigned value);
        return value > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : value;
    endfunction

    always @(posedge clk) begin
        int r;
        if (rst) begin
            refused_run = 0;
        end else begin
            if (u_dut.read_valid) begin
                r = int'(u_dut.read_row);
                model_loss[r] = saturate(model_loss[r] + 64'(model_pend[r]));
                model_pend[r] = 0;
                if (upd_valid) begin
                    model_mismatch[r] = saturate(model_mismatch[r] + 64'(upd_mismatch));
                    if (loss_a_valid && loss_b_valid && loss_a_stream == upd_stream && loss_b_stream == upd_stream) begin
                        both_cycles++;
                    end
                end else if (u_dut.acc_wait) begin
                    case (axi_op)
                        3'd2: expected = model_mismatch[r];
                        3'd3: begin
                            expected = 0;
                            model_mismatch[r] = 0;
                        end
                        3'd4: expected = model_loss[r];
                        default: begin
                            expected = 0;
                            model_loss[r] = 0;
                        end
                    endcase
                end else begin
                    flushes++;
                end
            end
            if (loss_a_valid) begin
                model_pend[loss_a_stream]++;
                lost[loss_a_stream]++;
                lost_total++;
            end
            if (loss_b_valid) begin
                model_pend[loss_b_stream]++;
                lost[loss_b_stream]++;
                lost_total++;
            end
            if (hole_req && refused_run < 16) begin
                $display("ERROR hole_req after %0d refused cycles", refused_run);
                errors++;
            end
            if ((u_dut.acc_wait || u_dut.flush_ready) && upd_valid) begin
                refused_run++;
                if (refused_run > max_refused) begin
                    max_refused = refused_run;
                end
            end else begin
                refused_run = 0;
            end
        end
    end

    // the exported counts must follow the reference every cycle
    always @(negedge clk) begin
        if (!rst) begin
            for (int s = 0; s < 64; s++) begin
                if (pending(s) != model_pend[s]) begin
                    $display("ERROR pending count of stream %0d is %0d, expected %0d", s, pending(s), model_pend[s]);
                    errors++;
                end
            end
        end
    end

    task automatic access(input int op, input int stream, output logic [31:0] value);
        @(negedge clk);
        axi_op = 3'(op);
        axi_stream = 6'(stream);
        axi_req = 1'b1;
        @(negedge clk);
        while (!axi_ack) begin
            @(negedge clk);
        end
        value = axi_rdata;
        checks++;
        if (64'(value) != expected) begin
            $display("ERROR op %0d stream %0d: read %0d, expected %0d", op, stream, value, expected);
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

    logic [31:0]     value;
    longint unsigned counted_losses;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        axi_req = 1'b0;
        axi_op = '0;
        axi_stream = '0;
        for (int r = 0; r < 64; r++) begin
            u_dut.u_ram.u_sram.mem[r] = {$urandom, $urandom};
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        while (!walk_done) begin
            @(negedge clk);
        end
        for (int s = 0; s < 64; s++) begin
            model_mismatch[s] = 0;
            model_loss[s] = 0;
            access(2, s, value);
            access(4, s, value);
        end

        // two losses a cycle on the stream that takes a mismatch add every cycle
        mode = 1;
        add_stream = 12;
        loss_stream = 12;
        add_rate = 100;
        loss_rate = 70;
        add_value = 3;
        idle(400);

        // the same with the losses on a stream that has no adds, so only flushes fold them
        loss_stream = 13;
        idle(400);
        access(4, 13, value);
        access(5, 13, value);
        access(2, 12, value);
        access(5, 12, value);
        mode = 0;
        idle(20);

        // saturation of both halves
        u_dut.u_ram.u_sram.mem[30] = {32'hFFFF_FFF0, 32'hFFFF_FF00};
        model_mismatch[30] = 64'hFFFF_FF00;
        model_loss[30] = 64'hFFFF_FFF0;
        mode = 1;
        add_stream = 30;
        loss_stream = 30;
        add_value = 64'h80;
        add_rate = 100;
        loss_rate = 100;
        idle(40);
        mode = 0;
        idle(20);
        access(2, 30, value);
        access(4, 30, value);
        access(3, 30, value);
        access(5, 30, value);
        access(2, 30, value);
        access(4, 30, value);

        // random mix with every access racing everything, against the reference only
        mode = 3;
        add_value = 0;
        for (int i = 0; i < 300; i++) begin
            add_rate = $urandom_range(0, 100);
            loss_rate = $urandom_range(0, 100);
            idle($urandom_range(0, 4));
            access($urandom_range(2, 5), $urandom_range(0, 5), value);
        end

        // the same without loss clears, so the loss counters must add up to every loss sent
        mode = 0;
        idle(30);
        for (int s = 0; s < 64; s++) begin
            access(5, s, value);
        end
        lost_total = 0;
        mode = 3;
        for (int i = 0; i < 300; i++) begin
            add_rate = $urandom_range(0, 100);
            loss_rate = $urandom_range(0, 100);
            idle($urandom_range(0, 4));
            access($urandom_range(2, 4), $urandom_range(0, 5), value);
        end
        mode = 0;
        idle(30);
        counted_losses = 0;
        for (int s = 0; s < 64; s++) begin
            access(2, s, value);
            access(4, s, value);
            counted_losses += 64'(value);
        end
        if (counted_losses != lost_total) begin
            $display("ERROR %0d losses counted of %0d", counted_losses, lost_total);
            errors++;
        end
        if (max_refused < 16 || flushes == 0 || both_cycles == 0) begin
            $display("ERROR weak run: longest refusal %0d, %0d flushes, %0d cycles of two losses beside an add", max_refused, flushes, both_cycles);
            errors++;
        end

        if (errors == 0) begin
            $display("PASS tb_stats_store: %0d accesses, %0d losses, %0d flushes, %0d cycles of two losses beside an add, longest refusal %0d",
                     checks, lost_total, flushes, both_cycles, max_refused);
        end else begin
            $display("FAIL tb_stats_store: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "stats_store bench failed");
        end
    end

endmodule
