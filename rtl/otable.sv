// Outstanding-request table. A slot's valid bit is a flop, and its sequence
// and send time sit in one of four single-port SRAM banks, each with a
// four-entry write buffer that drains into the bank when its port is idle.
// A lookup or a sweeper probe issues in cycle I, searches the buffer and reads
// the bank, and commits in I+2, in the same cycle as that cycle's insert,
// which comes from the request path's insert register. We forward the inserts
// that commit in I and I+1, since neither the buffer search nor the SRAM read
// could see them: the insert register itself and a copy of it one cycle
// older. The forwarding and the slot's valid bit are decided in I+1, so that
// the commit works from registers. Every response header issues a lookup, and
// one of an unconfigured stream is dropped in I+1, when its configured bit
// arrives, so it never commits.
module otable (
    input  logic        core_ck,
    input  logic        core_rst,
    input  logic        scan_en = 1'b0,
    input  logic [31:0] now,
    input  logic        epoch_start,

    // lookup of a header, cycle I
    input  logic        lk_valid,
    input  logic [5:0]  lk_stream,
    input  logic [23:0] lk_seq,
    input  logic [31:0] lk_time,

    // configured bit of that header, I+1
    input  logic        read_configured,

    // sweeper probe
    input  logic        pr_valid,
    output logic        pr_ready,
    input  logic [5:0]  pr_stream,
    input  logic [3:0]  pr_slot,
    input  logic [31:0] pr_timeout,
    output logic        pr_done,

    // insert register, committing in this cycle
    input  logic        insert_valid,
    input  logic [5:0]  insert_stream,
    input  logic [23:0] insert_seq,
    input  logic [31:0] insert_time,

    output logic [2:0]  wb_used [4],

    input  logic [5:0]  sw_stream,
    output logic [15:0] sw_valid_bits,
    output logic        hole_req,

    // commit results
    output logic        cm_valid,
    output logic        cm_match,
    output logic [31:0] cm_latency,
    output logic        loss_a_valid,
    output logic [5:0]  loss_a_stream,
    output logic        loss_b_valid,
    output logic [5:0]  loss_b_stream,

    // overrun flags and their clear, four-phase
    input  logic        ovr_req,
    input  logic [2:0]  ovr_op,
    input  logic        ovr_half,
    input  logic [31:0] ovr_mask,
    output logic        ovr_ack,
    output logic [63:0] overrun
);

    // valid flops, a 16-bit word a stream
    logic [15:0] slot_valid [64];

    assign sw_valid_bits = slot_valid[sw_stream];

    // write buffer state
    logic [3:0]  entry_used [4];
    logic [7:0]  entry_row [4][4];
    logic [23:0] entry_seq [4][4];
    logic [31:0] entry_time [4][4];
    logic [3:0]  drain_pick [4];
    logic [4:0]  refused [4];
    logic [3:0]  drain_urgent;

    // issue: a lookup, or a probe in a cycle without one
    logic [1:0] lookup_bank;
    logic [1:0] probe_bank;
    logic       probe_take;
    logic       issue_valid;
    logic [5:0] issue_stream;
    logic [3:0] issue_slot;
    logic [1:0] issue_bank;
    logic [7:0] issue_row;

    assign lookup_bank = lk_seq[1:0] + lk_stream[1:0];
    assign probe_bank = pr_slot[1:0] + pr_stream[1:0];

    // A probe takes its bank only when no drain waits there, unless the
    // probe is urgent and the drain is not. Urgency copies the sweeper's gap
    // request: 16 refusals, and 64 cycles since a probe was last taken after
    // 16 refusals. The sweeper also holds off after its own timeout reads, so
    // its request never comes without this urgency.
    logic [4:0] probe_refused;
    logic [5:0] probe_hold;
    logic       probe_urgent;

    assign probe_urgent = probe_refused[4] && probe_hold == '0;
    assign pr_ready = !lk_valid && (entry_used[probe_bank] == '0 || (probe_urgent && !drain_urgent[probe_bank]));
    assign probe_take = pr_valid && pr_ready;

    always_ff @(posedge core_ck) begin
        if (core_rst || !pr_valid || pr_ready) begin
            probe_refused <= '0;
        end else if (!probe_refused[4]) begin
            probe_refused <= probe_refused + 5'd1;
        end
        if (core_rst) begin
            probe_hold <= '0;
        end else if (probe_take && probe_refused[4]) begin
            probe_hold <= 6'd63;
        end else if (probe_hold != '0) begin
            probe_hold <= probe_hold - 6'd1;
        end
    end

    assign issue_valid = lk_valid || probe_take;
    assign issue_stream = lk_valid ? lk_stream : pr_stream;
    assign issue_slot = lk_valid ? lk_seq[3:0] : pr_slot;
    assign issue_bank = lk_valid ? lookup_bank : probe_bank;
    assign issue_row = {issue_stream, issue_slot[3:2]};

    // Write buffer search at issue. The matching entry is read in I+1: it
    // cannot drain while its bank serves this access, and an insert that
    // rewrites it in I is forwarded at commit anyway.
    logic [3:0] search_match [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < 4; e++) begin
                search_match[b][e] = entry_used[b][e] && issue_bank == 2'(b) && entry_row[b][e] == issue_row;
            end
        end
    end

    // epoch guard
    logic        epoch_taken;
    logic        guard_on;
    logic [31:0] epoch;
    logic        guard_over;
    logic        lookup_stale;

    // 2^30 ticks since the epoch start, and a header time before it
    assign guard_over = now - epoch >= 32'h4000_0000;
    assign lookup_stale = guard_on && lk_time - epoch >= 32'h8000_0000;

    // A later rise of epoch_start (time valid again after a ts reset alone)
    // must not restart the guard, since the table still holds requests of the
    // current epoch.
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            epoch_taken <= 1'b0;
            guard_on <= 1'b0;
            epoch <= '0;
        end else if (epoch_start && !epoch_taken) begin
            epoch_taken <= 1'b1;
            guard_on <= 1'b1;
            epoch <= now;
        end else if (guard_over) begin
            guard_on <= 1'b0;
        end
    end

    // read stage, I+1
    logic        read_valid;
    logic        read_lookup;
    logic [5:0]  read_stream;
    logic [3:0]  read_slot;
    logic [1:0]  read_bank;
    logic [23:0] read_seq;
    logic [3:0]  read_match [4];
    logic        read_stale;
    logic [31:0] read_timeout;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always_ff @(posedge core_ck) begin
        read_lookup <= lk_valid;
        read_stream <= issue_stream;
        read_slot <= issue_slot;
        read_bank <= issue_bank;
        read_seq <= lk_seq;
        for (int b = 0; b < 4; b++) begin
            read_match[b] <= search_match[b];
        end
        read_stale <= lookup_stale;
        read_timeout <= pr_timeout;
    end

    // SRAM banks: the response path first, then a drain or a probe
    logic        ram_ce [4];
    logic        ram_we [4];
    logic [7:0]  ram_addr [4];
    logic [63:0] ram_wdata [4];
    logic [63:0] ram_rdata [4];
    logic [7:0]  drain_row [4];
    logic [3:0]  drain_go;
    logic [3:0]  port_busy;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            drain_row[b] = '0;
            ram_wdata[b] = '0;
            for (int e = 0; e < 4; e++) begin
                drain_row[b] = drain_row[b] | ({8{drain_pick[b][e]}} & entry_row[b][e]);
                ram_wdata[b] = ram_wdata[b] | {8'b0, {24{drain_pick[b][e]}} & entry_seq[b][e], {32{drain_pick[b][e]}} & entry_time[b][e]};
            end
            port_busy[b] = (lk_valid && lookup_bank == 2'(b)) || (probe_take && probe_bank == 2'(b));
            drain_go[b] = entry_used[b] != '0 && !port_busy[b];
            ram_ce[b] = port_busy[b] || drain_go[b];
            ram_we[b] = drain_go[b];
            ram_addr[b] = drain_go[b] ? drain_row[b] : issue_row;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        tbl_ram u_tbl (
            .clk   (core_ck),
            .ce    (ram_ce[b]),
            .we    (ram_we[b]),
            .addr  (ram_addr[b]),
            .wdata (ram_wdata[b]),
            .rdata (ram_rdata[b])
        );
    end

    // read stage: buffer entry over SRAM word
    logic        read_buffered;
    logic [23:0] buffer_seq;
    logic [31:0] buffer_time;
    logic [63:0] bank_word;
    logic [7:0]  bank_spare_unused;
    logic [23:0] stored_seq;
    logic [31:0] stored_time;

    always_comb begin
        buffer_seq = '0;
        buffer_time = '0;
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < 4; e++) begin
                buffer_seq = buffer_seq | ({24{read_match[b][e]}} & entry_seq[b][e]);
                buffer_time = buffer_time | ({32{read_match[b][e]}} & entry_time[b][e]);
            end
        end
        read_buffered = (read_match[0] | read_match[1] | read_match[2] | read_match[3]) != '0;
    end

    assign bank_word = ram_rdata[read_bank];
    assign bank_spare_unused = bank_word[63:56];
    assign stored_seq = read_buffered ? buffer_seq : bank_word[55:32];
    assign stored_time = read_buffered ? buffer_time : bank_word[31:0];

    // Forwarding register: last cycle's insert. The insert register's fields
    // also hold headers that the transport has not taken, so a hit needs
    // forward_valid, which follows insert_valid.
    logic        forward_valid;
    logic [5:0]  forward_stream;
    logic [23:0] forward_seq;
    logic [31:0] forward_time;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            forward_valid <= 1'b0;
        end else begin
            forward_valid <= insert_valid;
        end
    end

    always_ff @(posedge core_ck) begin
        forward_stream <= insert_stream;
        forward_seq <= insert_seq;
        forward_time <= insert_time;
    end

    // commit stage, I+2
    logic        commit_valid;
    logic        commit_lookup;
    logic [5:0]  commit_stream;
    logic [3:0]  commit_slot;
    logic        commit_slot_valid;
    logic        newest_hit;
    logic        older_hit;
    logic        newest_seq_equal;
    logic        older_seq_equal;
    logic        stored_seq_equal;
    logic        judged_seq_equal;
    logic [31:0] judged_time;
    logic [31:0] commit_age;
    logic        commit_stale;
    logic [31:0] commit_timeout;
    logic        slot_clear;

    // The commit judges the newest data of its slot: the insert register
    // (the insert of the cycle before the commit), then the forwarding
    // register (two cycles before), then the buffer entry or SRAM word. The
    // choice, the three sequence compares and the slot's valid bit after this
    // cycle's clear and insert are registered here.
    logic        ahead_newest;
    logic        ahead_older;
    logic [31:0] ahead_time;
    logic        ahead_cleared;
    logic        ahead_slot_valid;

    assign ahead_newest = insert_valid && insert_stream == read_stream && insert_seq[3:0] == read_slot;
    assign ahead_older = forward_valid && forward_stream == read_stream && forward_seq[3:0] == read_slot;

    always_comb begin
        if (ahead_newest) begin
            ahead_time = insert_time;
        end else if (ahead_older) begin
            ahead_time = forward_time;
        end else begin
            ahead_time = stored_time;
        end
    end

    assign ahead_cleared = slot_clear && commit_stream == read_stream && commit_slot == read_slot;
    assign ahead_slot_valid = ahead_newest || (slot_valid[read_stream][read_slot] && !ahead_cleared);

    // An unconfigured lookup is dropped whole here. Clearing only its lookup
    // flag would commit it as a probe.
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= read_valid && (read_configured || !read_lookup);
        end
    end

    always_ff @(posedge core_ck) begin
        commit_lookup <= read_lookup;
        commit_stream <= read_stream;
        commit_slot <= read_slot;
        commit_slot_valid <= ahead_slot_valid;
        newest_hit <= ahead_newest;
        older_hit <= ahead_older;
        newest_seq_equal <= insert_seq == read_seq;
        older_seq_equal <= forward_seq == read_seq;
        stored_seq_equal <= stored_seq == read_seq;
        judged_time <= ahead_time;
        commit_age <= now - stored_time;
        commit_stale <= read_stale;
        commit_timeout <= read_timeout;
    end

    // commit
    logic lookup_match;
    logic retire;

    always_comb begin
        if (newest_hit) begin
            judged_seq_equal = newest_seq_equal;
        end else if (older_hit) begin
            judged_seq_equal = older_seq_equal;
        end else begin
            judged_seq_equal = stored_seq_equal;
        end
    end

    assign lookup_match = commit_valid && commit_lookup && commit_slot_valid && judged_seq_equal && !commit_stale;

    // A slot written in either forwarded cycle holds a request younger than
    // any nonzero timeout, so a forwarding hit simply cancels the retire.
    assign retire = commit_valid && !commit_lookup && commit_slot_valid && !newest_hit && !older_hit && commit_age > commit_timeout;

    assign slot_clear = lookup_match || retire;

    assign cm_valid = commit_valid && commit_lookup;
    assign cm_match = lookup_match;
    assign cm_latency = lookup_match ? now - judged_time : '0;
    assign pr_done = commit_valid && !commit_lookup;
    assign loss_a_valid = retire;
    assign loss_a_stream = commit_stream;

    // insert: lookup and retire of the same cycle come first
    logic       insert_slot_valid;
    logic       insert_after_clear;
    logic       evict;

    assign insert_slot_valid = slot_valid[insert_stream][insert_seq[3:0]];
    assign insert_after_clear = slot_clear && commit_stream == insert_stream && commit_slot == insert_seq[3:0];
    assign evict = insert_valid && insert_slot_valid && !insert_after_clear;

    assign loss_b_valid = evict;
    assign loss_b_stream = insert_stream;

    // set and clear decoded once, so each valid flop sees two AND terms
    logic [63:0] set_stream;
    logic [15:0] set_slot;
    logic [63:0] clear_stream;
    logic [15:0] clear_slot;

    always_comb begin
        for (int s = 0; s < 64; s++) begin
            set_stream[s] = insert_valid && insert_stream == 6'(s);
            clear_stream[s] = slot_clear && commit_stream == 6'(s);
        end
        for (int q = 0; q < 16; q++) begin
            set_slot[q] = insert_seq[3:0] == 4'(q);
            clear_slot[q] = commit_slot == 4'(q);
        end
    end

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            for (int s = 0; s < 64; s++) begin
                slot_valid[s] <= '0;
            end
        end else begin
            for (int s = 0; s < 64; s++) begin
                slot_valid[s] <= ({16{set_stream[s]}} & set_slot) | (slot_valid[s] & ~({16{clear_stream[s]}} & clear_slot));
            end
        end
    end

    // Write buffer update: an insert takes its slot's entry or the lowest free
    // one. Every bank's entries are compared with the insert's row at once,
    // and the insert's bank picks its result afterwards.
    logic [1:0] insert_bank;
    logic [7:0] insert_row;
    logic [3:0] bank_hit [4];
    logic [3:0] bank_free [4];
    logic [3:0] insert_hit;
    logic [3:0] insert_free;
    logic [3:0] insert_entry;
    logic [3:0] entry_write [4];
    logic [3:0] entry_next [4];
    logic [3:0] pick_next [4];
    logic [2:0] used_next [4];

    assign insert_bank = insert_seq[1:0] + insert_stream[1:0];
    assign insert_row = {insert_stream, insert_seq[3:2]};

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int e = 0; e < 4; e++) begin
                bank_hit[b][e] = entry_used[b][e] && entry_row[b][e] == insert_row;
            end
            bank_free[b] = ~entry_used[b] & (entry_used[b] + 4'd1);
        end
        insert_hit = bank_hit[insert_bank];
        insert_free = bank_free[insert_bank];
        insert_entry = insert_hit != '0 ? insert_hit : insert_free;
    end

    // An entry drained in the cycle that an insert rewrites it stays in use,
    // because the SRAM then takes the old word.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            entry_write[b] = (insert_valid && insert_bank == 2'(b)) ? insert_entry : 4'b0;
            entry_next[b] = (entry_used[b] & ~(drain_go[b] ? drain_pick[b] : 4'b0)) | entry_write[b];
            pick_next[b] = entry_next[b] & (~entry_next[b] + 4'd1);
            used_next[b] = 3'(entry_next[b][0]) + 3'(entry_next[b][1]) + 3'(entry_next[b][2]) + 3'(entry_next[b][3]);
            drain_urgent[b] = refused[b][4];
        end
    end

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            for (int b = 0; b < 4; b++) begin
                entry_used[b] <= '0;
                drain_pick[b] <= '0;
                wb_used[b] <= '0;
                refused[b] <= '0;
            end
        end else begin
            for (int b = 0; b < 4; b++) begin
                entry_used[b] <= entry_next[b];
                drain_pick[b] <= pick_next[b];
                wb_used[b] <= used_next[b];
                if (entry_used[b] == '0 || drain_go[b]) begin
                    refused[b] <= '0;
                end else if (!refused[b][4]) begin
                    refused[b] <= refused[b] + 5'd1;
                end
            end
        end
    end

    // entry registers, each on its own gated clock
    for (genvar b = 0; b < 4; b++) begin : g_buffer
        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic        entry_clock;
            logic [7:0]  row;
            logic [23:0] seq;
            logic [31:0] stamp;

            clock_gate u_gate (
                .clk     (core_ck),
                .en      (entry_write[b][e]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                row <= insert_row;
                seq <= insert_seq;
                stamp <= insert_time;
            end

            assign entry_row[b][e] = row;
            assign entry_seq[b][e] = seq;
            assign entry_time[b][e] = stamp;
        end
    end

    assign hole_req = drain_urgent != '0;

    // overrun flags: a set wins over a clear in the same cycle
    logic overrun_clear;

    assign overrun_clear = ovr_req && !ovr_ack && ovr_op == 3'd6;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            overrun <= '0;
            ovr_ack <= 1'b0;
        end else begin
            ovr_ack <= ovr_req;
            for (int s = 0; s < 64; s++) begin
                if (evict && insert_stream == 6'(s)) begin
                    overrun[s] <= 1'b1;
                end else if (overrun_clear && ovr_half == s[5] && ovr_mask[s % 32]) begin
                    overrun[s] <= 1'b0;
                end
            end
        end
    end

endmodule
