// Unit bench for otable: directed races, then random traffic against a slot model
`timescale 1ns / 1ps

module tb_otable;

    logic core_ck = 1'b0;

    always #5 core_ck = !core_ck;

    logic        core_rst;
    logic        scan_en;
    logic [31:0] now;
    logic        epoch_start;
    logic        lk_valid;
    logic [5:0]  lk_stream;
    logic [23:0] lk_seq;
    logic [31:0] lk_time;
    logic        read_configured;
    logic        pr_valid;
    logic        pr_ready;
    logic [5:0]  pr_stream;
    logic [3:0]  pr_slot;
    logic [31:0] pr_timeout;
    logic        pr_done;
    logic        insert_valid;
    logic [5:0]  insert_stream;
    logic [23:0] insert_seq;
    logic [31:0] insert_time;
    logic [2:0]  wb_used [4];
    logic [5:0]  sw_stream;
    logic [15:0] sw_valid_bits;
    logic        hole_req;
    logic        cm_valid;
    logic        cm_match;
    logic [31:0] cm_latency;
    logic        loss_a_valid;
    logic [5:0]  loss_a_stream;
    logic        loss_b_valid;
    logic [5:0]  loss_b_stream;
    logic        ovr_req;
    logic [2:0]  ovr_op;
    logic        ovr_half;
    logic [31:0] ovr_mask;
    logic        ovr_ack;
    logic [63:0] overrun;

    otable dut (.*);

    // slot model
    bit          model_valid [64][16];
    logic [23:0] model_seq [64][16];
    logic [31:0] model_time [64][16];
    logic [63:0] model_overrun;
    bit          model_epoch_taken;
    bit          model_guard_on;
    logic [31:0] model_epoch;

    typedef struct {
        bit          valid;
        bit          lookup;
        int          stream;
        int          slot;
        logic [23:0] seq;
        bit          stale;
        logic [31:0] timeout;
        logic [31:0] read_now;
        bit          buffered;
    } access_t;

    access_t read_access;
    access_t commit_access;

    int errors = 0;
    int cycle = 0;

    // results of the last commit, for the directed checks
    bit    last_lookup_match;
    bit    last_retire;
    string last_path;
    int    loss_a_total = 0;
    int    loss_b_total = 0;

    // coverage
    int match_count = 0;
    int miss_count = 0;
    int dropped_count = 0;
    int result_count = 0;
    int probe_done_count = 0;
    int retires = 0;
    int evictions = 0;
    int path_buffer = 0;
    int path_newest = 0;
    int path_older = 0;
    int path_ram = 0;
    int holes = 0;
    int buffer_full = 0;
    int buffer_replace = 0;
    int drain_rewrite = 0;
    int probes = 0;
    int held_beside = 0;

    // probe urgency as the sweeper keeps it
    int probe_refused_model = 0;
    int probe_hold_model = 0;
    int probe_take_cycle = 0;
    int probe_forced_cycle = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    always @(posedge core_ck) begin
        bit          expect_match;
        bit          expect_retire;
        bit          expect_evict;
        logic [31:0] expect_latency;
        logic [63:0] overrun_set;
        int          s;
        int          q;
        access_t     issued;

        cycle++;
        if (core_rst) begin
            for (int i = 0; i < 64; i++) begin
                for (int j = 0; j < 16; j++) begin
                    model_valid[i][j] = 1'b0;
                end
            end
            model_overrun = '0;
            model_epoch_taken = 1'b0;
            model_guard_on = 1'b0;
            model_epoch = '0;
            read_access.valid = 1'b0;
            commit_access.valid = 1'b0;
            probe_refused_model = 0;
            probe_hold_model = 0;
        end else begin
            // registered outputs against the model before this edge
            if (overrun !== model_overrun) begin
                fail($sformatf("overrun %h, model %h", overrun, model_overrun));
            end
            for (int j = 0; j < 16; j++) begin
                if (sw_valid_bits[j] !== model_valid[sw_stream][j]) begin
                    fail($sformatf("sw_valid_bits[%0d] of stream %0d", j, sw_stream));
                end
            end
            for (int b = 0; b < 4; b++) begin
                if (wb_used[b] > 3'd4) begin
                    fail($sformatf("wb_used[%0d] = %0d", b, wb_used[b]));
                end
            end
            if (insert_valid && dut.insert_entry == '0) begin
                fail("insert found no write buffer entry");
            end

            // commit: lookup or retire, then insert
            expect_match = 1'b0;
            expect_retire = 1'b0;
            expect_latency = '0;
            s = commit_access.stream;
            q = commit_access.slot;
            if (commit_access.valid && commit_access.lookup) begin
                expect_match = model_valid[s][q] && model_seq[s][q] == commit_access.seq && !commit_access.stale;
                expect_latency = expect_match ? now - model_time[s][q] : '0;
            end
            if (commit_access.valid && !commit_access.lookup) begin
                expect_retire = model_valid[s][q] && commit_access.read_now - model_time[s][q] > commit_access.timeout;
            end
            if (cm_valid !== (commit_access.valid && commit_access.lookup)) begin
                fail($sformatf("cm_valid %b", cm_valid));
            end
            if (cm_match !== expect_match) begin
                fail($sformatf("cm_match %b for stream %0d slot %0d", cm_match, s, q));
            end
            if (cm_latency !== expect_latency) begin
                fail($sformatf("cm_latency %0d, model %0d", cm_latency, expect_latency));
            end
            if (pr_done !== (commit_access.valid && !commit_access.lookup)) begin
                fail($sformatf("pr_done %b", pr_done));
            end
            result_count += int'(cm_valid === 1'b1);
            probe_done_count += int'(pr_done === 1'b1);
            if (loss_a_valid !== expect_retire || (expect_retire && loss_a_stream !== 6'(s))) begin
                fail($sformatf("loss_a %b stream %0d", loss_a_valid, loss_a_stream));
            end
            if (commit_access.valid) begin
                if (dut.newest_hit) begin
                    last_path = "newest";
                    path_newest++;
                end else if (dut.older_hit) begin
                    last_path = "older";
                    path_older++;
                end else if (commit_access.buffered) begin
                    last_path = "buffer";
                    path_buffer++;
                end else begin
                    last_path = "ram";
                    path_ram++;
                end
            end
            if (commit_access.valid && commit_access.lookup) begin
                last_lookup_match = expect_match;
                if (expect_match) begin
                    match_count++;
                end else begin
                    miss_count++;
                end
            end
            if (commit_access.valid && !commit_access.lookup) begin
                last_retire = expect_retire;
                probes++;
            end
            if (expect_match || expect_retire) begin
                model_valid[s][q] = 1'b0;
            end
            if (expect_retire) begin
                retires++;
                loss_a_total++;
            end

            expect_evict = 1'b0;
            overrun_set = '0;
            if (insert_valid) begin
                expect_evict = model_valid[insert_stream][insert_seq[3:0]];
                model_valid[insert_stream][insert_seq[3:0]] = 1'b1;
                model_seq[insert_stream][insert_seq[3:0]] = insert_seq;
                model_time[insert_stream][insert_seq[3:0]] = insert_time;
                if (expect_evict) begin
                    overrun_set[insert_stream] = 1'b1;
                    evictions++;
                    loss_b_total++;
                end
            end
            if (loss_b_valid !== expect_evict || (expect_evict && loss_b_stream !== insert_stream)) begin
                fail($sformatf("loss_b %b stream %0d", loss_b_valid, loss_b_stream));
            end
            if (ovr_req && !ovr_ack && ovr_op == 3'd6) begin
                for (int i = 0; i < 64; i++) begin
                    if ((i / 32) == int'(ovr_half) && ovr_mask[i % 32]) begin
                        model_overrun[i] = 1'b0;
                    end
                end
            end
            model_overrun = model_overrun | overrun_set;

            if (hole_req) begin
                holes++;
            end
            for (int b = 0; b < 4; b++) begin
                if (wb_used[b] == 3'd4) begin
                    buffer_full++;
                end
                if (dut.drain_go[b] && (dut.drain_pick[b] & dut.entry_write[b]) != '0) begin
                    drain_rewrite++;
                end
            end
            if (insert_valid && dut.insert_hit != '0) begin
                buffer_replace++;
            end
            if (dut.read_valid && !dut.forward_valid && dut.forward_stream == dut.read_stream && dut.forward_seq[3:0] == dut.read_slot) begin
                held_beside++;
            end

            // A probe is urgent after 16 refusals, but no sooner than 64
            // cycles after the last probe taken that way.
            if (dut.probe_urgent !== (probe_refused_model >= 16 && probe_hold_model == 0)) begin
                fail($sformatf("probe urgency %b after %0d refusals with %0d cycles of hold left",
                               dut.probe_urgent, probe_refused_model, probe_hold_model));
            end
            if (pr_valid && pr_ready && probe_refused_model >= 16) begin
                probe_hold_model = 63;
                probe_forced_cycle = cycle;
            end else if (probe_hold_model > 0) begin
                probe_hold_model--;
            end
            if (pr_valid && pr_ready) begin
                probe_take_cycle = cycle;
            end
            if (!pr_valid || pr_ready) begin
                probe_refused_model = 0;
            end else if (probe_refused_model < 16) begin
                probe_refused_model++;
            end

            // access pipeline
            issued.valid = lk_valid || (pr_valid && pr_ready);
            issued.lookup = lk_valid;
            issued.stream = lk_valid ? int'(lk_stream) : int'(pr_stream);
            issued.slot = lk_valid ? int'(lk_seq[3:0]) : int'(pr_slot);
            issued.seq = lk_seq;
            issued.stale = model_guard_on && (lk_time - model_epoch) >= 32'h8000_0000;
            issued.timeout = pr_timeout;
            issued.read_now = '0;
            issued.buffered = 1'b0;
            if (lk_valid && pr_valid && pr_ready) begin
                fail("probe taken beside a lookup");
            end
            // an unconfigured lookup ends in the read stage
            commit_access = read_access;
            commit_access.read_now = now;
            commit_access.buffered = dut.read_buffered;
            if (read_access.valid && read_access.lookup && !read_configured) begin
                commit_access.valid = 1'b0;
                dropped_count++;
            end
            read_access = issued;

            // epoch guard
            if (epoch_start && !model_epoch_taken) begin
                model_epoch_taken = 1'b1;
                model_guard_on = 1'b1;
                model_epoch = now;
            end else if (model_guard_on && now - model_epoch >= 32'h4000_0000) begin
                model_guard_on = 1'b0;
            end
        end
    end

    // stimulus helpers
    // A probe stays up until it is taken. A lookup's configured bit follows
    // in the next cycle, and is noise in any other.
    bit lookup_configured = 1'b1;

    task automatic tick();
        bit taken;

        @(posedge core_ck);
        taken = pr_valid && pr_ready;
        #1;
        read_configured = lk_valid ? lookup_configured : 1'($urandom);
        lk_valid = 1'b0;
        insert_valid = 1'b0;
        epoch_start = 1'b0;
        if (taken) begin
            pr_valid = 1'b0;
        end
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            tick();
        end
    endtask

    task automatic set_lookup(input int stream, input logic [23:0] seq, input logic [31:0] time_stamp, input bit configured = 1'b1);
        lk_valid = 1'b1;
        lk_stream = 6'(stream);
        lk_seq = seq;
        lk_time = time_stamp;
        lookup_configured = configured;
    endtask

    task automatic set_insert(input int stream, input logic [23:0] seq);
        insert_valid = 1'b1;
        insert_stream = 6'(stream);
        insert_seq = seq;
        insert_time = now;
    endtask

    // A header held back at req_out_ loads the insert register's fields with
    // its valid flop low.
    task automatic set_held(input int stream, input logic [23:0] seq);
        insert_stream = 6'(stream);
        insert_seq = seq;
        insert_time = now;
    endtask

    task automatic set_probe(input int stream, input int slot, input logic [31:0] timeout);
        pr_valid = 1'b1;
        pr_stream = 6'(stream);
        pr_slot = 4'(slot);
        pr_timeout = timeout;
    endtask

    task automatic expect_lookup(input string name, input bit match, input string path);
        if (last_lookup_match !== match) begin
            fail($sformatf("%s: lookup match %b, expected %b", name, last_lookup_match, match));
        end
        if (path != "" && last_path != path) begin
            fail($sformatf("%s: judged from %s, expected %s", name, last_path, path));
        end
    endtask

    function automatic int bank_of(input int stream, input int seq);
        return (stream + seq) % 4;
    endfunction

    // directed cases
    task automatic directed();
        int          start_errors;
        int          losses;
        logic [31:0] sent;

        // lookup judged from the write buffer: the lookup holds the bank, so
        // the entry cannot drain first
        set_insert(1, 24'h000100);
        sent = now;
        tick();
        set_lookup(1, 24'h000100, sent);
        idle(3);
        expect_lookup("buffer hit", 1'b1, "buffer");

        // a second insert into a buffered slot takes over its entry
        set_insert(1, 24'h000111);
        sent = now;
        set_lookup(1, 24'h000105, now);
        tick();
        set_lookup(1, 24'h000109, now);
        set_insert(1, 24'h000121);
        tick();
        set_lookup(1, 24'h000121, sent);
        idle(3);
        expect_lookup("replaced buffer entry", 1'b1, "buffer");

        // an entry rewritten in the cycle that it drains stays buffered
        set_insert(1, 24'h000132);
        tick();
        set_insert(1, 24'h000142);
        tick();
        if (wb_used[bank_of(1, 2)] != 3'd1) begin
            fail("entry rewritten during its drain was dropped");
        end
        idle(3);
        set_lookup(1, 24'h000142, now);
        idle(3);
        expect_lookup("rewritten during drain", 1'b1, "ram");

        // lookup judged from the SRAM after the drain
        set_insert(2, 24'h000201);
        sent = now;
        idle(4);
        if (wb_used[bank_of(2, 1)] != 3'd0) begin
            fail("write buffer did not drain on an idle port");
        end
        set_lookup(2, 24'h000201, sent);
        idle(3);
        expect_lookup("ram hit", 1'b1, "ram");

        // inserts committed one and two cycles before the commit
        set_lookup(3, 24'h000302, now);
        tick();
        set_insert(3, 24'h000302);
        idle(2);
        expect_lookup("newest forward", 1'b1, "newest");
        set_lookup(3, 24'h000313, now);
        set_insert(3, 24'h000313);
        idle(3);
        expect_lookup("older forward", 1'b1, "older");

        // A held-back header of X+16 sits in the insert register's fields from
        // cycle 11 and is taken in cycle 20, while the lookup of X issues in
        // 13. Neither forwarding source may hit for it: X matches from the
        // SRAM, and the insert in 21 finds its slot empty.
        set_insert(5, 24'h000103);
        sent = now;
        idle(6);
        start_errors = loss_b_total;
        for (int c = 10; c <= 22; c++) begin
            now = now + 32'd1;
            if (c >= 11 && c <= 20) begin
                set_held(5, 24'h000113);
            end
            if (c == 21) begin
                set_insert(5, 24'h000113);
            end
            if (c == 13) begin
                set_lookup(5, 24'h000103, sent);
            end
            tick();
            if (c == 15) begin
                expect_lookup("lookup beside a held-back header", 1'b1, "ram");
            end
        end
        if (loss_b_total != start_errors || overrun[5] || !dut.slot_valid[5][3]) begin
            fail("held-back header: loss, overrun flag or no entry after its insert");
        end
        idle(2);

        // Lookup of X issued in I beside the insert of X+16 into its slot in
        // I+d. Up to d = 1 the insert goes first and is judged from the
        // buffer, the forwarding register and the insert register in turn. At
        // d = 2 the lookup goes first and the insert finds the slot cleared.
        for (int d = -1; d <= 2; d++) begin
            int    stream;
            string path;
            string name;

            stream = 21 + d;
            path = d == -1 ? "buffer" : d == 0 ? "older" : d == 1 ? "newest" : "ram";
            set_insert(stream, 24'h000106);
            sent = now;
            idle(6);
            start_errors = loss_b_total;
            for (int c = -1; c <= 2; c++) begin
                if (c == d) begin
                    set_insert(stream, 24'h000116);
                end
                if (c == 0) begin
                    set_lookup(stream, 24'h000106, sent);
                end
                tick();
            end
            name = d < 0 ? "lookup in I, insert in I-1" : $sformatf("lookup in I, insert in I+%0d", d);
            expect_lookup(name, d == 2, path);
            tick();
            if (loss_b_total - start_errors != int'(d < 2) || overrun[stream] != (d < 2)) begin
                fail($sformatf("%s: %0d evictions, overrun flag %b", name, loss_b_total - start_errors, overrun[stream]));
            end
        end

        // Both sources loaded at once, with slots 2 and 6 of one bank: the
        // insert of I in the forwarding register and that of I+1 in the
        // insert register. A lookup of either slot matches from its own.
        for (int target = 0; target < 2; target++) begin
            int stream;

            stream = 24 + 4 * target;
            set_lookup(stream, target == 0 ? 24'h000202 : 24'h000206, now);
            set_insert(stream, 24'h000202);
            tick();
            set_insert(stream, 24'h000206);
            tick();
            tick();
            expect_lookup($sformatf("both sources, slot %0d", target == 0 ? 2 : 6), 1'b1, target == 0 ? "older" : "newest");
            idle(2);
        end

        // The commit clears X in the cycle that the insert register hits
        // X+16 for the next lookup's read stage. That read must see the
        // slot valid, so the lookup of X+16 matches.
        set_insert(29, 24'h000105);
        sent = now;
        idle(6);
        start_errors = loss_b_total;
        set_lookup(29, 24'h000105, sent);
        tick();
        set_lookup(29, 24'h000115, now);
        tick();
        set_insert(29, 24'h000115);
        tick();
        expect_lookup("lookup of X beside the insert of X+16", 1'b1, "ram");
        tick();
        expect_lookup("insert register hit on a slot cleared in the same cycle", 1'b1, "newest");
        if (loss_b_total != start_errors) begin
            fail("insert into a slot cleared in the same cycle evicted");
        end
        idle(2);

        // duplicate one cycle behind: only the first match_count
        set_insert(4, 24'h000404);
        idle(4);
        set_lookup(4, 24'h000404, now);
        tick();
        set_lookup(4, 24'h000404, now);
        tick();
        tick();
        expect_lookup("duplicate, first", 1'b1, "");
        tick();
        expect_lookup("duplicate one behind", 1'b0, "");

        // duplicate two cycles behind
        set_insert(4, 24'h000405);
        idle(4);
        set_lookup(4, 24'h000405, now);
        tick();
        tick();
        set_lookup(4, 24'h000405, now);
        tick();
        expect_lookup("duplicate, first", 1'b1, "");
        idle(2);
        expect_lookup("duplicate two behind", 1'b0, "");

        // insert into a valid slot evicts it
        start_errors = loss_b_total;
        set_insert(5, 24'h000506);
        idle(3);
        set_insert(5, 24'h000516);
        tick();
        if (loss_b_total != start_errors + 1 || !overrun[5]) begin
            fail("eviction: no loss or no overrun flag");
        end
        idle(2);
        set_lookup(5, 24'h000506, now);
        idle(3);
        expect_lookup("evicted entry", 1'b0, "");

        // overrun clear, four-phase, and a set beside a clear
        ovr_op = 3'd6;
        ovr_half = 1'b0;
        ovr_mask = 32'h0000_0020;
        ovr_req = 1'b1;
        idle(2);
        if (!ovr_ack || overrun[5]) begin
            fail("overrun clear: flag still set or no ack");
        end
        ovr_req = 1'b0;
        idle(2);
        if (ovr_ack) begin
            fail("overrun clear: ack held after the request fell");
        end
        set_insert(5, 24'h000526);
        ovr_req = 1'b1;
        tick();
        tick();
        ovr_req = 1'b0;
        if (!overrun[5]) begin
            fail("overrun set and clear together: the clear won");
        end
        idle(2);

        // retire and lookup of one slot: the lookup first
        set_insert(6, 24'h000607);
        sent = now;
        idle(4);
        now = now + 32'd100;
        losses = loss_a_total;
        set_lookup(6, 24'h000607, sent);
        tick();
        set_probe(6, 7, 32'd10);
        idle(3);
        expect_lookup("lookup before retire", 1'b1, "");
        if (last_retire || loss_a_total != losses) begin
            fail("retire after a matched lookup");
        end

        // retire and lookup of one slot: the retire first
        set_insert(6, 24'h000617);
        sent = now;
        idle(4);
        now = now + 32'd100;
        set_probe(6, 7, 32'd10);
        tick();
        set_lookup(6, 24'h000617, sent);
        idle(3);
        expect_lookup("lookup after retire", 1'b0, "");
        if (loss_a_total != losses + 1) begin
            fail("retire before a lookup did not count");
        end

        // an insert between a probe's read and its commit cancels the retire
        set_insert(7, 24'h000708);
        idle(4);
        now = now + 32'd100;
        losses = loss_a_total + loss_b_total;
        set_probe(7, 8, 32'd10);
        tick();
        set_insert(7, 24'h000718);
        idle(3);
        if (last_retire || loss_a_total + loss_b_total != losses + 1) begin
            fail("retire of a replaced slot");
        end
        if (!dut.slot_valid[7][8]) begin
            fail("the new entry was retired");
        end

        // An expired entry probed in I, with the insert of X+16 into its slot
        // in I (forwarding register) or I+1 (insert register): no retire, and
        // the insert evicts the entry.
        for (int d = 0; d <= 1; d++) begin
            int stream;

            stream = 30 + d;
            set_insert(stream, 24'h000107);
            idle(6);
            now = now + 32'd100;
            losses = loss_a_total + loss_b_total;
            set_probe(stream, 7, 32'd10);
            if (d == 0) begin
                set_insert(stream, 24'h000117);
            end
            tick();
            if (probe_take_cycle != cycle) begin
                fail($sformatf("probe beside an insert in I+%0d not taken", d));
            end
            if (d == 1) begin
                set_insert(stream, 24'h000117);
            end
            idle(2);
            if (last_retire || last_path != (d == 0 ? "older" : "newest") || loss_a_total + loss_b_total != losses + 1) begin
                fail($sformatf("probe in I, insert in I+%0d: retire %b, judged from %s, %0d losses",
                               d, last_retire, last_path, loss_a_total + loss_b_total - losses));
            end
            if (!dut.slot_valid[stream][7]) begin
                fail($sformatf("probe in I, insert in I+%0d: the new entry was retired", d));
            end
        end

        // a probe of a fresh entry does not retire it
        set_insert(8, 24'h000809);
        idle(3);
        set_probe(8, 9, 32'd50);
        idle(3);
        if (last_retire) begin
            fail("fresh entry retired");
        end

        // write buffer starved by lookups raises hole_req after 16 cycles
        set_insert(9, 24'h000900);
        tick();
        for (int i = 0; i < 20; i++) begin
            set_lookup(9, 24'(4 * i + 4), now);
            if (i == 0) begin
                set_probe(9, 0, 32'd1000);
            end
            tick();
            if (i < 15 && hole_req) begin
                fail($sformatf("hole_req after %0d refused drains", i + 1));
            end
            if (i >= 15 && !hole_req) begin
                fail($sformatf("no hole_req after %0d refused drains", i + 1));
            end
        end
        // the gap goes to the drain, though the probe of its bank has
        // been refused as long
        #1;
        if (pr_ready) begin
            fail("probe beat a starved drain to its bank");
        end
        tick();
        if (hole_req || wb_used[bank_of(9, 0)] != 3'd0) begin
            fail("starved drain did not take the gap");
        end
        tick();
        if (pr_valid) begin
            fail("starved probe not taken after the drain");
        end
        idle(3);

        // The starved probe above started a hold, so a probe beside waiting
        // drains of its bank is taken 64 cycles after it, though refused 16
        // times long before.
        begin
            int forced_before;

            forced_before = probe_forced_cycle;
            for (int i = 0; i < 80; i++) begin
                set_insert(11, 24'(4 * i + 2));
                if (i == 2) begin
                    set_probe(9, 0, 32'd1000);
                end
                tick();
            end
            if (pr_valid || probe_take_cycle - forced_before != 64) begin
                fail($sformatf("probe beside waiting drains taken %0d cycles after the last forced probe, expected 64",
                               probe_take_cycle - forced_before));
            end
        end
        idle(70);

        // with the hold over, a probe waits behind drains of its bank until
        // refused 16 times
        for (int i = 0; i < 24; i++) begin
            set_insert(11, 24'(4 * i + 2));
            if (i == 2) begin
                set_probe(9, 0, 32'd1000);
            end
            tick();
            if (i >= 2 && i < 18 && !pr_valid) begin
                fail($sformatf("probe taken after %0d refusals beside waiting drains", i - 2));
            end
            if (i == 18 && pr_valid) begin
                fail("probe not taken after 16 refusals");
            end
        end
        idle(4);

        // a retire and an insert of the retired slot in one cycle
        set_insert(12, 24'h000c03);
        idle(4);
        now = now + 32'd100;
        losses = loss_a_total;
        start_errors = loss_b_total;
        set_probe(12, 3, 32'd10);
        idle(2);
        set_insert(12, 24'h000c13);
        tick();
        if (loss_a_total != losses + 1 || loss_b_total != start_errors || overrun[12]) begin
            fail("retire beside an insert of its slot");
        end
        idle(3);

        // An unconfigured lookup of a valid, expired slot is dropped before
        // its commit: no result, no clear, no loss. A probe would retire the
        // slot here, so the lookup must not turn into one either.
        set_insert(13, 24'h000d05);
        sent = now;
        idle(4);
        now = now + 32'd100;
        pr_timeout = '0;
        losses = loss_a_total;
        begin
            int results_before;
            int probes_before;
            int dropped_before;

            results_before = result_count;
            probes_before = probe_done_count;
            dropped_before = dropped_count;
            set_lookup(13, 24'h000d05, sent, 1'b0);
            idle(4);
            if (result_count != results_before || probe_done_count != probes_before || dropped_count != dropped_before + 1) begin
                fail($sformatf("unconfigured lookup: %0d results, %0d probe ends, %0d dropped",
                               result_count - results_before, probe_done_count - probes_before, dropped_count - dropped_before));
            end
            if (loss_a_total != losses || !dut.slot_valid[13][5]) begin
                fail("unconfigured lookup cleared or retired its slot");
            end
        end
        set_lookup(13, 24'h000d05, sent);
        idle(3);
        expect_lookup("configured lookup after an unconfigured one", 1'b1, "");

        // epoch guard: a header stamped before the epoch start does not match
        now = now + 32'd1000;
        epoch_start = 1'b1;
        tick();
        set_insert(10, 24'h000a0a);
        idle(4);
        set_lookup(10, 24'h000a0a, now - 32'd2000);
        idle(3);
        expect_lookup("header before the epoch", 1'b0, "");
        set_lookup(10, 24'h000a0a, now);
        idle(3);
        expect_lookup("header after the epoch", 1'b1, "");
        // a second epoch_start (time valid again) does not move the epoch
        epoch_start = 1'b1;
        now = now + 32'd5000;
        tick();
        set_insert(10, 24'h000a1a);
        idle(4);
        set_lookup(10, 24'h000a1a, now - 32'd2000);
        idle(3);
        expect_lookup("second epoch_start ignored", 1'b1, "");
        // the guard ends 2^30 ticks after the epoch start
        now = now + 32'h4000_0000;
        tick();
        set_insert(10, 24'h000a2a);
        idle(4);
        set_lookup(10, 24'h000a2a, now - 32'h5000_0000);
        idle(3);
        expect_lookup("guard over", 1'b1, "");
    endtask

    // random traffic on a few streams so that slots collide
    int          stream_seq [8];
    bit          probe_out;

    always @(posedge core_ck) begin
        if (pr_valid && pr_ready) begin
            probe_out <= 1'b1;
        end else if (pr_done) begin
            probe_out <= 1'b0;
        end
    end

    task automatic random_traffic(input int cycles, input int lookup_percent, input int insert_percent, input int focus_bank);
        int          stream;
        int          seq;
        int          bank;
        int          choice;
        logic [31:0] stamp;

        for (int i = 0; i < 8; i++) begin
            stream_seq[i] = 0;
        end
        for (int c = 0; c < cycles; c++) begin
            if ($urandom_range(0, 3) == 0) begin
                now = now + 32'd1;
            end

            // lookups, leaving the issue slot empty while hole_req is high
            if (!hole_req && $urandom_range(0, 99) < lookup_percent) begin
                stream = $urandom_range(0, 7);
                choice = $urandom_range(0, 9);
                if (stream_seq[stream] == 0 || choice == 0) begin
                    seq = $urandom_range(0, 63);
                end else if (choice == 1) begin
                    seq = stream_seq[stream];
                end else if (choice == 2) begin
                    seq = stream_seq[stream] - 17;
                end else begin
                    seq = stream_seq[stream] - 1 - $urandom_range(0, 3);
                end
                if (focus_bank >= 0) begin
                    seq = seq + (4 + focus_bank - bank_of(stream, seq)) % 4;
                end
                stamp = model_valid[stream][seq % 16] ? model_time[stream][seq % 16] : now;
                set_lookup(stream, 24'(seq), stamp, $urandom_range(0, 7) != 0);
            end

            // probes, one in flight
            if (!probe_out && !pr_valid && $urandom_range(0, 3) == 0) begin
                set_probe($urandom_range(0, 7), $urandom_range(0, 15), 32'($urandom_range(1, 40)));
            end

            // inserts, only with room in the bank's buffer
            if ($urandom_range(0, 99) < insert_percent) begin
                stream = $urandom_range(0, 7);
                seq = stream_seq[stream];
                bank = bank_of(stream, seq);
                if (wb_used[bank] < 3'd4) begin
                    set_insert(stream, 24'(seq));
                    stream_seq[stream] = seq + ($urandom_range(0, 9) == 0 ? 16 : 1);
                end
            end

            // or a held-back header on the slot of a recent insert
            if (!insert_valid && $urandom_range(0, 1) == 0) begin
                stream = $urandom_range(0, 7);
                set_held(stream, 24'(stream_seq[stream] + 12 + $urandom_range(0, 3)));
            end

            // overrun clears, four-phase
            if (!ovr_req && !ovr_ack && $urandom_range(0, 49) == 0) begin
                ovr_op = 3'($urandom_range(5, 6));
                ovr_half = 1'($urandom_range(0, 1));
                ovr_mask = $urandom;
                ovr_req = 1'b1;
            end else if (ovr_req && ovr_ack) begin
                ovr_req = 1'b0;
            end

            tick();
        end
    endtask

    initial begin
        int seed;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        core_rst = 1'b1;
        scan_en = 1'b0;
        now = 32'd1000;
        epoch_start = 1'b0;
        lk_valid = 1'b0;
        lk_stream = '0;
        lk_seq = '0;
        lk_time = '0;
        read_configured = 1'b0;
        pr_valid = 1'b0;
        pr_stream = '0;
        pr_slot = '0;
        pr_timeout = '0;
        insert_valid = 1'b0;
        insert_stream = '0;
        insert_seq = '0;
        insert_time = '0;
        sw_stream = '0;
        ovr_req = 1'b0;
        ovr_op = '0;
        ovr_half = 1'b0;
        ovr_mask = '0;
        probe_out = 1'b0;
        idle(4);
        core_rst = 1'b0;
        idle(2);

        directed();
        random_traffic(20000, 45, 40, -1);
        random_traffic(5000, 95, 70, 2);

        $display("match_count %0d, miss_count %0d, unconfigured dropped %0d, retires %0d, evictions %0d, probes %0d, hole cycles %0d",
                 match_count, miss_count, dropped_count, retires, evictions, probes, holes);
        $display("judged from: buffer %0d, newest forward %0d, older forward %0d, ram %0d",
                 path_buffer, path_newest, path_older, path_ram);
        $display("buffer full %0d cycles, entry replaced %0d, rewritten while draining %0d, held header beside a read %0d",
                 buffer_full, buffer_replace, drain_rewrite, held_beside);
        if (match_count < 100 || dropped_count < 100 || retires < 20 || evictions < 100 || path_buffer < 50 || path_newest < 5 || path_older < 5 || path_ram < 100
            || buffer_full < 10 || buffer_replace < 10 || drain_rewrite < 3 || holes < 20 || held_beside < 20) begin
            fail("random traffic missed a case");
        end
        if (errors != 0) begin
            $display("FAIL tb_otable: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS tb_otable");
        $finish;
    end

    // the sweeper's stream follows the cycle count, so every word is compared
    always @(posedge core_ck) begin
        sw_stream <= 6'(cycle % 64);
    end


    // a bench that hangs fails
    initial begin
        #2ms;
        $display("FAIL tb_otable: timed out");
        $fatal(1);
    end

endmodule
