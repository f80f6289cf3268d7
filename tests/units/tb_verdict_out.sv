// Unit bench for verdict_out: order and data under random vrd_ready, credits, room, full rate
module tb_verdict_out;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    initial begin
        #400000;
        $fatal(1, "tb_verdict_out timed out");
    end

    logic        iss_valid;
    logic        iss_first;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        verdict_credit;
    logic        verdict_room;
    logic [63:0] vrd_data;
    logic        vrd_valid;
    logic        vrd_ready;

    verdict_out u_dut (
        .core_ck        (clk),
        .core_rst       (rst),
        .scan_en        (1'b0),
        .iss_valid      (iss_valid),
        .iss_first      (iss_first),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .verdict_credit (verdict_credit),
        .verdict_room   (verdict_room),
        .vrd_data       (vrd_data),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (vrd_ready)
    );

    // traffic settings
    int header_rate = 0;
    int ready_rate = 100;
    int min_delay = 8;
    int max_delay = 8;
    int beats_max = 1;
    logic follow_room = 1'b0;

    // Issue stage: headers and further beats, a header only with credit. With
    // follow_room a header also needs verdict_room from the cycle before, as
    // rsp_path takes a beat only on the registered ready built from it.
    int beats_left = 0;
    int cycle = 0;
    int due [$];
    logic room_before = 1'b0;

    always @(posedge clk) begin
        logic issue;
        logic first;
        cycle <= cycle + 1;
        issue = 1'b0;
        first = 1'b0;
        if (!rst) begin
            if (beats_left > 0) begin
                issue = 1'b1;
            end else if ($urandom_range(1, 100) <= header_rate && verdict_credit && (room_before || !follow_room)) begin
                issue = 1'b1;
                first = 1'b1;
                beats_left = $urandom_range(1, beats_max);
            end
            if (issue) begin
                beats_left--;
                if (beats_left == 0) begin
                    due.push_back(cycle + 1 + $urandom_range(min_delay, max_delay));
                end
            end
        end
        iss_valid <= issue;
        iss_first <= first;
        room_before <= verdict_room && !rst;
        vrd_ready <= $urandom_range(1, 100) <= ready_rate;
    end

    // records in packet order, one a cycle at most, never before they are due
    logic [63:0] sent [$];
    int          last_due = 0;

    always @(posedge clk) begin
        logic [63:0] data;
        rec_valid <= 1'b0;
        if (!rst && due.size() != 0 && due[0] <= cycle + 1) begin
            void'(due.pop_front());
            data = {$urandom, $urandom};
            rec_valid <= 1'b1;
            rec_data <= data;
            sent.push_back(data);
        end
    end

    // port checks
    int errors = 0;
    int received = 0;
    int taken_in_window = 0;
    int fifo_peak = 0;
    int headers = 0;
    logic        held_valid = 1'b0;
    logic [63:0] held_data;

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else begin
            // Room in one cycle means credit in the next. With a header in
            // the issue registers the credit counts it, so it must then equal
            // the room of the cycle before, or the room gave away a slot.
            if (room_before && !verdict_credit) begin
                $display("ERROR verdict_room high in cycle %0d, verdict_credit low in the next", cycle - 1);
                errors++;
            end
            if (iss_valid && iss_first) begin
                headers <= headers + 1;
                if (verdict_credit && !room_before) begin
                    $display("ERROR verdict_room low in cycle %0d with a credit left for the next header", cycle - 1);
                    errors++;
                end
            end
            if (held_valid && (!vrd_valid || vrd_data != held_data)) begin
                $display("ERROR record changed or dropped while vrd_ready was low");
                errors++;
            end
            held_valid <= vrd_valid && !vrd_ready;
            held_data <= vrd_data;
            if (vrd_valid && vrd_ready) begin
                taken_in_window <= taken_in_window + 1;
                if (sent.size() == 0) begin
                    $display("ERROR record out with none sent");
                    errors++;
                end else begin
                    if (vrd_data != sent[0]) begin
                        $display("ERROR record %0d is %h, expected %h", received, vrd_data, sent[0]);
                        errors++;
                    end
                    void'(sent.pop_front());
                end
                received <= received + 1;
            end
            if (int'(u_dut.fifo_count) > fifo_peak) begin
                fifo_peak <= int'(u_dut.fifo_count);
            end
            if (u_dut.fifo_count > 16 || (rec_valid && u_dut.fifo_count == 16 && !(u_dut.feed_room))) begin
                $display("ERROR FIFO overflow");
                errors++;
            end
        end
    end

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic drain();
        header_rate = 0;
        ready_rate = 100;
        while (sent.size() != 0 || due.size() != 0 || beats_left != 0) begin
            @(negedge clk);
        end
        idle(4);
    endtask

    int window_start;
    int latency;
    int filled;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        idle(4);
        if (vrd_valid || verdict_credit !== 1'b1 || verdict_room !== 1'b1) begin
            $display("ERROR port state in reset");
            errors++;
        end
        rst = 1'b0;
        idle(2);

        // one record into an empty block reaches the port in the next cycle
        header_rate = 100;
        @(negedge clk);
        header_rate = 0;
        while (!rec_valid) begin
            @(negedge clk);
        end
        latency = 0;
        @(negedge clk);
        while (!vrd_valid) begin
            latency++;
            @(negedge clk);
        end
        if (latency != 0) begin
            $display("ERROR record reached the port %0d cycles late", latency);
            errors++;
        end
        drain();

        // full rate with vrd_ready high: one record a cycle
        header_rate = 100;
        ready_rate = 100;
        idle(40);
        taken_in_window = 0;
        window_start = cycle;
        idle(200);
        if (taken_in_window < 200) begin
            $display("ERROR %0d records in 200 cycles with vrd_ready high", taken_in_window);
            errors++;
        end
        drain();

        // random ready, random packet lengths and record delays
        for (int phase = 0; phase < 40; phase++) begin
            follow_room = phase % 2 == 1;
            header_rate = $urandom_range(10, 100);
            ready_rate = $urandom_range(0, 100);
            min_delay = $urandom_range(8, 12);
            max_delay = min_delay + $urandom_range(0, 20);
            beats_max = $urandom_range(1, 4);
            idle($urandom_range(50, 400));
        end
        drain();

        // Long stall from empty, headers by credit alone and then by room.
        // The FIFO, the output register and the skid buffer hold 19 records,
        // and following the room must not give up any of them.
        for (int pass = 0; pass < 2; pass++) begin
            follow_room = pass == 1;
            ready_rate = 0;
            min_delay = 8;
            max_delay = 8;
            beats_max = 1;
            idle(2);
            filled = headers;
            header_rate = 100;
            idle(100);
            filled = headers - filled;
            if (filled != 19) begin
                $display("ERROR %0d headers issued into a stalled port with follow_room %0d, expected 19", filled, follow_room);
                errors++;
            end
            if (verdict_credit || verdict_room) begin
                $display("ERROR credit or room still given with the port stalled");
                errors++;
            end
            drain();
        end
        follow_room = 1'b0;

        if (fifo_peak != 16) begin
            $display("ERROR the FIFO peaked at %0d records", fifo_peak);
            errors++;
        end
        if (errors == 0 && received > 1000) begin
            $display("PASS tb_verdict_out: %0d records in order, FIFO peak %0d, 19 headers into a stalled port, room against credit for %0d headers",
                     received, fifo_peak, headers);
        end else begin
            $display("FAIL tb_verdict_out: %0d errors, %0d records", errors, received);
        end
        $finish;
    end

    final begin
        if (errors != 0) begin
            $fatal(1, "tb_verdict_out failed");
        end
    end

endmodule
