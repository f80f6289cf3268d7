// Runs, selected by +test=NAME

int lanes = 0;
logic [127:0] key_base;

// ---------------------------------------------------------------- bring-up

// The pins are low from time zero. Each is released at its minimum length.
task automatic power_on();
    core_pin_low = 1;
    core_fall_cyc = 0;
    cfg_pin_low = 1;
    cfg_fall_edge = 0;
    ts_pin_low = 1;
    ts_fall_ns = 0.0;
    ts_fall_cyc = 0;
    fork
        begin
            while (cyc < 8) begin
                tick(1);
            end
            core_rst_n = 1'b1;
            core_pin_low = 0;
            core_rise_cyc = int'(cyc);
        end
        begin
            while (cfg_edges < 4) begin
                tick(1);
            end
            cfg_rst_n = 1'b1;
            cfg_pin_low = 0;
            cfg_rise_edge = int'(cfg_edges) + 1;
        end
        begin
            repeat (4) @(posedge ts_clk);
            #(0.4);
            ts_rst_n = 1'b1;
            ts_pin_low = 0;
            ts_rise_ns = $realtime;
            ts_rise_cyc = core_clk ? int'(cyc) + 1 : int'(cyc);
        end
    join
    model_core_reset();
endtask

task automatic wait_core_ready();
    logic [31:0] status;
    int n;
    n = 0;
    do begin
        reg_read(REG_STATUS, status);
        n++;
        if (n > 400) begin
            fail("STATUS core_ready never set");
            return;
        end
    end while (!status[0]);
endtask

task automatic read_lanes();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:4] != 28'hCA1_1010) begin
        fail($sformatf("ID reads %h, expected CA11010 and the lane count", id));
    end
    lanes = int'(id[3:0]);
    if (lanes < 6 || lanes > 8) begin
        fail($sformatf("ID gives %0d lanes, expected 6 to 8", lanes));
    end
endtask

// power on, configure the streams of mask, wait for the block
task automatic start_run(bit [63:0] mask, int unsigned timeout);
    key_base = rnd128();
    for (int s = 0; s < stream_count; s++) begin
        key_plan[s] = {key_base[127:32], $urandom};
        key_now[s] = '0;
        timeout_now[s] = 0;
        cfg_settle_ns[s] = -1.0;
    end
    power_on();
    wait_core_ready();
    read_lanes();
    configure(mask, timeout);
    wait_ready();
endtask

// ---------------------------------------------------------------- traffic helpers

task automatic send_request(int s, int nbeats = 1, int keep_style = 0);
    req_q.push_back(make_request(s, nbeats, keep_style));
endtask

// wait until stream s has count stamped requests not yet taken
task automatic wait_issued(int s, int count, int limit = 4000);
    int n;
    n = 0;
    while (issued[s].size() < count) begin
        tick(1);
        n++;
        if (n > limit) begin
            fail($sformatf("stream %0d: %0d stamped requests seen, expected %0d", s, issued[s].size(), count));
            return;
        end
    end
endtask

function automatic request_info take_issued(int s);
    if (issued[s].size() == 0) begin
        return null;
    end
    return issued[s].pop_front();
endfunction

task automatic drain_issued();
    for (int s = 0; s < stream_count; s++) begin
        issued[s].delete();
    end
endtask

// a response for which the table can have no entry
function automatic stream_packet stray_response(int s, int nbeats, int flips);
    return make_response(s, (seq_next[s] + 4096) & 24'hFF_FFFF, ts_at($realtime) - 32'd2, epoch, key_now[s], nbeats, 0, flips);
endfunction

task automatic go_quiet();
    wait_quiet();
    quiet_ns = $realtime;
endtask

task automatic go_busy();
    quiet_ns = 1.0e18;
endtask

// wait until no entry is between safe and surely retired
task automatic wait_sweep(int limit = 40000);
    int open;
    int n;
    n = 0;
    do begin
        open = 0;
        for (int s = 0; s < stream_count; s++) begin
            for (int q = 0; q < slot_count; q++) begin
                if (slot_valid[s][q] && expiry_state(s, q, $realtime) == 1) begin
                    open++;
                end
            end
        end
        if (open > 0) begin
            tick(16);
            n += 16;
        end
    end while (open > 0 && n < limit);
    if (open > 0) begin
        fail($sformatf("%0d entries still open to the sweeper", open));
    end
endtask

// ---------------------------------------------------------------- directed helpers

function automatic int bank_of(int s, int seq);
    return ((seq & 3) + (s & 3)) & 3;
endfunction

function automatic int ticks_to_cycles(real ticks);
    return int'($ceil(ticks * tick_ns / period_ns));
endfunction

function automatic stream_packet gap_packet();
    stream_packet p = new;
    p.nbeats = 0;
    return p;
endfunction

task automatic rsp_at(stream_packet p, int at);
    timed_packet_t t;
    t.at = at;
    t.packet = p;
    rsp_timed_q.push_back(t);
endtask

task automatic fill_on(int s, int bank);
    fill_bank = bank;
    fill_stream = s;
endtask

task automatic fill_off();
    fill_stream = -1;
endtask

task automatic answer_issued(int s);
    while (issued[s].size() > 0) begin
        rsp_q.push_back(response_to(issued[s].pop_front()));
    end
endtask

// answered requests until the stream's next sequence is residue modulo m
task automatic align_stream(int s, int m, int residue);
    int n;
    n = (((residue - seq_next[s]) % m) + m) % m;
    for (int i = 0; i < n; i++) begin
        send_request(s, 1);
    end
    wait_issued(s, n);
    answer_issued(s);
    wait_quiet();
endtask

task automatic wait_out_valid(int limit = 200);
    int n;
    n = 0;
    while (!req_out_tvalid && n < limit) begin
        tick(1);
        n++;
    end
    if (!req_out_tvalid) begin
        fail("req_out_tvalid stayed low with a request waiting");
    end
endtask

function automatic bit find_record(int s, int seq, output record_t r);
    for (int i = record_log.size() - 1; i >= 0; i--) begin
        if (record_log[i].stream == s && record_log[i].seq == seq) begin
            r = record_log[i];
            return 1;
        end
    end
    return 0;
endfunction

task automatic wait_record(int s, int seq, output record_t r, input int limit = 400);
    int n;
    n = 0;
    while (!find_record(s, seq, r) && n < limit) begin
        tick(1);
        n++;
    end
    if (n >= limit) begin
        fail($sformatf("no record of stream %0d seq %0d", s, seq));
        r.status = -1;
        r.hs_cycle = 0;
    end
endtask

task automatic read_loss(int s, output longint unsigned v);
    logic [31:0] word;
    reg_read(loss_addr(s), word);
    v = longint'(word);
endtask

task automatic read_overrun(int s, output bit v);
    logic [31:0] word;
    reg_read((s < 32) ? REG_OVERRUN_LO : REG_OVERRUN_HI, word);
    v = word[s % 32];
endtask

task automatic clear_overrun(int s);
    reg_write((s < 32) ? REG_OVERRUN_LO : REG_OVERRUN_HI, 32'd1 << (s % 32));
    overrun_model[s] = 0;
    overrun_maybe[s] = 0;
endtask

task automatic clear_loss(int s);
    reg_write(loss_addr(s), 0);
    loss_model[s] = 0;
endtask

// a stream's loss counter alone, exact but for entries still open to the sweeper
task automatic check_loss(int s);
    logic [31:0] value;
    int open;
    settle_expiry($realtime);
    open = 0;
    for (int q = 0; q < slot_count; q++) begin
        if (slot_valid[s][q] && expiry_state(s, q, $realtime) == 1) begin
            open++;
        end
    end
    reg_read(loss_addr(s), value);
    if (longint'(value) < sat32(loss_model[s]) || longint'(value) > sat32(loss_model[s] + longint'(open))) begin
        fail($sformatf("loss counter of stream %0d reads %0d, expected %0d%s", s, value, loss_model[s], open > 0 ? $sformatf(" to %0d", loss_model[s] + open) : ""));
        loss_model[s] = longint'(value);
    end
endtask

// both ready outputs high after a reset
task automatic wait_open(output int at, input int limit = 2000);
    int n;
    n = 0;
    while (!(req_in_tready && rsp_in_tready) && n < limit) begin
        tick(1);
        n++;
    end
    if (n >= limit) begin
        fail("req_in_tready and rsp_in_tready not high after the reset");
    end
    at = int'(cyc);
endtask

// ---------------------------------------------------------------- 1. workload

task automatic measure_window(int min_cycles, output real req_gbps, output real rsp_gbps);
    int unsigned req0;
    int unsigned rsp0;
    int unsigned c0;
    int unsigned req1;
    int unsigned rsp1;
    int unsigned c1;
    int unsigned idle0;
    int unsigned stall0;
    tick(64);
    req0 = req_in_beats;
    rsp0 = rsp_in_beats;
    idle0 = rsp_idle_cycles;
    stall0 = rsp_stall_cycles;
    c0 = cyc;
    // whole gearbox periods: below 8 lanes the beat rate repeats every 8 cycles
    while ((req_q.size() > 32 && rsp_q.size() > 0) || (cyc - c0) % 8 != 0) begin
        tick(1);
    end
    req1 = req_in_beats;
    rsp1 = rsp_in_beats;
    c1 = cyc;
    if (int'(c1 - c0) < min_cycles) begin
        fail($sformatf("workload window only %0d cycles", c1 - c0));
    end
    req_gbps = real'(req1 - req0) * 512.0 / (real'(c1 - c0) * period_ns);
    rsp_gbps = real'(rsp1 - rsp0) * 512.0 / (real'(c1 - c0) * period_ns);
    note($sformatf("window %0d cycles: request %0d beats %0.1f Gb/s, response %0d beats %0.1f Gb/s, %0d cycles without a response beat, %0d with rsp_in_tready low", c1 - c0, req1 - req0, req_gbps, rsp1 - rsp0, rsp_gbps, rsp_idle_cycles - idle0, rsp_stall_cycles - stall0));
endtask

task automatic test_workload();
    real req_a;
    real rsp_a;
    real req_b;
    real rsp_b;
    start_run('1, 0);
    auto_respond = 1;
    auto_beats_max = 1;

    // aligned round-robin one-beat streams
    rsp_hold = 1;
    for (int i = 0; i < 64 * 26; i++) begin
        send_request(i % 64, 1);
    end
    while (rsp_q.size() < 48) begin
        tick(1);
    end
    rsp_hold = 0;
    measure_window(800, req_a, rsp_a);
    wait_quiet();
    drain_issued();

    // mixed lengths
    auto_beats_max = 6;
    rsp_hold = 1;
    for (int i = 0; i < 420; i++) begin
        send_request(rnd(64), 1 + rnd(6));
    end
    while (rsp_q.size() < 24) begin
        tick(1);
    end
    rsp_hold = 0;
    measure_window(500, req_b, rsp_b);
    go_quiet();
    drain_issued();

    $display("FIGURE response_gbps %0.1f", (rsp_a < rsp_b) ? rsp_a : rsp_b);
    $display("FIGURE request_gbps %0.1f", (req_a < req_b) ? req_a : req_b);
    $display("FIGURE lanes %0d", lanes);
    for (int i = 0; i < 3; i++) begin
        check_counters(rnd(64));
    end
    check_overrun();
endtask

// ---------------------------------------------------------------- 2. back-pressure

// records that fit behind vrd_ with vrd_ready low: the 16-entry FIFO, the
// output register and its two-entry skid buffer
localparam int RECORD_ROOM = 19;

// With vrd_ready low, nineteen one-beat responses of stream s that find no
// entry are sent back to back, then `last`. Exactly RECORD_ROOM headers have
// a record slot, so rsp_in_tready must fall before the header of `last`,
// which is taken once vrd_ready rises. We return right after that handshake, with
// vrd_ready still low if the block took the header early.
task automatic fill_verdict_path(int s, stream_packet last);
    int unsigned base;
    int taken;
    int n;
    vrd_block = 1;
    tick(2);
    base = responses_sent;
    for (int i = 0; i < RECORD_ROOM; i++) begin
        rsp_q.push_back(make_response(s, 24'hF0_0000 + i, last.hdr_time, epoch, key_now[s], 1, 0, 0));
    end
    rsp_q.push_back(last);
    n = 0;
    while (int'(responses_sent - base) <= RECORD_ROOM && n < 100) begin
        tick(1);
        n++;
    end
    taken = int'(responses_sent - base);
    note($sformatf("stream %0d: %0d response headers taken with vrd_ready low", s, taken));
    if (taken > RECORD_ROOM) begin
        fail($sformatf("stream %0d: %0d response headers taken with vrd_ready low, only %0d have a record slot", s, taken, RECORD_ROOM));
    end else if (taken < RECORD_ROOM) begin
        fail($sformatf("stream %0d: only %0d response headers taken back to back with vrd_ready low, expected %0d", s, taken, RECORD_ROOM));
    end
    if (taken <= RECORD_ROOM) begin
        vrd_block = 0;
        n = 0;
        while (int'(responses_sent - base) <= RECORD_ROOM && n < 200) begin
            tick(1);
            n++;
        end
        if (n >= 200) begin
            fail($sformatf("stream %0d: last header not taken after vrd_ready rose", s));
        end
    end
endtask

// The request leaves with ts_time held, and its response, the last of
// twenty, meets the full verdict path 100 ticks later. From 13 cycles after
// that header's handshake ts_time runs on for 83 ticks, and vrd_ready is high
// 40 cycles later at the latest. The lookup must follow the handshake within
// a few cycles, so the latency is exactly 100 (bin 2). A header kept waiting
// for a record slot would see 183 (bin 3).
task automatic header_without_record_slot();
    request_info r;
    stream_packet p;
    record_t rec;
    logic [31:0] bin_before [2:3];
    logic [31:0] v;
    for (int b = 2; b <= 3; b++) begin
        reg_read(hist_addr(3, b), bin_before[b]);
    end

    ts_hold = 1;
    tick(ticks_to_cycles(4.0));
    send_request(3, 1);
    wait_issued(3, 1);
    r = take_issued(3);
    if (r.hdr_time != ts_time[31:0]) begin
        fail($sformatf("stream 3 stamped %h with ts_time held at %h", r.hdr_time, ts_time[31:0]));
    end
    ts_advance = 100;
    while (ts_advance > 0) begin
        tick(1);
    end
    tick(ticks_to_cycles(4.0));

    p = response_to(r);
    p.expect_latency = 100;
    fill_verdict_path(3, p);
    tick(13);
    ts_advance = 83;
    while (ts_advance > 0) begin
        tick(1);
    end
    tick(40);
    vrd_block = 0;
    wait_record(3, r.seq, rec);
    wait_quiet();
    ts_hold = 0;

    note($sformatf("stream 3 seq %0d: %s, latency %0d (bin %0d)", r.seq, status_name(rec.status), rec.latency, latency_bin(rec.latency)));
    if (rec.status != PASS || rec.latency != 100) begin
        fail($sformatf("stream 3 seq %0d behind a full verdict path: %s with latency %0d, expected PASS with 100", r.seq, status_name(rec.status), rec.latency));
    end
    for (int b = 2; b <= 3; b++) begin
        reg_read(hist_addr(3, b), v);
        if (v != bin_before[b] + 32'(b == 2)) begin
            fail($sformatf("histogram stream 3 bin %0d reads %0d after a latency of 100 ticks, expected %0d", b, v, bin_before[b] + 32'(b == 2)));
        end
        hist_model[3][b] = longint'(v);
    end
endtask

// Stream 7 is answered with a three-beat packet generated with key A, and
// its key is rewritten as B after the header's handshake and before
// vrd_ready rises. The header came before the CTX_WRITE's AW handshake, so
// the packet must be judged with key A.
task automatic key_behind_waiting_header();
    request_info r;
    stream_packet p;
    record_t rec;
    write_context(7, key_plan[7], 0);
    set_configured(cfg_on | (64'd1 << 7));
    send_request(7, 1);
    wait_issued(7, 1);
    r = take_issued(7);
    p = response_to(r, 3);
    fill_verdict_path(7, p);
    write_context(7, rnd128(), 0);
    vrd_block = 0;
    wait_record(7, r.seq, rec);
    wait_quiet();
    note($sformatf("stream 7 seq %0d after a key change: %s with %0d mismatched bits", r.seq, status_name(rec.status), rec.mismatch));
    if (rec.status != PASS || rec.mismatch != 0) begin
        fail($sformatf("stream 7 seq %0d, header taken before a CTX_WRITE: %s with %0d mismatched bits, expected PASS with the old key", r.seq, status_name(rec.status), rec.mismatch));
    end
endtask

task automatic test_backpressure();
    bit [63:0] mask;
    mask = 64'h0000_0000_FFFF_0000 | 64'hF;
    start_run(mask, 0);
    auto_respond = 1;
    auto_beats_max = 4;
    auto_keep_pct = 30;
    auto_corrupt_pct = 20;
    req_gap_pct = 30;
    rsp_gap_pct = 30;
    req_out_ready_pct = 55;
    vrd_ready_pct = 45;
    axi_ready_pct = 60;
    axi_gap_pct = 30;
    for (int i = 0; i < 500; i++) begin
        int s;
        s = chance(80) ? 16 + rnd(16) : rnd(4);
        send_request(s, 1 + rnd(4), rnd(4));
    end
    for (int i = 0; i < 6; i++) begin
        logic [31:0] v;
        tick(100);
        reg_read(hist_addr(16 + rnd(16), 0), v);
        vrd_block = 1;
        tick(20 + rnd(40));
        vrd_block = 0;
        req_out_block = 1;
        tick(20 + rnd(40));
        req_out_block = 0;
    end
    go_quiet();
    req_out_ready_pct = 100;
    vrd_ready_pct = 100;
    for (int s = 0; s < stream_count; s++) begin
        if (mask[s] && chance(40)) begin
            check_counters(s);
        end
    end
    check_overrun();

    // the verdict path full
    auto_respond = 0;
    drain_issued();
    rsp_gap_pct = 0;
    axi_ready_pct = 100;
    axi_gap_pct = 0;
    header_without_record_slot();
    key_behind_waiting_header();
    check_counters(3, 1);
    check_counters(7);
endtask

// ---------------------------------------------------------------- counterexample scenarios 1, 2 and 4

// Scenario 1. A (seq 16k) is answered, and B (seq 16k + 16, same slot)
// leaves req_out_ d cycles after A's header handshake. placed is clear when
// the handshakes did not land d cycles apart.
task automatic insert_beside_lookup(int s, int d, output bit lookup_first, output bit placed);
    request_info a;
    request_info b;
    request_info rest [$];
    record_t ra;
    record_t rb;
    longint unsigned loss;
    bit overrun;
    int base;
    align_stream(s, 16, 0);
    clear_loss(s);
    clear_overrun(s);
    for (int i = 0; i < 16; i++) begin
        send_request(s, 1);
    end
    wait_issued(s, 16);
    a = take_issued(s);
    rest.delete();
    for (int i = 0; i < 15; i++) begin
        rest.push_back(take_issued(s));
    end

    // B waits in the req_out_ register for its one cycle
    req_out_block = 1;
    send_request(s, 1);
    wait_out_valid();
    tick(4);
    base = int'(cyc) + 4 + ((d < 0) ? -d : 0);
    rsp_at(response_to(a), base);
    req_out_pulse_at = base + d;
    while (issued[s].size() == 0 && int'(cyc) <= base + d + 2) begin
        tick(1);
    end
    req_out_block = 0;
    req_out_pulse_at = -1;
    wait_issued(s, 1);
    b = take_issued(s);
    wait_record(s, a.seq, ra);
    rsp_q.push_back(response_to(b));
    wait_quiet();
    wait_record(s, b.seq, rb);
    read_loss(s, loss);
    read_overrun(s, overrun);
    placed = (b.out_cycle - ra.hs_cycle == d);
    lookup_first = (ra.status == PASS);
    if (rb.status != PASS) begin
        fail($sformatf("scenario 1, d = %0d: B (seq %0d) got %s, expected PASS", b.out_cycle - ra.hs_cycle, b.seq, status_name(rb.status)));
    end
    if (ra.status == PASS && (loss != 0 || overrun)) begin
        fail($sformatf("scenario 1, d = %0d: A got PASS with LOSS(%0d) %0d and overrun flag %0d, expected 0 and 0", b.out_cycle - ra.hs_cycle, s, loss, overrun));
    end else if (ra.status == UNKNOWN && (loss != 1 || !overrun)) begin
        fail($sformatf("scenario 1, d = %0d: A got UNKNOWN with LOSS(%0d) %0d and overrun flag %0d, expected 1 and 1", b.out_cycle - ra.hs_cycle, s, loss, overrun));
    end else if (ra.status != PASS && ra.status != UNKNOWN) begin
        fail($sformatf("scenario 1, d = %0d: A got %s", b.out_cycle - ra.hs_cycle, status_name(ra.status)));
    end
    if (ra.status == UNKNOWN && ra.latency != 0) begin
        fail($sformatf("scenario 1: A got UNKNOWN with latency %0d", ra.latency));
    end
    if (overrun) begin
        clear_overrun(s);
    end
    foreach (rest[i]) begin
        rsp_q.push_back(response_to(rest[i]));
    end
    wait_quiet();
endtask

task automatic scenario_insert_beside_lookup();
    bit first [int];
    bit lookup_first;
    bit placed;
    string row;
    for (int d = -2; d <= 8; d++) begin
        for (int attempt = 0; attempt < 3 && !first.exists(d); attempt++) begin
            insert_beside_lookup(5, d, lookup_first, placed);
            if (placed) begin
                first[d] = lookup_first;
            end
        end
        if (!first.exists(d)) begin
            fail($sformatf("scenario 1: B's handshake could not be placed %0d cycles after A's header", d));
            first[d] = (d >= 2);
        end
    end

    // B's insert commits in d + 1, so the lookup of cycle 3 goes first from d = 2
    row = "";
    for (int d = -2; d <= 8; d++) begin
        row = {row, first[d] ? "L" : "I"};
    end
    for (int d = -2; d <= 8; d++) begin
        if (first[d] != (d >= 2)) begin
            fail($sformatf("scenario 1, d = %0d: %s went first, expected %s (order over d = -2..8 is %s, expected IIIILLLLLLL)", d, first[d] ? "A's lookup" : "B's insert", first[d] ? "B's insert" : "A's lookup", row));
        end
    end
    note($sformatf("scenario 1: order over d = -2..8 is %s", row));
endtask

// Scenario 2. A is never answered and expires after 8 ticks, and B takes
// its slot d cycles after that, or never when d is negative. Gives the
// cycle of the first LOSS read that saw A's retire, relative to expiry.
task automatic retire_beside_insert(int s, int d, output int retire_at, output bit evicted);
    request_info a;
    request_info b;
    int expire_at;
    int seen_at;
    bit stop;
    bit have_b;
    longint unsigned loss;
    bit overrun;
    clear_loss(s);
    clear_overrun(s);
    send_request(s, 1);
    wait_issued(s, 1);
    a = take_issued(s);
    for (int i = 0; i < 15; i++) begin
        send_request(s, 1);
    end
    wait_issued(s, 15);
    answer_issued(s);
    if (d >= 0) begin
        req_out_block = 1;
        send_request(s, 1);
    end
    expire_at = a.out_cycle + ticks_to_cycles(9.0) + 1;
    seen_at = -1;
    stop = 0;
    have_b = 0;
    fork
        while (!stop) begin
            axi_txn t;
            t = axi_new(0, loss_addr(s), 0);
            axi_start(t);
            axi_wait(t);
            if (t.resp == 2'b00 && t.rdata != 0 && seen_at < 0) begin
                seen_at = t.done_cycle;
            end
        end
        begin
            if (d >= 0) begin
                if (int'(cyc) >= expire_at + d) begin
                    fail($sformatf("scenario 2: cycle %0d for B already past", expire_at + d));
                end
                req_out_pulse_at = expire_at + d;
                while (issued[s].size() == 0 && int'(cyc) <= expire_at + d + 2) begin
                    tick(1);
                end
                req_out_block = 0;
                req_out_pulse_at = -1;
                wait_issued(s, 1);
                b = take_issued(s);
                have_b = 1;
                if (b.out_cycle != expire_at + d) begin
                    fail($sformatf("scenario 2: B left in cycle %0d, planned %0d", b.out_cycle, expire_at + d));
                end
                push_late(response_to(b), ticks_to_cycles(2.0));
            end else begin
                for (int n = 0; n < 4000 && seen_at < 0; n++) begin
                    tick(1);
                end
            end
            stop = 1;
        end
    join
    go_quiet();
    read_loss(s, loss);
    read_overrun(s, overrun);
    evicted = overrun;
    retire_at = seen_at - expire_at;
    if (loss != 1) begin
        fail($sformatf("scenario 2, d = %0d: LOSS(%0d) reads %0d, expected 1", d, s, loss));
    end
    if (d < 0 && overrun) begin
        fail($sformatf("scenario 2: overrun flag of stream %0d set with no eviction", s));
    end
    if (have_b && overrun && seen_at >= 0 && seen_at < b.out_cycle) begin
        fail($sformatf("scenario 2, d = %0d: overrun flag set, but a LOSS read returned in cycle %0d, before B's insert in cycle %0d, had seen the retire", d, seen_at, b.out_cycle));
    end
    if (overrun) begin
        clear_overrun(s);
    end
    if (slot_valid[s][a.seq & 15] && slot_seq[s][a.seq & 15] == a.seq) begin
        slot_valid[s][a.seq & 15] = 0;
    end
    loss_model[s] = loss;
    go_busy();
endtask

task automatic scenario_retire_beside_insert();
    int retire_at;
    int unused;
    bit evicted;
    int evictions;
    int retires;
    int step;
    write_context(7, key_plan[7], 8);
    retire_beside_insert(7, -1, retire_at, evicted);
    if (retire_at < 0) begin
        fail("scenario 2: A was not retired");
        retire_at = 100;
    end

    // every d near expiry and near R, and a sample of a long stretch between
    step = 1 + retire_at / 100;
    evictions = 0;
    retires = 0;
    for (int d = 0; d <= retire_at + 20; d++) begin
        if (d <= 40 || d >= retire_at - 20 || d % step == 0) begin
            retire_beside_insert(7, d, unused, evicted);
            evictions += evicted;
            retires += !evicted;
        end
    end
    note($sformatf("scenario 2: retire seen %0d cycles after expiry; over %0d runs B evicted A %0d times, the sweeper retired A first %0d times", retire_at, evictions + retires, evictions, retires));
endtask

// Scenario 4, lookup. Lookups of another stream hold bank 0 every cycle,
// and A's response comes d cycles after its insert, while A may still sit
// in the write buffer.
task automatic scenario_buffered_lookup();
    request_info a;
    record_t ra;
    longint unsigned loss;
    int placed;
    int lag;
    clear_loss(4);
    placed = 0;
    for (int d = 1; d <= 20; d++) begin
        lag = 0;
        for (int attempt = 0; attempt < 3 && lag != d; attempt++) begin
            align_stream(4, 4, 0);
            go_busy();
            fill_on(15, 0);
            tick(8);
            send_request(4, 1);
            wait_issued(4, 1);
            a = take_issued(4);
            rsp_at(response_to(a), a.out_cycle + d);
            wait_record(4, a.seq, ra);
            fill_off();
            if (ra.status != PASS) begin
                fail($sformatf("scenario 4, lookup %0d cycles after the insert: A got %s, expected PASS", ra.hs_cycle - a.out_cycle, status_name(ra.status)));
            end
            lag = ra.hs_cycle - a.out_cycle;
            wait_quiet();
        end
        placed += (lag == d);
    end
    read_loss(4, loss);
    if (loss != 0) begin
        fail($sformatf("scenario 4: LOSS(4) reads %0d after the buffered lookups, expected 0", loss));
    end
    note($sformatf("scenario 4: %0d of 20 lookups placed as planned", placed));
endtask

// Scenario 4, probe. After a core reset the run is the same cycle for
// cycle, so the forced gaps of a first run without B show where the
// sweeper's probe of A takes bank 0. B then leaves d cycles before one
// of them and is answered a tick later.
task automatic buffered_probe_run(int pulse, int window, output int gaps [$], output int expire_rel);
    int ready;
    request_info a;
    request_info b;
    longint unsigned loss;
    drain_issued();
    pulse_core_reset(8);
    wait_open(ready);
    gap_log.delete();
    gap_logging = 1;
    fill_on(15, 0);
    for (int i = 0; i < 16; i++) begin
        send_request(4, 1);
    end
    if (pulse >= 0) begin
        req_out_block = 1;
        req_out_credit = 16;
        send_request(4, 1);
    end
    wait_issued(4, 16);
    a = take_issued(4);
    answer_issued(4);
    expire_rel = a.out_cycle - ready + ticks_to_cycles(3.0) + 1;
    if (pulse >= 0) begin
        req_out_pulse_at = ready + pulse;
        while (issued[4].size() == 0 && int'(cyc) <= ready + pulse + 2) begin
            tick(1);
        end
        req_out_block = 0;
        req_out_pulse_at = -1;
        wait_issued(4, 1);
        b = take_issued(4);
        if (b.out_cycle != ready + pulse) begin
            note($sformatf("scenario 4: B left in cycle %0d after the reset, planned %0d", b.out_cycle - ready, pulse));
        end
        rsp_at(response_to(b), b.out_cycle + ticks_to_cycles(1.0));
    end
    while (int'(cyc) < ready + window) begin
        tick(1);
    end
    fill_off();
    gap_logging = 0;
    gaps.delete();
    foreach (gap_log[i]) begin
        gaps.push_back(gap_log[i] - ready);
    end
    go_quiet();
    wait_sweep();
    read_loss(4, loss);
    if (loss != 1) begin
        fail($sformatf("scenario 4, B %0d cycles after the reset: LOSS(4) reads %0d, expected 1", pulse, loss));
    end
    settle_expiry($realtime);
    loss_model[4] = loss;
    go_busy();
endtask

task automatic scenario_buffered_probe();
    int base_gaps [$];
    int gaps [$];
    int expire_rel;
    int unused;
    int candidates [$];
    int same;
    int runs;
    string at;
    write_context(4, key_plan[4], 2);
    set_configured(64'h0000_0000_0000_8010);
    buffered_probe_run(-1, 500, base_gaps, expire_rel);
    foreach (base_gaps[i]) begin
        if (base_gaps[i] > expire_rel && candidates.size() < 3) begin
            candidates.push_back(base_gaps[i]);
        end
    end
    if (candidates.size() == 0) begin
        fail("scenario 4: no forced gap after A expired");
    end
    same = 0;
    runs = 0;
    foreach (candidates[c]) begin
        for (int d = 1; d <= 15; d++) begin
            buffered_probe_run(candidates[c] - d, 500, gaps, unused);
            runs++;
            // the replay holds up to B's handshake
            begin
                bit match;
                match = 1;
                foreach (base_gaps[i]) begin
                    if (base_gaps[i] < candidates[c] - d && (i >= gaps.size() || gaps[i] != base_gaps[i])) begin
                        match = 0;
                    end
                end
                same += match;
            end
        end
    end
    at = "";
    foreach (candidates[c]) begin
        at = {at, $sformatf(" %0d", candidates[c])};
    end
    note($sformatf("scenario 4: A expires %0d cycles after the reset, forced gaps at%s, %0d of %0d runs repeated them up to B", expire_rel, at, same, runs));
    set_configured(64'h0000_0000_0000_FFFF);
endtask

// ---------------------------------------------------------------- counterexample scenario 9

// Scenario 9. A (stream 11, seq 16k) is answered, and C (stream 15, slot 0)
// and B (stream 11, seq 16k + 16) wait in the req_out_ register and its skid
// buffer. Slot 0 of both streams lies in bank 3. C leaves d - 1 and B d
// cycles after A's header handshake, so at A's read stage both forwarding
// sources hold an insert of bank 3 for d = 1, and the older one holds B for
// d = 0.
task automatic forwarded_pair(int d, output bit lookup_first, output bit placed);
    request_info a;
    request_info b;
    request_info c;
    request_info rest [$];
    record_t ra;
    record_t rb;
    record_t rc;
    longint unsigned loss_b;
    longint unsigned loss_c;
    logic [31:0] flags;
    int base;
    align_stream(11, 16, 0);
    align_stream(15, 16, 0);
    clear_loss(11);
    clear_loss(15);
    clear_overrun(11);
    clear_overrun(15);
    for (int i = 0; i < 16; i++) begin
        send_request(11, 1);
    end
    wait_issued(11, 16);
    a = take_issued(11);
    rest.delete();
    for (int i = 0; i < 15; i++) begin
        rest.push_back(take_issued(11));
    end

    // C in the req_out_ register, B behind it, then two cycles of tready
    req_out_block = 1;
    send_request(15, 1);
    send_request(11, 1);
    wait_out_valid();
    tick(4);
    base = int'(cyc) + 4 + ((d < 1) ? 1 - d : 0);
    rsp_at(response_to(a), base);
    req_out_pulse_at = base + d - 1;
    req_out_pulse_cycles = 2;
    while ((issued[11].size() == 0 || issued[15].size() == 0) && int'(cyc) <= base + d + 2) begin
        tick(1);
    end
    req_out_block = 0;
    req_out_pulse_at = -1;
    req_out_pulse_cycles = 1;
    wait_issued(15, 1);
    wait_issued(11, 1);
    c = take_issued(15);
    b = take_issued(11);
    wait_record(11, a.seq, ra);
    rsp_q.push_back(response_to(c));
    rsp_q.push_back(response_to(b));
    wait_quiet();
    wait_record(15, c.seq, rc);
    wait_record(11, b.seq, rb);
    read_loss(11, loss_b);
    read_loss(15, loss_c);
    reg_read(REG_OVERRUN_LO, flags);
    placed = (c.out_cycle - ra.hs_cycle == d - 1) && (b.out_cycle - ra.hs_cycle == d);
    lookup_first = (ra.status == PASS);

    // outcomes that hold whatever the order
    if (rb.status != PASS) begin
        fail($sformatf("scenario 9, d = %0d: B (stream 11 seq %0d) got %s, expected PASS", b.out_cycle - ra.hs_cycle, b.seq, status_name(rb.status)));
    end
    if (rc.status != PASS) begin
        fail($sformatf("scenario 9, d = %0d: C (stream 15 seq %0d) got %s, expected PASS", b.out_cycle - ra.hs_cycle, c.seq, status_name(rc.status)));
    end
    if (loss_c != 0 || flags[15]) begin
        fail($sformatf("scenario 9, d = %0d: LOSS(15) %0d and overrun flag %0d, expected 0 and 0", b.out_cycle - ra.hs_cycle, loss_c, flags[15]));
    end
    if (ra.status == PASS && (loss_b != 0 || flags[11])) begin
        fail($sformatf("scenario 9, d = %0d: A got PASS with LOSS(11) %0d and overrun flag %0d, expected 0 and 0", b.out_cycle - ra.hs_cycle, loss_b, flags[11]));
    end else if (ra.status == UNKNOWN && (loss_b != 1 || !flags[11] || ra.latency != 0)) begin
        fail($sformatf("scenario 9, d = %0d: A got UNKNOWN with latency %0d, LOSS(11) %0d and overrun flag %0d, expected 0, 1 and 1", b.out_cycle - ra.hs_cycle, ra.latency, loss_b, flags[11]));
    end else if (ra.status != PASS && ra.status != UNKNOWN) begin
        fail($sformatf("scenario 9, d = %0d: A got %s", b.out_cycle - ra.hs_cycle, status_name(ra.status)));
    end
    clear_overrun(11);
    clear_overrun(15);
    foreach (rest[i]) begin
        rsp_q.push_back(response_to(rest[i]));
    end
    wait_quiet();
endtask

task automatic scenario_forwarded_pair();
    bit first [int];
    bit lookup_first;
    bit placed;
    string row;
    write_context(11, key_plan[11], 0);
    write_context(15, key_plan[15], 0);
    go_busy();
    for (int d = -1; d <= 3; d++) begin
        for (int attempt = 0; attempt < 3 && !first.exists(d); attempt++) begin
            forwarded_pair(d, lookup_first, placed);
            if (placed) begin
                first[d] = lookup_first;
            end
        end
        if (!first.exists(d)) begin
            fail($sformatf("scenario 9: C and B could not be placed %0d and %0d cycles after A's header", d - 1, d));
            first[d] = (d >= 2);
        end
    end

    // B's insert commits in d + 1, after A's lookup from d = 2
    row = "";
    for (int d = -1; d <= 3; d++) begin
        row = {row, first[d] ? "L" : "I"};
    end
    for (int d = -1; d <= 3; d++) begin
        if (first[d] != (d >= 2)) begin
            fail($sformatf("scenario 9, d = %0d: %s went first, expected %s (order over d = -1..3 is %s, expected IIILL)", d, first[d] ? "A's lookup" : "B's insert", first[d] ? "B's insert" : "A's lookup", row));
        end
    end
    note($sformatf("scenario 9: order over d = -1..3 is %s", row));
endtask

// ---------------------------------------------------------------- 4. table races

task automatic test_table_races();
    request_info r;
    request_info other;
    stream_packet p;
    int races;
    start_run(64'h0000_0000_0000_FFFF, 0);

    // duplicates one and two cycles behind, one-beat
    for (int round = 0; round < 12; round++) begin
        for (int s = 0; s < 8; s++) begin
            send_request(s, 1);
        end
        for (int s = 0; s < 8; s++) begin
            wait_issued(s, 1);
        end
        for (int s = 0; s < 8; s += 2) begin
            r = take_issued(s);
            other = take_issued(s + 1);
            p = response_to(r, 1, 0, (round % 3 == 0) ? 3 : 0);
            rsp_q.push_back(p);
            if (round % 2 == 0) begin
                rsp_q.push_back(p);
                rsp_q.push_back(response_to(other));
            end else begin
                rsp_q.push_back(response_to(other));
                rsp_q.push_back(p);
            end
        end
        wait_quiet();
    end
    for (int s = 0; s < 8; s++) begin
        check_counters(s);
    end

    // responses racing their retire: timeout 10 ticks, answered around it
    for (int s = 8; s < 12; s++) begin
        write_context(s, key_plan[s], 10);
    end
    for (int i = 0; i < 48; i++) begin
        int s;
        s = 8 + (i % 4);
        send_request(s, 1);
        wait_issued(s, 1);
        r = take_issued(s);
        push_late(response_to(r), 60 + rnd(120));
        tick(rnd(6));
    end
    go_quiet();
    wait_sweep();
    for (int s = 8; s < 12; s++) begin
        check_counters(s);
    end
    races = 0;
    for (int s = 8; s < 12; s++) begin
        races += int'(loss_model[s]);
    end
    note($sformatf("retire race: %0d of 48 responses lost to the sweeper", races));
    go_busy();

    // overrun while the sweeper walks the stream: 20 requests, 4 evictions
    write_context(12, key_plan[12], 60000);
    for (int i = 0; i < 20; i++) begin
        send_request(12, 1);
    end
    wait_issued(12, 20);
    for (int i = 0; i < 20; i++) begin
        rsp_q.push_back(response_to(take_issued(12)));
    end
    go_quiet();
    check_counters(12);
    check_overrun();

    // re-insert beside an expiring entry: the new entry must survive the retire
    write_context(13, key_plan[13], 24);
    go_busy();
    for (int i = 0; i < 16; i++) begin
        send_request(13, 1);
    end
    wait_issued(13, 16);
    drain_issued();
    tick(int'(24.0 * tick_ns / period_ns) - 30 + rnd(40));
    for (int i = 0; i < 16; i++) begin
        send_request(13, 1);
    end
    wait_issued(13, 16);
    for (int i = 0; i < 16; i++) begin
        rsp_q.push_back(response_to(take_issued(13)));
    end
    go_quiet();
    wait_sweep();
    check_counters(13);

    // W1C of the overrun flags, one half at a time
    reg_write(REG_OVERRUN_HI, 32'hFFFF_FFFF);
    overrun_model[63:32] = '0;
    check_overrun();
    reg_write(REG_OVERRUN_LO, 32'h0000_1000);
    overrun_model[12] = 0;
    check_overrun();
    reg_write(REG_OVERRUN_LO, 32'hFFFF_FFFF);
    overrun_model[31:0] = '0;
    check_overrun();

    // counterexample scenarios 1, 2, 4 and 9
    go_busy();
    scenario_insert_beside_lookup();
    scenario_retire_beside_insert();
    scenario_buffered_lookup();
    scenario_buffered_probe();
    scenario_forwarded_pair();
    check_overrun();
endtask

// ---------------------------------------------------------------- 5. req_out held

task automatic test_req_out_hold();
    request_info r;
    start_run(64'hFF, 40);
    auto_respond = 1;

    // hold req_out for 2.5 timeouts, then answer at once
    req_out_block = 1;
    for (int i = 0; i < 24; i++) begin
        send_request(i % 4, 1 + rnd(3));
    end
    tick(int'(100.0 * tick_ns / period_ns));
    req_out_block = 0;
    wait_quiet();

    // answered late but within the timeout, with req_out stalls
    auto_respond = 0;
    drain_issued();
    req_out_ready_pct = 30;
    for (int i = 0; i < 16; i++) begin
        send_request(4 + (i % 4), 2);
    end
    for (int i = 0; i < 16; i++) begin
        wait_issued(4 + (i % 4), 1);
        r = take_issued(4 + (i % 4));
        push_late(response_to(r, 2), int'(20.0 * tick_ns / period_ns));
    end
    req_out_ready_pct = 100;
    go_quiet();
    wait_sweep();
    for (int s = 0; s < 8; s++) begin
        check_counters(s);
    end

    // held again, then never answered: each request is one loss
    go_busy();
    req_out_block = 1;
    for (int i = 0; i < 8; i++) begin
        send_request(i, 1);
    end
    tick(int'(60.0 * tick_ns / period_ns));
    for (int s = 0; s < 8; s++) begin
        check_counters(s);
    end
    req_out_block = 0;
    go_quiet();
    wait_sweep();
    for (int s = 0; s < 8; s++) begin
        check_counters(s);
    end
endtask

// ---------------------------------------------------------------- counterexample scenario 5

// Stream 9 (timeout 1 tick, every slot live and unanswered) loses an entry
// at nearly every insert. Its requests come in groups of 24 at full rate
// while the sixteen one-beat CORRUPT responses of the stream 10 group before
// hold the statistics port, so its pending losses wait for a forced gap.
// Strict alternation of the two streams would leave the port idle every
// other cycle, and the count would never fill. With a timeout of 1 tick
// nearly every entry that the sweeper probes has expired, so retires often
// land while the count and the headers in flight already hold 15 losses. A
// stamp stage that ignored the probe in flight would let the count wrap
// there, and 16 losses would go missing.
task automatic scenario_losses_beside_probe();
    int start;
    int holds;
    int groups;
    write_context(9, key_plan[9], 1);
    write_context(10, key_plan[10], 0);
    set_configured(cfg_on | 64'h400);
    go_busy();
    req_out_stepped = 1;
    holds = 0;
    groups = 0;
    start = int'(cyc);
    while (int'(cyc) - start < 20000) begin
        for (int i = 0; i < 16; i++) begin
            send_request(10, 1);
        end
        wait_issued(10, 16);
        while (issued[10].size() > 0) begin
            rsp_q.push_back(response_to(take_issued(10), 1, 0, 1 + rnd(40)));
        end
        for (int i = 0; i < 24; i++) begin
            send_request(9, 1);
        end
        while (req_q.size() > 0 || req_have || rsp_q.size() > 0) begin
            holds += req_in_tvalid && !req_in_tready && !req_out_tvalid;
            tick(1);
        end
        groups++;
    end
    req_out_stepped = 0;
    drain_issued();
    go_quiet();
    wait_sweep();
    note($sformatf("scenario 5: %0d groups, %0d cycles with req_in_tready low and req_out_ empty", groups, holds));
    if (holds == 0) begin
        fail("scenario 5: the stamp stage never held a header, so the pending-loss count never filled");
    end
    check_counters(9, 1);
    check_counters(10, 1);
    check_overrun();
endtask

// ---------------------------------------------------------------- 6. eviction storm

task automatic test_eviction_storm();
    int a;
    int b;
    a = 5;
    b = 9;
    start_run(64'h0000_0000_0000_0220, 0);
    auto_respond = 0;

    // corrupt one-beat responses on a, evictions on b, 3:1
    for (int i = 0; i < 16; i++) begin
        send_request(a, 1);
    end
    for (int i = 0; i < 900; i++) begin
        send_request((i % 4 == 3) ? b : a, 1);
    end
    for (int n = 0; n < 691; n++) begin
        wait_issued(a, 1);
        rsp_q.push_back(response_to(take_issued(a), 1, 0, 1 + rnd(40)));
    end
    wait_quiet();

    // b alone at full rate against a's last responses
    for (int i = 0; i < 16; i++) begin
        send_request(a, 1);
    end
    wait_issued(a, 16);
    for (int i = 0; i < 300; i++) begin
        send_request(b, 1);
    end
    tick(40);
    for (int i = 0; i < 16; i++) begin
        rsp_q.push_back(response_to(take_issued(a), 1, 0, 1 + rnd(40)));
    end
    go_quiet();
    check_counters(a, 1);
    check_counters(b, 1);
    check_overrun();

    // counterexample scenario 5
    drain_issued();
    scenario_losses_beside_probe();

    losses_across_reset();
    probes_beside_full_counts();
endtask

// A probe in flight holds the last room in its stream's pending-loss count.
// Stream 63 (timeout 1 tick) has every slot live, streams 1 to 7 (no
// timeout) are answered one a cycle, and no other stream is configured.
// After a core reset the walk reaches 63 while the answers hold the
// context port, so its timeout read takes a forced gap, and the sweeper then
// waits on slot 0 of 63 with 64 cycles before it may ask again. The answers
// keep the statistics port busy, so the losses of 63 stay pending while
// fifteen more of its requests evict a slot each. One empty response cycle,
// after the trigger-th of those inserts, gives the probe its table cycle
// while the count climbs. A stamp stage that left the probe out would let
// the headers in flight fill the count to 15 beside it, and the retire would
// wrap the count. The loss counter must read every loss of 63.
task automatic probe_beside_full_count(int trigger);
    int open;
    int forced;
    int start;
    int answered;
    int n;
    bit stop;
    longint unsigned loss;
    go_busy();
    wait_quiet();
    drain_issued();
    pulse_core_reset(8);
    wait_open(open);

    // every slot of 63, then sixteen requests of each of streams 1 to 7
    for (int i = 0; i < 17; i++) begin
        send_request(63, 1);
    end
    for (int i = 0; i < 16; i++) begin
        for (int s = 1; s < 8; s++) begin
            send_request(s, 1);
        end
    end

    // answers from 60 cycles after the opening, one a cycle
    rsp_hold = 1;
    answered = 0;
    stop = 0;
    fork
        while (!stop) begin
            for (int s = 1; s < 8; s++) begin
                while (issued[s].size() > 0) begin
                    rsp_q.push_back(response_to(take_issued(s)));
                    answered++;
                end
            end
            if (int'(cyc) >= open + 60) begin
                rsp_hold = 0;
            end
            tick(1);
        end
        begin
            while (int'(cyc) < open + 60) begin
                tick(1);
            end
            gap_log.delete();
            gap_logging = 1;
            n = 0;
            while (gap_log.size() == 0 && n < 200) begin
                tick(1);
                n++;
            end
            gap_logging = 0;
            if (gap_log.size() == 0) begin
                fail("probe beside a full count: no forced gap for the timeout read of stream 63");
            end
            forced = int'(cyc);

            // Fifteen evicting inserts of 63 go ahead of the other requests
            // once the gap has passed the statistics port, where it folded
            // every pending count.
            tick(12);
            start = issued[63].size();
            for (int i = 0; i < 15; i++) begin
                req_q.push_front(make_request(63, 1));
            end
            wait_issued(63, start + trigger);
            rsp_at(gap_packet(), int'(cyc) + 1);
            wait_issued(63, start + 15);
            if (int'(cyc) > forced + 60) begin
                fail($sformatf("probe beside a full count: inserts of stream 63 took until %0d cycles after the forced gap", int'(cyc) - forced));
            end
            n = 0;
            while (answered < 7 * 16 && n < 2000) begin
                tick(1);
                n++;
            end
            if (answered < 7 * 16) begin
                fail($sformatf("probe beside a full count: %0d of %0d requests of streams 1 to 7 answered", answered, 7 * 16));
            end
            stop = 1;
        end
    join
    go_quiet();
    wait_sweep();
    read_loss(63, loss);
    if (loss != 32) begin
        fail($sformatf("probe beside a full count, empty cycle after insert %0d: LOSS(63) reads %0d, expected 32", trigger, loss));
    end
    check_counters(63, 1);
    check_counters(1, 1);
    check_counters(7, 1);
    check_overrun();
    drain_issued();
    note($sformatf("probe beside a full count: forced gap %0d cycles after the opening, empty response cycle after insert %0d of 15", forced - open, trigger));
endtask

task automatic probes_beside_full_counts();
    write_context(63, key_plan[63], 1);
    for (int s = 1; s < 8; s++) begin
        write_context(s, key_plan[s], 0);
    end
    set_configured(64'h8000_0000_0000_00FE);
    for (int trigger = 8; trigger <= 12; trigger++) begin
        probe_beside_full_count(trigger);
    end
endtask

// Stream 9 evicts on every insert while corrupt responses of streams 0 to 3
// hold the statistics port, so some of its losses are likely still pending
// when the core reset comes. After the walk its loss counter must read 0 and
// count new losses exactly, and the first inserts of streams 0 to 7 must
// find every slot free.
task automatic losses_across_reset();
    bit [63:0] mask;
    mask = cfg_on | 64'h2FF;
    for (int s = 0; s < 8; s++) begin
        write_context(s, key_plan[s], 0);
    end
    write_context(9, key_plan[9], 0);
    set_configured(mask);
    for (int round = 0; round < 6; round++) begin
        go_busy();
        drain_issued();
        for (int s = 0; s < 4; s++) begin
            for (int i = 0; i < 16; i++) begin
                send_request(s, 1);
            end
        end
        for (int i = 0; i < 16; i++) begin
            send_request(9, 1);
        end
        for (int s = 0; s < 4; s++) begin
            wait_issued(s, 16);
        end
        wait_issued(9, 16);
        for (int s = 0; s < 4; s++) begin
            for (int i = 0; i < 16; i++) begin
                rsp_q.push_back(response_to(take_issued(s), 1, 0, 1 + rnd(8)));
            end
        end
        for (int i = 0; i < 40; i++) begin
            send_request(9, 1);
        end
        tick(12 + 5 * round);
        pulse_core_reset(8);
        wait_ready();
        drain_issued();
        check_loss(9);

        // first inserts after the reset, every slot of streams 0 to 7
        for (int i = 0; i < 16; i++) begin
            for (int s = 0; s < 8; s++) begin
                send_request(s, 1);
            end
        end
        wait_quiet();
        check_overrun();
        for (int s = 0; s < 8; s++) begin
            check_loss(s);
        end

        // three new evictions on stream 9
        for (int i = 0; i < 19; i++) begin
            send_request(9, 1);
        end
        wait_quiet();
        check_loss(9);
        check_overrun();
        clear_overrun(9);
    end
    drain_issued();
endtask

// ---------------------------------------------------------------- 7. resets

// the sources keep a header waiting from the first cycle after a reset
task automatic restart_traffic(bit [63:0] mask);
    for (int i = 0; i < 8; i++) begin
        int s;
        do begin
            s = rnd(64);
        end while (!mask[s]);
        send_request(s, 1 + rnd(3), rnd(2));
    end
endtask

task automatic background_traffic(int n, bit [63:0] mask);
    for (int i = 0; i < n; i++) begin
        int s;
        do begin
            s = rnd(64);
        end while (!mask[s]);
        send_request(s, 1 + rnd(4), rnd(3));
    end
endtask

task automatic counter_read_after_core_reset();
    axi_txn t;
    logic [1:0] resp;
    logic [31:0] v;
    t = axi_new(0, loss_addr(1), 0);
    axi_start(t);
    axi_wait(t);
    if (t.resp != 2'b10) begin
        fail($sformatf("counter read at the end of a core reset (address %0d cycles after core_rst_n rose): RRESP %0d, expected SLVERR", t.addr_cycle - core_rise_cyc, t.resp));
    end
    if (t.rdata != 0) begin
        fail($sformatf("counter read with SLVERR returned %h", t.rdata));
    end
    reg_access(0, REG_STATUS, 0, resp, v);
    if (resp != 2'b00 || v[0]) begin
        fail($sformatf("STATUS read during the clearing walk: response %0d, %h, expected OKAY with bit 0 low", resp, v));
    end
    reg_access(0, REG_OVERRUN_HI, 0, resp, v);
    if (resp != 2'b10) begin
        fail($sformatf("OVERRUN read during the clearing walk: response %0d, expected SLVERR", resp));
    end
    reg_access(1, hist_addr(1, 0), 0, resp, v);
    if (resp != 2'b10) begin
        fail($sformatf("histogram clear during the clearing walk: response %0d, expected SLVERR", resp));
    end
endtask

task automatic test_resets();
    bit [63:0] mask;
    request_info old;
    request_info fresh;
    logic [31:0] v;
    logic [127:0] spare_key;
    int s;
    int n;
    mask = 64'h0000_00FF_0000_00FF;
    start_run(mask, 0);

    // from power-on, every loss counter at 0 and every slot free
    for (int i = 0; i < stream_count; i++) begin
        check_loss(i);
    end
    for (int i = 0; i < 16; i++) begin
        for (int k = 0; k < stream_count; k++) begin
            if (mask[k]) begin
                send_request(k, 1);
            end
        end
    end
    for (int k = 0; k < stream_count; k++) begin
        if (mask[k]) begin
            wait_issued(k, 16);
            answer_issued(k);
        end
    end
    wait_quiet();
    check_overrun();
    for (int k = 0; k < stream_count; k++) begin
        if (mask[k]) begin
            check_loss(k);
        end
    end
    for (int i = 0; i < 8; i++) begin
        write_context(32 + i, key_plan[32 + i], 400);
    end
    auto_respond = 1;
    auto_beats_max = 3;
    auto_keep_pct = 20;
    auto_corrupt_pct = 20;
    req_gap_pct = 10;
    rsp_gap_pct = 10;

    // core reset alone, mid-packet, with a new key staged for stream 2
    spare_key = rnd128();
    for (int i = 0; i < 4; i++) begin
        reg_write(14'(REG_KEY0 + 4 * i), spare_key[32*i +: 32]);
    end
    staged_key = spare_key;
    background_traffic(120, 64'h0000_00F0_0000_00F0);
    for (int i = 0; i < 4; i++) begin
        send_request(i, 1);
    end
    tick(150 + rnd(60));
    for (int i = 0; i < 4; i++) begin
        wait_issued(i, 1);
    end

    // the reset cuts a packet on each input
    req_q.push_front(make_request(4 + rnd(4), 24));
    rsp_q.push_front(stray_response(4 + rnd(4), 24, 0));
    n = 0;
    while ((!req_have || req_beat == 0 || !rsp_have || rsp_beat == 0) && n < 2000) begin
        tick(1);
        n++;
    end
    if (n >= 2000) begin
        fail("core reset: no cycle found with both sources inside a packet");
    end
    s = rnd(4);
    old = issued[s][0];
    pulse_core_reset(8);
    auto_respond = 0;
    fork
        counter_read_after_core_reset();
        restart_traffic(64'h0000_00F0_0000_00F0);
        begin
            axi_txn t;
            t = axi_new(1, REG_CTX_WRITE, 32'd2);
            axi_start(t);
            axi_wait(t);
            if (t.resp != 2'b10) begin
                fail($sformatf("CTX_WRITE at the end of a core reset (address %0d cycles, response %0d cycles after core_rst_n rose): BRESP %0d, expected SLVERR", t.addr_cycle - core_rise_cyc, t.done_cycle - core_rise_cyc, t.resp));
            end
        end
    join
    wait_ready();
    go_quiet();
    drain_issued();
    for (int i = 0; i < 8; i++) begin
        check_counters(i);
    end
    check_overrun();

    // the old response of stream s meets a new entry of the same sequence
    for (int i = seq_next[s]; i <= old.seq; i++) begin
        send_request(s, 1);
    end
    wait_issued(s, old.seq + 1);
    for (int i = 0; i < old.seq; i++) begin
        void'(take_issued(s));
    end
    fresh = take_issued(s);
    rsp_q.push_back(response_to(old));
    rsp_q.push_back(response_to(fresh));
    // stream 2 still answers to its old key
    rsp_q.push_back(stray_response(2, 2, 0));
    wait_quiet();

    // cfg reset alone in traffic: every stream unconfigured, keys kept
    go_busy();
    auto_respond = 1;
    background_traffic(100, mask);
    tick(60 + rnd(40));
    pulse_cfg_reset(4);
    begin
        axi_txn t;
        t = axi_new(0, REG_ID, 0);
        axi_start(t);
        axi_wait(t);
        if (t.resp != 2'b00 || t.rdata[31:4] != 28'hCA1_1010) begin
            fail($sformatf("ID read at the end of a cfg reset: response %0d, %h", t.resp, t.rdata));
        end
    end
    reg_read(REG_KEY0, v);
    if (v != 0) begin
        fail($sformatf("KEY0 reads %h after a cfg reset, expected 0", v));
    end
    reg_read(REG_CONFIGURED_LO, v);
    if (v != 0) begin
        fail($sformatf("CONFIGURED_LO reads %h after a cfg reset, expected 0", v));
    end
    wait_quiet();
    background_traffic(20, mask);
    wait_quiet();
    set_configured(mask);
    background_traffic(60, mask);
    go_quiet();
    drain_issued();

    // ts reset alone in traffic: live entries stay, latencies stay right
    go_busy();
    auto_respond = 0;
    for (int i = 0; i < 8; i++) begin
        send_request(32 + i, 1);
    end
    for (int i = 0; i < 8; i++) begin
        wait_issued(32 + i, 1);
    end
    auto_respond = 1;
    background_traffic(60, mask);
    tick(30 + rnd(30));
    pulse_ts_reset(4);
    restart_traffic(mask);
    tick(10);
    reg_read(REG_STATUS, v);
    if (v[1]) begin
        fail("STATUS time_valid set within 10 cycles of the end of a ts reset");
    end
    wait_ready();
    for (int i = 0; i < 8; i++) begin
        rsp_q.push_back(response_to(take_issued(32 + i)));
    end
    go_quiet();
    drain_issued();
    for (int i = 32; i < 40; i++) begin
        check_counters(i);
    end

    // all three together, mid-traffic
    go_busy();
    background_traffic(100, mask);
    tick(100 + rnd(50));
    pulse_all_resets();
    auto_respond = 0;
    fork
        counter_read_after_core_reset();
        restart_traffic(mask);
    join
    wait_core_ready();
    set_configured(mask);
    wait_ready();
    auto_respond = 1;
    background_traffic(40, mask);
    go_quiet();
    drain_issued();
    for (int i = 0; i < 4; i++) begin
        check_counters(rnd(8));
    end

    every_stream_across_reset();
endtask

// We cover all 64 streams here, because a fault in one stream's valid bits
// or pending-loss count shows nowhere else. Every slot is filled and one
// more insert a stream evicts, then a second round of evictions is cut by a
// core reset. After the walk every loss counter and overrun flag reads 0,
// the first 16 inserts of each stream find their slots free, and a response
// to a request sent before the reset is UNKNOWN even where a new entry
// holds its sequence.
task automatic every_stream_across_reset();
    request_info old [64];
    bit have_old [64];
    go_busy();
    auto_respond = 0;
    req_gap_pct = 0;
    rsp_gap_pct = 0;
    wait_quiet();
    drain_issued();
    for (int s = 0; s < stream_count; s++) begin
        write_context(s, key_plan[s], 0);
    end
    set_configured('1);

    // every slot live, then one eviction a stream
    for (int i = 0; i < 17; i++) begin
        for (int s = 0; s < stream_count; s++) begin
            send_request(s, 1);
        end
    end
    wait_quiet();
    check_overrun();
    for (int s = 0; s < stream_count; s++) begin
        check_loss(s);
        have_old[s] = 0;
        foreach (issued[s][i]) begin
            if (issued[s][i].seq < 16 && !have_old[s]) begin
                old[s] = issued[s][i];
                have_old[s] = 1;
            end
        end
    end
    drain_issued();

    // evictions in flight and pending when the reset comes
    for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < stream_count; s++) begin
            send_request(s, 1);
        end
    end
    tick(200 + rnd(200));
    pulse_core_reset(8);
    wait_ready();
    drain_issued();
    check_overrun();
    for (int s = 0; s < stream_count; s++) begin
        check_loss(s);
    end

    // first inserts after the reset, every slot of every stream
    for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < stream_count; s++) begin
            send_request(s, 1);
        end
    end
    wait_quiet();
    check_overrun();
    for (int s = 0; s < stream_count; s++) begin
        check_loss(s);
    end
    for (int s = 0; s < stream_count; s++) begin
        if (have_old[s]) begin
            rsp_q.push_back(response_to(old[s]));
        end
        answer_issued(s);
    end
    wait_quiet();
    for (int s = 0; s < stream_count; s++) begin
        check_loss(s);
    end
endtask

// a one-beat request and its response, with the key that the bench believes
task automatic round_trip(int s);
    send_request(s, 1);
    wait_issued(s, 1);
    rsp_q.push_back(response_to(take_issued(s)));
    wait_quiet();
endtask

// ---------------------------------------------------------------- 7b. resets against transfers between clocks

// AXI4-Lite signals as the next cfg_clk edge samples them, while drop_watch is set
bit drop_watch = 0;
int drop_ready_alone = 0;
int drop_handshakes = 0;
int drop_responses = 0;

always @(step_ev) begin
    if (drop_watch && !cfg_clk) begin
        if ((axil_awready && axil_wready && !axil_awvalid && !axil_wvalid) || (axil_arready && !axil_arvalid)) begin
            drop_ready_alone++;
        end
        if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready)) begin
            drop_handshakes++;
        end
        if (axil_bvalid || axil_rvalid) begin
            drop_responses++;
        end
    end
end

// The master presents t in cfg cycle n, while the slave's readies are low.
// cfg_rst_n falls before edge n + 1, and the master drops its valids, so the
// readies that rise in cycle n + 1 meet no valid and no transfer takes place.
task automatic drop_before_handshake(axi_txn t, string what);
    int n;
    axi_start(t);
    n = 0;
    while (!axil_awvalid && !axil_arvalid && n < 100) begin
        tick(1);
        n++;
    end
    if (axil_awready || axil_wready || axil_arready) begin
        fail($sformatf("%s: a ready was already high in the first cycle of the request", what));
    end
    drop_ready_alone = 0;
    drop_handshakes = 0;
    drop_responses = 0;
    drop_watch = 1;
    tick(1);
    pulse_cfg_reset(4);
    tick(8);
    drop_watch = 0;
    if (drop_ready_alone == 0 || drop_handshakes != 0) begin
        fail($sformatf("%s: the case was not made (%0d cycles with ready and no valid, %0d handshakes)", what, drop_ready_alone, drop_handshakes));
    end
    if (drop_responses != 0) begin
        fail($sformatf("%s: answered with BVALID or RVALID in %0d cycles, with no handshake", what, drop_responses));
    end
endtask

// Stream 9 holds key A and KEY0 to KEY3 hold key B. A CTX_WRITE, a counter
// clear and a read are each presented and then dropped by a cfg reset before
// their handshake, and none of them may take effect.
task automatic transfers_dropped_by_cfg_reset();
    bit [63:0] mask;
    logic [127:0] key_b;
    request_info r;
    stream_packet p;
    record_t rec;
    longint unsigned earlier;
    int expected;
    int bin;
    logic [31:0] v;
    mask = cfg_on | (64'd1 << 9);
    write_context(9, key_plan[9], 0);
    set_configured(mask);
    key_b = rnd128();
    for (int i = 0; i < 4; i++) begin
        reg_write(14'(REG_KEY0 + 4 * i), key_b[32*i +: 32]);
    end
    staged_key = key_b;

    // the context keeps key A
    drop_before_handshake(axi_new(1, REG_CTX_WRITE, 32'd9), "CTX_WRITE of stream 9 dropped by a cfg reset");
    set_configured(mask);
    send_request(9, 1);
    wait_issued(9, 1);
    r = take_issued(9);
    p = make_response(9, r.seq, r.hdr_time, r.epoch, key_b, 1, 0, 0);
    expected = count_mismatch(p, key_plan[9]);
    rsp_q.push_back(p);
    wait_record(9, r.seq, rec);
    wait_quiet();
    note($sformatf("stream 9 after a dropped CTX_WRITE, answered with key B: %s with %0d mismatched bits", status_name(rec.status), rec.mismatch));
    if (rec.status != CORRUPT || rec.mismatch != sat16(expected)) begin
        fail($sformatf("stream 9 after a dropped CTX_WRITE, answered with key B: %s with %0d mismatched bits, expected CORRUPT with %0d against key A", status_name(rec.status), rec.mismatch, sat16(expected)));
    end

    // the counter keeps its value
    bin = latency_bin(rec.latency);
    earlier = hist_model[9][bin];
    if (earlier == 0) begin
        fail($sformatf("histogram stream 9 bin %0d has no count to keep", bin));
    end
    drop_before_handshake(axi_new(1, hist_addr(9, bin), 0), "histogram clear dropped by a cfg reset");
    set_configured(mask);
    reg_read(hist_addr(9, bin), v);
    note($sformatf("histogram stream 9 bin %0d after a dropped clear: %0d", bin, v));
    if (longint'(v) != earlier) begin
        fail($sformatf("histogram stream 9 bin %0d reads %0d after a clear dropped by a cfg reset, expected %0d", bin, v, earlier));
    end
    hist_model[9][bin] = longint'(v);

    // no read data
    drop_before_handshake(axi_new(0, REG_ID, 0), "ID read dropped by a cfg reset");
    set_configured(mask);
    check_counters(9);
endtask

task automatic test_reset_crossing();
    axi_txn t;
    logic [127:0] new_key;
    logic [31:0] v;
    start_run(64'hF, 0);
    round_trip(1);
    round_trip(1);

    // core reset in each cycle of a counter read
    for (int k = 0; k < 12; k++) begin
        t = axi_new(0, hist_addr(1, 0), 0);
        axi_start(t);
        while (t.addr_cycle == 0 && !t.done) begin
            tick(1);
        end
        tick(k);
        pulse_core_reset(8);
        axi_wait(t);
        // response and effect are left open; a value must still be one
        // that the counter held
        if (t.resp == 2'b00 && t.rdata != 2 && t.rdata != 0) begin
            fail($sformatf("histogram read cut by a core reset %0d cycles in: %0d, expected 2, 0 or SLVERR", k, t.rdata));
        end else if (t.resp != 2'b00 && t.resp != 2'b10) begin
            fail($sformatf("histogram read cut by a core reset: RRESP %0d", t.resp));
        end
        wait_ready();
        round_trip(1);
        round_trip(1);
    end

    // core reset in each cycle of a context write
    for (int k = 0; k < 12; k++) begin
        new_key = rnd128();
        for (int i = 0; i < 4; i++) begin
            reg_write(14'(REG_KEY0 + 4 * i), new_key[32*i +: 32]);
        end
        staged_key = new_key;
        t = axi_new(1, REG_CTX_WRITE, 32'd2);
        axi_start(t);
        while (t.addr_cycle == 0 && !t.done) begin
            tick(1);
        end
        tick(k);
        key_alt[2] = key_now[2];
        key_unsure[2] = 1;
        pulse_core_reset(8);
        axi_wait(t);
        // written or not, whatever the response: the record below tells
        // which, and a mix of the two keys fails it
        if (t.resp != 2'b00 && t.resp != 2'b10) begin
            fail($sformatf("CTX_WRITE cut by a core reset: BRESP %0d", t.resp));
        end
        key_alt[2] = new_key;
        wait_ready();
        round_trip(2);
        note($sformatf("CTX_WRITE cut by a core reset %0d cycles after its address: BRESP %0d, %s", k, t.resp, chose_alt_key[2] ? "written" : "not written"));
        if (chose_alt_key[2]) begin
            key_now[2] = new_key;
        end
        key_unsure[2] = 0;
    end

    // cfg reset in each cycle of a counter clear and of a context write
    for (int k = 0; k < 10; k++) begin
        longint unsigned earlier;
        round_trip(3);
        earlier = hist_model[3][0];
        t = axi_new(1, hist_addr(3, 0), 0);
        axi_start(t);
        while (t.addr_cycle == 0 && !t.done) begin
            tick(1);
        end
        tick(k);
        pulse_cfg_reset(4);
        set_configured(64'hF);
        reg_read(hist_addr(3, 0), v);
        if (v != 0 && longint'(v) != earlier) begin
            fail($sformatf("histogram clear cut by a cfg reset %0d cycles in: reads %0d, expected 0 or %0d", k, v, earlier));
        end
        hist_model[3][0] = longint'(v);

        new_key = rnd128();
        for (int i = 0; i < 4; i++) begin
            reg_write(14'(REG_KEY0 + 4 * i), new_key[32*i +: 32]);
        end
        t = axi_new(1, REG_CTX_WRITE, 32'd0);
        axi_start(t);
        while (t.addr_cycle == 0 && !t.done) begin
            tick(1);
        end
        tick(k);
        key_alt[0] = new_key;
        key_unsure[0] = 1;
        pulse_cfg_reset(4);
        set_configured(64'hF);
        round_trip(0);
        if (chose_alt_key[0]) begin
            key_now[0] = new_key;
        end
        key_unsure[0] = 0;
    end

    transfers_dropped_by_cfg_reset();
endtask

// ---------------------------------------------------------------- 8. AXI4-Lite

class read_probe;
    int stream;
    longint unsigned lo;
    axi_txn txn;
endclass

// counter value that every record already seen has committed
function automatic longint unsigned seen_value(logic [13:0] addr);
    int s;
    if (addr >= 14'h2000) begin
        s = (int'(addr) - 32'h2000) / 8;
        return addr[2] ? loss_model[s] : mism_model[s];
    end
    s = (int'(addr) - 32'h1000) / 64;
    return hist_model[s][(int'(addr) / 4) % 16];
endfunction

// bound from records still in flight
function automatic longint unsigned open_value(logic [13:0] addr);
    int s;
    longint unsigned n;
    n = 0;
    if (addr >= 14'h2000) begin
        s = (int'(addr) - 32'h2000) / 8;
    end else begin
        s = (int'(addr) - 32'h1000) / 64;
    end
    foreach (vrd_exp_q[i]) begin
        if (vrd_exp_q[i].stream == s && vrd_exp_q[i].match_ok) begin
            n += (addr >= 14'h2000) ? longint'((vrd_exp_q[i].mism_a > vrd_exp_q[i].mism_b) ? vrd_exp_q[i].mism_a : vrd_exp_q[i].mism_b) : 1;
        end
    end
    if (exp_have && rsp_exp.stream == s && rsp_exp.match_ok) begin
        n += (addr >= 14'h2000) ? longint'(rsp_exp.mism_a) : 1;
    end
    return n;
endfunction

// a counter read under traffic: at least what was seen before the read was
// taken, at most that plus every response in flight when it returned
task automatic racing_read(logic [13:0] addr);
    axi_txn t;
    longint unsigned lo;
    longint unsigned hi;
    t = axi_new(0, addr, 0);
    axi_start(t);
    while (t.addr_cycle == 0) begin
        tick(1);
    end
    lo = seen_value(addr);
    hi = 0;
    while (!t.done) begin
        hi = seen_value(addr) + open_value(addr);
        tick(1);
    end
    if (t.resp != 2'b00) begin
        fail($sformatf("racing read of 0x%04h: RRESP %0d", addr, t.resp));
    end else if (longint'(t.rdata) < lo || longint'(t.rdata) > hi) begin
        fail($sformatf("racing read of 0x%04h: %0d, expected %0d..%0d", addr, t.rdata, lo, hi));
    end
endtask

task automatic check_register_rw(logic [13:0] addr);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] v;
    a = $urandom;
    b = $urandom;
    reg_write(addr, a);
    reg_read(addr, v);
    if (v != a) begin
        fail($sformatf("register 0x%04h reads %h after writing %h", addr, v, a));
    end
    reg_write(addr, b, 4'b0101);
    reg_read(addr, v);
    if (v != {a[31:24], b[23:16], a[15:8], b[7:0]}) begin
        fail($sformatf("register 0x%04h reads %h after a write of %h with strobes 0101 over %h", addr, v, b, a));
    end
endtask

task automatic expect_slverr(bit write, logic [13:0] addr);
    logic [1:0] resp;
    logic [31:0] v;
    reg_access(write, addr, 32'hDEAD_BEEF, resp, v);
    if (resp != 2'b10) begin
        fail($sformatf("%s of unmapped 0x%04h: response %0d, expected SLVERR", write ? "write" : "read", addr, resp));
    end
    if (!write && v != 0) begin
        fail($sformatf("read of unmapped 0x%04h returned %h, expected 0", addr, v));
    end
endtask

// ---------------------------------------------------------------- counterexample scenario 8, review case S1

// A CTX_WRITE whose B response is taken in this step; headers from the
// next cycle on must use the new key.
task automatic write_key_now(int s, logic [127:0] key, output int aw_cycle, output int b_cycle);
    axi_txn t;
    for (int i = 0; i < 4; i++) begin
        if (staged_key[32*i +: 32] != key[32*i +: 32]) begin
            reg_write(14'(REG_KEY0 + 4 * i), key[32*i +: 32]);
            staged_key[32*i +: 32] = key[32*i +: 32];
        end
    end
    if (staged_timeout != timeout_now[s]) begin
        reg_write(REG_TIMEOUT, timeout_now[s]);
        staged_timeout = timeout_now[s];
    end
    key_alt[s] = key;
    key_unsure[s] = 1;
    t = axi_new(1, REG_CTX_WRITE, 32'(s));
    axi_start(t);
    axi_wait(t);
    aw_cycle = t.addr_cycle;
    b_cycle = t.done_cycle;
    if (t.resp != 2'b00) begin
        fail($sformatf("scenario 8: CTX_WRITE of stream %0d under load: BRESP %0d", s, t.resp));
    end else begin
        key_alt[s] = key_now[s];
        key_now[s] = key;
    end
    key_unsure[s] = 0;
endtask

// Scenario 8. Stream 20 gets a one-beat response every cycle while its key
// is written, and requests made after the write response use the new key.
task automatic scenario_key_under_load();
    int aw_cycle;
    int b_cycle;
    int gaps;
    request_info r;
    write_context(20, key_plan[20], 0);
    set_configured(cfg_on | (64'd1 << 20));
    go_busy();
    for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 12; i++) begin
            send_request(20, 1);
        end
        wait_issued(20, 12);
        fill_on(20, round);
        tick(8);
        while (issued[20].size() > 0) begin
            push_late(response_to(take_issued(20)), rnd(60));
        end
        gap_log.delete();
        gap_logging = 1;
        write_key_now(20, rnd128(), aw_cycle, b_cycle);
        gap_logging = 0;
        gaps = 0;
        foreach (gap_log[i]) begin
            gaps += (gap_log[i] >= aw_cycle && gap_log[i] <= b_cycle);
        end
        for (int i = 0; i < 12; i++) begin
            send_request(20, 1);
        end
        for (int i = 0; i < 12; i++) begin
            wait_issued(20, 1);
            r = take_issued(20);
            rsp_q.push_back(response_to(r));
        end
        tick(40);
        fill_off();
        go_quiet();
        note($sformatf("scenario 8: CTX_WRITE under load took %0d cycles from its address to its response, with %0d forced gaps", b_cycle - aw_cycle, gaps));
        go_busy();
    end
    check_counters(20);
endtask

// S1. Responses of streams 0 to 5 come one a cycle, matched and half of
// them corrupt, so the histogram and statistics ports are busy, while
// stream 6 (never answered) loses entries and counters are read.
task automatic counters_under_load();
    go_busy();
    auto_respond = 1;
    auto_corrupt_pct = 50;
    auto_skip = 64'h40;
    for (int i = 0; i < 16; i++) begin
        send_request(6, 1);
    end
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
        rsp_hold = 1;
        for (int i = 0; i < 72; i++) begin
            send_request(i % 6, 1);
        end
        while (req_q.size() > 0 || req_have || out_exp_q.size() > 0) begin
            tick(1);
        end
        rsp_hold = 0;
        for (int i = 0; i < 10; i++) begin
            send_request(6, 1);
        end
        racing_read(loss_addr(6));
        racing_read(hist_addr(round, 0));
        racing_read(mismatch_addr(round + 1));
        go_quiet();
        go_busy();
    end
    auto_respond = 0;
    auto_corrupt_pct = 0;
    auto_skip = '0;
    drain_issued();
    for (int s = 0; s < 7; s++) begin
        check_counters(s);
    end
endtask

// One histogram bank (stream s & 3): updates of one counter one to four
// cycles apart, reads just after an update, and clears between an update
// and the next update or read, each with no other access of the bank.
task automatic hist_bank_access(int s);
    for (int gap = 1; gap <= 4; gap++) begin
        for (int i = 0; i < 3; i++) begin
            send_request(s, 1);
        end
        wait_issued(s, 3);
        for (int i = 0; i < 3; i++) begin
            rsp_at(response_to(take_issued(s)), int'(cyc) + 4 + i * gap);
        end
        wait_quiet();
        check_counters(s);
    end

    for (int d = 0; d < 8; d++) begin
        send_request(s, 1);
        wait_issued(s, 1);
        rsp_q.push_back(response_to(take_issued(s)));
        while (vrd_exp_q.size() == 0) begin
            tick(1);
        end
        tick(d);
        racing_read(hist_addr(s, 0));
        wait_quiet();
    end
    check_counters(s);

    for (int k = 0; k < 4; k++) begin
        round_trip(s);
        clear_counters(s);
        if (k % 2 == 1) begin
            round_trip(s);
        end
        check_counters(s, 1);
    end
endtask

task automatic test_axil();
    logic [31:0] v;
    logic [127:0] k;
    int s;
    start_run(64'h0000_0000_0000_00FF, 0);

    // identity and status
    reg_read(REG_STATUS, v);
    if (v != 32'h3) begin
        fail($sformatf("STATUS reads %h idle, expected 00000003", v));
    end

    // staging and configuration registers
    for (int i = 0; i < 4; i++) begin
        check_register_rw(14'(REG_KEY0 + 4 * i));
    end
    check_register_rw(REG_TIMEOUT);
    reg_read(REG_KEY0, staged_key[31:0]);
    reg_read(14'(REG_KEY0 + 4), staged_key[63:32]);
    reg_read(14'(REG_KEY0 + 8), staged_key[95:64]);
    reg_read(14'(REG_KEY0 + 12), staged_key[127:96]);
    reg_read(REG_TIMEOUT, staged_timeout);
    reg_write(REG_CONFIGURED_HI, 32'h1234_5678);
    reg_write(REG_CONFIGURED_HI, 32'hFFFF_FFFF, 4'b0010);
    reg_read(REG_CONFIGURED_HI, v);
    if (v != 32'h1234_FF78) begin
        fail($sformatf("CONFIGURED_HI reads %h, expected 1234FF78", v));
    end
    reg_write(REG_CONFIGURED_HI, 32'h0);
    reg_read(REG_CONFIGURED_LO, v);
    if (v != 32'hFF) begin
        fail($sformatf("CONFIGURED_LO reads %h, expected 000000FF", v));
    end

    // unmapped, unaligned and read-only addresses
    expect_slverr(0, 14'h0008);
    expect_slverr(1, 14'h000C);
    expect_slverr(0, 14'h0038);
    expect_slverr(1, 14'h0FFC);
    expect_slverr(0, 14'h2200);
    expect_slverr(1, 14'h3FFC);
    expect_slverr(0, 14'h0011);
    expect_slverr(1, 14'h0022);
    expect_slverr(0, 14'h1003);
    expect_slverr(1, REG_ID);
    expect_slverr(1, REG_STATUS);
    expect_slverr(0, REG_CTX_WRITE);
    read_lanes();
    reg_read(REG_STATUS, v);
    if (v != 32'h3) begin
        fail($sformatf("STATUS reads %h after a write to it, expected 00000003", v));
    end

    // a read and a write in the same cycle: the write first
    begin
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        logic [31:0] word;
        word = $urandom;
        reg_pair(14'(REG_KEY0 + 4), word, 14'(REG_KEY0 + 4), write_resp, read_resp, v);
        if (write_resp != 2'b00 || read_resp != 2'b00 || v != word) begin
            fail($sformatf("KEY1 written and read together: %0d/%0d, read %h, expected %h", write_resp, read_resp, v, word));
        end
        staged_key[63:32] = word;
    end

    // every counter of one stream, then clears
    for (int i = 0; i < 40; i++) begin
        send_request(6, 1);
        wait_issued(6, 1);
        push_late(response_to(take_issued(6), 1, 0, rnd(3)), (i % 4) * int'(40.0 * tick_ns / period_ns));
    end
    go_quiet();
    check_counters(6, 1);
    begin
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        reg_pair(mismatch_addr(6), 32'h5A5A_5A5A, mismatch_addr(6), write_resp, read_resp, v);
        if (write_resp != 2'b00 || read_resp != 2'b00 || v != 0) begin
            fail($sformatf("mismatch counter cleared and read together: %0d/%0d, read %0d, expected 0", write_resp, read_resp, v));
        end
        mism_model[6] = 0;
    end
    clear_counters(6);
    check_counters(6, 1);
    hist_bank_access(6);

    // an eviction, and a W1C with no strobes
    for (int i = 0; i < 17; i++) begin
        send_request(3, 1);
    end
    go_quiet();
    check_overrun();
    reg_write(REG_OVERRUN_LO, 32'h0000_0008, 4'b0000);
    overrun_model[3] = 0;
    check_overrun();
    drain_issued();

    // counter reads and clears racing updates
    go_busy();
    auto_respond = 1;
    for (int i = 0; i < 500; i++) begin
        send_request((i % 2 == 0) ? 4 : 5, 1);
    end
    auto_corrupt_pct = 50;
    for (int i = 0; i < 12; i++) begin
        racing_read(hist_addr(4, 0));
        racing_read(mismatch_addr(5));
    end
    // a clear under traffic keeps the updates committed after it: at least
    // those of headers taken after its response, at most those whose record
    // had not left before its request
    begin
        axi_txn t;
        longint unsigned lo;
        longint unsigned hi;
        for (int i = 0; i < 200; i++) begin
            send_request(4, 1);
        end
        log_stream = 4;
        log_hs.delete();
        log_rec.delete();
        tick(100);
        t = axi_new(1, hist_addr(4, 0), 0);
        axi_start(t);
        axi_wait(t);
        go_quiet();
        lo = 0;
        hi = 0;
        foreach (log_hs[i]) begin
            if (log_hs[i] > t.done_cycle) begin
                lo++;
            end
            if (log_rec[i] >= t.addr_cycle) begin
                hi++;
            end
        end
        reg_read(hist_addr(4, 0), v);
        if (longint'(v) < lo || longint'(v) > hi) begin
            fail($sformatf("histogram cleared under traffic reads %0d, expected %0d..%0d", v, lo, hi));
        end
        hist_model[4][0] = longint'(v);
        log_stream = -1;
    end
    check_counters(5);

    // key updates in traffic, long packets
    go_busy();
    auto_respond = 0;
    auto_corrupt_pct = 0;
    for (int i = 0; i < 60; i++) begin
        send_request(7, 4 + rnd(5));
    end
    fork
        for (int i = 0; i < 60; i++) begin
            wait_issued(7, 1);
            rsp_q.push_back(response_to(take_issued(7), 4 + rnd(5)));
        end
        for (int i = 0; i < 5; i++) begin
            tick(30 + rnd(30));
            k = rnd128();
            write_context(7, k, 0);
        end
    join
    go_quiet();
    check_counters(7);

    // review case S1 and counterexample scenario 8
    counters_under_load();
    scenario_key_under_load();
endtask

// ---------------------------------------------------------------- counterexample scenarios 3, 6 and 7

// Scenario 3. Lookups of stream 0 hold table bank 2 every cycle but in the
// gaps that we leave. A (stream 2, seq 16k) stays buffered while seq 16k + 4,
// + 8 and + 12 pass through the buffer, and B (seq 16k + 16) leaves
// `offset` cycles after the gap in which A's entry drains.
task automatic drain_reuse_run(int offset);
    request_info a;
    request_info b;
    record_t ra;
    record_t rb;
    longint unsigned loss;
    bit overrun;
    int gap_at;
    align_stream(3, 4, 3);
    align_stream(2, 16, 0);
    clear_loss(2);
    clear_overrun(2);
    go_busy();
    fill_on(0, 2);
    tick(6);
    req_out_block = 1;
    req_out_credit = 0;
    send_request(3, 1);
    for (int i = 0; i < 17; i++) begin
        send_request(2, 1);
    end

    // the insert of stream 3, then A, then one gap
    req_out_credit = 2;
    wait_issued(2, 1);
    rsp_at(gap_packet(), int'(cyc) + 2);

    // seq 4, 8 and 12 of stream 2, each followed by a gap
    for (int k = 1; k <= 3; k++) begin
        tick(3);
        req_out_credit = 4;
        wait_issued(2, 1 + 4 * k);
        rsp_at(gap_packet(), int'(cyc) + 2);
    end

    // B waits in req_out_ for the next gap
    tick(3);
    req_out_credit = 3;
    wait_issued(2, 16);
    wait_out_valid();
    gap_at = int'(cyc) + 3 + ((offset < 0) ? -offset : 0);
    rsp_at(gap_packet(), gap_at);
    req_out_pulse_at = gap_at + offset;
    while (issued[2].size() < 17 && int'(cyc) <= gap_at + offset + 2) begin
        tick(1);
    end
    req_out_block = 0;
    req_out_pulse_at = -1;
    wait_issued(2, 17);
    tick(4);
    fill_off();
    a = issued[2][0];
    b = issued[2][16];
    if (b.out_cycle != gap_at + offset) begin
        fail($sformatf("scenario 3: B left %0d cycles after the gap, planned %0d", b.out_cycle - gap_at, offset));
    end

    // A and B answered, then the rest
    rsp_q.push_back(response_to(a));
    rsp_q.push_back(response_to(b));
    wait_quiet();
    wait_record(2, a.seq, ra);
    wait_record(2, b.seq, rb);
    read_loss(2, loss);
    read_overrun(2, overrun);
    if (ra.status != UNKNOWN || rb.status != PASS || loss != 1 || !overrun) begin
        fail($sformatf("scenario 3, B %0d cycles after the gap: A %s, B %s, LOSS(2) %0d, overrun flag %0d; expected UNKNOWN, PASS, 1, 1", offset, status_name(ra.status), status_name(rb.status), loss, overrun));
    end
    clear_overrun(2);
    for (int i = 1; i < 16; i++) begin
        rsp_q.push_back(response_to(issued[2][i]));
    end
    issued[2].delete();
    answer_issued(3);
    wait_quiet();
endtask

task automatic scenario_drain_reuse();
    for (int offset = -4; offset <= 6; offset++) begin
        drain_reuse_run(offset);
    end
endtask

// Scenario 6. Bank 0 gets a lookup every cycle for 5,000 cycles while
// stream 12 (timeout 2 ticks) keeps inserting there, so the drains and the
// sweeper's probes of bank 0 both live on forced gaps.
task automatic scenario_starved_drain();
    int start;
    request_info r;
    write_context(12, key_plan[12], 2);
    go_busy();
    fill_on(1, 0);
    tick(8);
    req_in_low_run = 0;
    req_in_low_max = 0;
    gap_log.delete();
    rsp_low_run = 0;
    rsp_low_max = 0;
    gap_logging = 1;
    start = int'(cyc);
    fork
        while (int'(cyc) - start < 5000) begin
            if (req_q.size() < 4) begin
                send_request(12, 1);
            end
            tick(1);
        end
        while (int'(cyc) - start < 5000 || issued[12].size() > 0) begin
            while (issued[12].size() > 0) begin
                r = issued[12].pop_front();
                if (bank_of(12, r.seq) == 0 && r.seq[2] == 1'b0) begin
                    rsp_q.push_back(response_to(r));
                end
            end
            tick(1);
        end
    join
    fill_off();
    gap_logging = 0;
    note($sformatf("scenario 6: %0d forced gaps in 5,000 cycles, req_in_tready low at most %0d cycles in a row, rsp_in_tready at most %0d", gap_log.size(), req_in_low_max, rsp_low_max));
    if (req_in_low_max > 40) begin
        fail($sformatf("scenario 6: req_in_tready low %0d cycles in a row, bound 40", req_in_low_max));
    end
    if (rsp_low_max > 1) begin
        fail($sformatf("scenario 6: rsp_in_tready low %0d cycles in a row, expected one cycle a gap", rsp_low_max));
    end
    if (gap_log.size() == 0) begin
        fail("scenario 6: no forced gap in 5,000 cycles of lookups");
    end
    go_quiet();
    wait_sweep();
    check_counters(12);
    go_busy();
endtask

// Scenario 7. After a core reset the first requests of streams 0, 4, .. 60
// all go to table bank 0 while lookups hold it, so no more than four
// inserts can pass the buffer before a gap lets one drain.
task automatic scenario_one_bank_buffer();
    bit [63:0] mask;
    int start;
    int out;
    int idle;
    bit held;
    mask = cfg_on;
    for (int s = 32; s < 64; s += 4) begin
        write_context(s, key_plan[s], 0);
        mask[s] = 1;
    end
    set_configured(mask);
    wait_quiet();
    drain_issued();
    pulse_core_reset(8);
    wait_ready();
    fill_on(1, 0);
    tick(8);
    gap_log.delete();
    rsp_open_cycles = 0;
    gap_logging = 1;
    start = int'(cyc);
    held = 0;
    for (int k = 0; k < 16; k++) begin
        send_request(4 * k, 1);
    end
    out = 0;
    while (out < 16 && int'(cyc) - start < 2000) begin
        tick(1);
        out = 0;
        for (int k = 0; k < 16; k++) begin
            out += issued[4 * k].size();
        end
        idle = (int'(cyc) - start) - int'(rsp_open_cycles);
        if (out > 4 + idle) begin
            fail($sformatf("scenario 7: %0d bank-0 inserts left with %0d idle lookup cycles, at most 4 can be buffered", out, idle));
        end
        held |= req_in_tvalid && !req_in_tready;
    end
    fill_off();
    gap_logging = 0;
    if (!held) begin
        fail("scenario 7: req_in_tready never fell with sixteen headers for one full bank");
    end
    for (int k = 0; k < 16; k++) begin
        answer_issued(4 * k);
    end
    go_quiet();
    for (int k = 0; k < 16; k += 5) begin
        check_counters(4 * k);
    end
    check_overrun();
    note($sformatf("scenario 7: sixteen bank-0 inserts in %0d cycles, %0d forced gaps", int'(cyc) - start, gap_log.size()));
    go_busy();
endtask

// ---------------------------------------------------------------- reservations at the ports

// wait for the first forced gap, so that the sweeper's next one is at least
// 64 cycles away
task automatic wait_forced_gap(int limit = 40);
    int n;
    n = 0;
    gap_log.delete();
    gap_logging = 1;
    while (gap_log.size() == 0 && n < limit) begin
        tick(1);
        n++;
    end
    gap_logging = 0;
endtask

// Lookups hold table bank 0 in every cycle, so its write buffer drains only
// in cycles without one. From an empty buffer exactly four bank-0 headers
// leave before the first such cycle, and the fifth waits in the stamp stage
// with req_in_tready low. The sweeper's gap is let pass first, because a
// drain in it would add a fifth before the buffer's own gap.
task automatic bank_reservation();
    int streams [$];
    int start;
    int out;
    int idle;
    int first_idle;
    int out_at_idle;
    bit held;
    bit over;
    for (int s = 16; s < 28; s++) begin
        align_stream(s, 4, (4 - (s & 3)) & 3);
        streams.push_back(s);
    end
    go_busy();
    fill_on(1, 0);
    tick(8);
    wait_forced_gap();
    tick(2);

    gap_log.delete();
    rsp_open_cycles = 0;
    gap_logging = 1;
    start = int'(cyc);
    foreach (streams[k]) begin
        send_request(streams[k], 1);
    end
    out = 0;
    first_idle = -1;
    out_at_idle = -1;
    held = 0;
    over = 0;
    while (out < streams.size() && int'(cyc) - start < 2000) begin
        tick(1);
        out = 0;
        foreach (streams[k]) begin
            out += issued[streams[k]].size();
        end
        idle = (int'(cyc) - start) - int'(rsp_open_cycles);
        if (out > 4 + idle && !over) begin
            fail($sformatf("bank reservation: %0d bank-0 inserts left with %0d idle lookup cycles, at most 4 can be buffered", out, idle));
            over = 1;
        end
        if (idle == 0) begin
            held |= req_in_tvalid && !req_in_tready && !req_out_tvalid;
        end else if (first_idle < 0) begin
            first_idle = int'(cyc) - start;
            out_at_idle = out;
        end
    end
    fill_off();
    gap_logging = 0;

    if (out < streams.size()) begin
        fail($sformatf("bank reservation: %0d of %0d bank-0 headers left in 2,000 cycles", out, streams.size()));
    end
    if (first_idle < 12) begin
        fail($sformatf("bank reservation: bank 0 was idle %0d cycles after the headers started, too soon to judge the buffer", first_idle));
    end else if (out_at_idle != 4) begin
        fail($sformatf("bank reservation: %0d bank-0 headers left before the first idle cycle of bank 0 (%0d cycles in), expected 4", out_at_idle, first_idle));
    end
    if (!held) begin
        fail("bank reservation: req_in_tready never fell with req_out_ empty while bank 0's buffer was full");
    end
    note($sformatf("bank reservation: %0d bank-0 headers before the first idle cycle (%0d cycles in), all %0d out after %0d cycles with %0d idle", out_at_idle, first_idle, streams.size(), int'(cyc) - start, idle));
    foreach (streams[k]) begin
        answer_issued(streams[k]);
    end
    go_quiet();
    for (int k = 0; k < streams.size(); k += 4) begin
        check_counters(streams[k]);
    end
    go_busy();
endtask

// a PASS or CORRUPT record leaving on vrd_ in this cycle, whose mismatch add
// takes the statistics port
function automatic bit matched_record();
    return vrd_valid && vrd_ready && (int'(vrd_data[63:62]) == PASS || int'(vrd_data[63:62]) == CORRUPT);
endfunction

// Stream 20 has every slot live and timeout 0, so each of its inserts adds
// one pending loss. CORRUPT responses of streams 21 to 24 keep the
// statistics port busy, so no flush can fold the count until the response
// path leaves a gap. The pending losses and the held headers of the stream
// count together against the 4-bit count, so exactly 15 headers leave while
// the port stays busy, and the sixteenth waits in the stamp stage with
// req_in_tready low. A verdict cycle without a matched record is a port
// cycle open to a flush, and it ends the window.
task automatic loss_reservation(output bit judged_once);
    request_info answers [$];
    int first_record;
    int first_out;
    int window_end;
    int out;
    int out_at_end;
    bit matched;
    bit held;
    bit open;
    bit over;
    judged_once = 0;
    for (int i = 0; i < 16; i++) begin
        send_request(20, 1);
    end
    for (int s = 21; s <= 24; s++) begin
        for (int i = 0; i < 16; i++) begin
            send_request(s, 1);
        end
    end
    wait_quiet();
    issued[20].delete();
    for (int i = 0; i < 16; i++) begin
        for (int s = 21; s <= 24; s++) begin
            answers.push_back(take_issued(s));
        end
    end

    // responses first, and the burst once the sweeper's gap has passed the verdict
    foreach (answers[i]) begin
        rsp_q.push_back(response_to(answers[i], 1, 0, 1 + rnd(8)));
    end
    first_record = -1;
    first_out = -1;
    window_end = -1;
    out_at_end = -1;
    held = 0;
    open = 0;
    over = 0;
    for (int n = 0; n < 48 && !open; n++) begin
        tick(1);
        matched = matched_record();
        if (matched && first_record < 0) begin
            first_record = int'(cyc);
        end
        open = first_record >= 0 && !matched;
    end
    for (int i = 0; i < 24; i++) begin
        send_request(20, 1);
    end
    out = 0;
    for (int n = 0; n < 2000 && out < 24; n++) begin
        tick(1);
        out = issued[20].size();
        matched = matched_record();
        if (out > 0 && first_out < 0) begin
            first_out = int'(cyc);
        end
        if (first_out >= 0 && window_end < 0) begin
            if (!matched) begin
                window_end = int'(cyc);
                out_at_end = out;
            end else begin
                held |= req_in_tvalid && !req_in_tready && !req_out_tvalid;
                if (out > 15 && !over) begin
                    fail($sformatf("loss reservation: %0d headers of stream 20 left with every earlier one evicting and the statistics port busy, at most 15 fit the pending-loss count", out));
                    over = 1;
                end
            end
        end
    end
    if (out < 24) begin
        fail($sformatf("loss reservation: %0d of 24 headers of stream 20 left in 2,000 cycles", out));
    end

    // The count cannot fill within 20 cycles of the first insert, so a
    // shorter window says nothing and the run is repeated.
    if (first_out >= 0 && window_end >= first_out + 20) begin
        judged_once = 1;
        if (out_at_end != 15) begin
            fail($sformatf("loss reservation: %0d headers of stream 20 left while the statistics port was busy (%0d cycles from the first), expected 15", out_at_end, window_end - first_out));
        end
        if (!held) begin
            fail("loss reservation: req_in_tready never fell with req_out_ empty while stream 20's pending-loss count was full");
        end
        note($sformatf("loss reservation: %0d headers of stream 20 left in the %0d cycles that the statistics port stayed busy after the first", out_at_end, window_end - first_out));
    end else begin
        note("loss reservation: the statistics port did not stay busy for 20 cycles after the first header of stream 20 left, so this run is not judged");
    end
    go_quiet();
    check_counters(20);
    check_counters(21);
    check_overrun();
    clear_overrun(20);
    answer_issued(20);
    go_quiet();
    go_busy();
endtask

task automatic reservations_at_ports();
    bit judged_once;
    bank_reservation();
    judged_once = 0;
    for (int attempt = 0; attempt < 3 && !judged_once; attempt++) begin
        loss_reservation(judged_once);
    end
    if (!judged_once) begin
        fail("loss reservation: the statistics port never stayed busy for 20 cycles after the first insert, so the pending-loss hold was not judged");
    end
endtask

// ---------------------------------------------------------------- 9. one bank

task automatic test_one_bank();
    int fill [64];
    start_run(64'h0000_0000_FFFF_FFFF, 0);

    // one-beat responses on histogram bank 0 every cycle, read under them
    auto_respond = 1;
    rsp_hold = 1;
    for (int i = 0; i < 8 * 80; i++) begin
        send_request(4 * (i % 8), 1);
    end
    while (rsp_q.size() < 32) begin
        tick(1);
    end
    rsp_hold = 0;
    for (int i = 0; i < 16; i++) begin
        racing_read(hist_addr(4 * (i % 8), 0));
    end
    go_quiet();
    for (int s = 0; s < 32; s += 4) begin
        check_counters(s);
    end
    drain_issued();
    auto_respond = 0;

    // fill table bank 0: lookups hold the bank while inserts queue for it
    go_busy();
    for (int round = 0; round < 3; round++) begin
        request_info bank0 [$];
        // bring every stream to a sequence whose insert lands in bank 0,
        // keeping one bank-0 entry of each stream to look up
        for (int s = 0; s < 32; s++) begin
            fill[s] = (4 - ((seq_next[s] + s) % 4)) % 4;
            if (round == 0) begin
                fill[s] += 4;
            end
            for (int i = 0; i < fill[s]; i++) begin
                send_request(s, 1);
            end
        end
        wait_quiet();
        for (int s = 0; s < 32; s++) begin
            while (issued[s].size() > 0) begin
                request_info r;
                r = issued[s].pop_front();
                if (((r.seq + s) % 4) == 0) begin
                    bank0.push_back(r);
                end else begin
                    rsp_q.push_back(response_to(r));
                end
            end
        end
        wait_quiet();
        foreach (bank0[i]) begin
            rsp_q.push_back(response_to(bank0[i]));
        end
        tick(6);
        for (int s = 0; s < 32; s++) begin
            send_request(s, 1);
        end
        wait_quiet();
    end
    for (int s = 0; s < 32; s++) begin
        while (issued[s].size() > 0) begin
            rsp_q.push_back(response_to(issued[s].pop_front()));
        end
    end
    go_quiet();
    for (int s = 1; s < 32; s += 5) begin
        check_counters(s);
    end
    check_overrun();

    // counterexample scenarios 3, 6 and 7
    drain_issued();
    go_busy();
    scenario_drain_reuse();
    scenario_starved_drain();
    scenario_one_bank_buffer();
    reservations_at_ports();
endtask

// ---------------------------------------------------------------- 10. losses and timeouts

task automatic test_losses();
    request_info r;
    int bank_streams;
    start_run(64'h0000_0000_0000_01FF, 0);
    for (int s = 0; s < 4; s++) begin
        write_context(s, key_plan[s], 30);
    end
    write_context(8, key_plan[8], 200);

    // half answered at once, half never
    for (int round = 0; round < 16; round++) begin
        for (int s = 0; s < 8; s++) begin
            send_request(s, 1 + rnd(2));
        end
    end
    for (int s = 0; s < 8; s++) begin
        wait_issued(s, 16);
        for (int i = 0; i < 16; i++) begin
            r = take_issued(s);
            if (chance(50)) begin
                rsp_q.push_back(response_to(r, 1 + rnd(2)));
            end
        end
    end
    wait_quiet();
    // early losses, if any, only of entries already past their timeout
    for (int s = 0; s < 4; s++) begin
        check_counters(s);
    end
    quiet_ns = $realtime;
    tick(int'(32.0 * tick_ns / period_ns));
    wait_sweep();
    for (int s = 0; s < 8; s++) begin
        check_counters(s);
    end

    // an insert replaces a buffered insert of the same slot while lookups
    // hold the bank: stream 8, sequences 0 and 16 in table bank 0
    go_busy();
    for (int s = 16; s < 32; s++) begin
        write_context(s, key_plan[s], 0);
    end
    set_configured(64'h0000_0000_FFFF_01FF);
    for (int s = 16; s < 32; s++) begin
        for (int i = 0; i < 8; i++) begin
            send_request(s, 1);
        end
    end
    wait_quiet();
    bank_streams = 0;
    for (int s = 16; s < 32; s++) begin
        while (issued[s].size() > 0) begin
            r = issued[s].pop_front();
            if (((r.seq + s) % 4) == ((seq_next[8] + 8) % 4)) begin
                rsp_q.push_back(response_to(r));
                bank_streams++;
            end else begin
                push_late(response_to(r), 400);
            end
        end
    end
    tick(4);
    for (int i = 0; i < 17; i++) begin
        send_request(8, 1);
    end
    wait_issued(8, 17);
    for (int i = 0; i < 17; i++) begin
        rsp_q.push_back(response_to(take_issued(8)));
    end
    go_quiet();
    check_counters(8);
    check_overrun();
    wait_sweep();
    check_counters(8);

    // Expiry under load. A response every cycle keeps the context port busy,
    // so the sweeper moves only through the gaps that it asks for. Each of
    // its accesses then waits at most 16 refusals and a gap, and we allow 24
    // cycles an access over two sweeps of 64 stream visits and the probes.
    begin
        logic [31:0] v;
        int load_cycles;
        go_busy();
        drain_issued();
        for (int i = 0; i < 4; i++) begin
            send_request(0, 1);
        end
        wait_issued(0, 4);
        drain_issued();
        load_cycles = int'(32.0 * tick_ns / period_ns) + 2 * (64 + 16) * 24;
        auto_respond = 1;
        rsp_hold = 1;
        for (int i = 0; i < load_cycles + 400; i++) begin
            send_request(16 + (i % 16), 1);
        end
        while (rsp_q.size() < 32) begin
            tick(1);
        end
        rsp_hold = 0;
        tick(load_cycles);
        reg_read(loss_addr(0), v);
        if (longint'(v) != loss_model[0] + 4) begin
            fail($sformatf("loss counter of stream 0 reads %0d under load, %0d cycles after 4 entries expired, expected %0d", v, load_cycles, loss_model[0] + 4));
        end
        for (int q = 0; q < slot_count; q++) begin
            if (slot_valid[0][q]) begin
                slot_valid[0][q] = 0;
                loss_model[0]++;
            end
        end
        go_quiet();
        auto_respond = 0;
    end

    sweep_every_stream();
    for (int i = 0; i < 3; i++) begin
        sweep_next_stream(10 + 21 * i);
    end
    pause_in_timeout_read();
endtask

// Stream 63 alone is configured, so after a core reset the walk spends a
// cycle on each of streams 0 to 62 and reaches 63 about 64 cycles after the
// block opens. Headers of the unconfigured stream 0 then hold the context
// port, so the timeout read of 63 waits for a gap, and a ts reset lands in
// that wait. Slot 15 holds an entry when the pause begins and slot 0 gets
// one during it. The walk picks its slot only once time is valid again, so
// slot 0 comes first and its entry, expired by then, is retired within a
// few cycles. A walk that picked slot 15 during the pause would pass slot 0
// until its next visit, and the response below would still match.
task automatic pause_in_timeout_read();
    request_info late;
    record_t record;
    longint unsigned loss;
    int open;
    int closed;
    int again;
    int early;
    go_busy();
    write_context(63, key_plan[63], 1);
    set_configured(64'h8000_0000_0000_0000);
    wait_quiet();
    drain_issued();
    pulse_core_reset(8);
    wait_open(open);

    // slots 0 to 15 filled and all but 15 answered; seq 16 waits in req_out_
    req_out_block = 1;
    req_out_credit = 16;
    for (int i = 0; i < 17; i++) begin
        send_request(63, 1);
    end
    wait_issued(63, 16);
    for (int i = 0; i < 15; i++) begin
        rsp_q.push_back(response_to(take_issued(63)));
    end
    void'(take_issued(63));
    while (rsp_q.size() > 0 || rsp_have) begin
        tick(1);
    end
    if (int'(cyc) > open + 56) begin
        fail($sformatf("pause in a timeout read: traffic took until %0d cycles after the opening", int'(cyc) - open));
    end

    // headers on every cycle, then the pause
    gap_log.delete();
    gap_logging = 1;
    fill_on(0, 0);
    while (int'(cyc) < open + 70) begin
        tick(1);
    end
    closed = 0;
    fork
        pulse_ts_reset(4);
        begin
            while (rsp_in_tready) begin
                tick(1);
            end
            closed = int'(cyc);
            fill_off();
        end
    join
    gap_logging = 0;
    early = 0;
    foreach (gap_log[i]) begin
        early += gap_log[i] < closed;
    end
    if (early != 0) begin
        fail($sformatf("pause in a timeout read: %0d forced gaps before the pause, so the read of stream 63 may have ended before it", early));
    end

    // seq 16 enters slot 0 during the pause
    tick(8);
    req_out_block = 0;
    wait_issued(63, 1);
    late = take_issued(63);
    wait_open(again);
    if (late.out_cycle >= again) begin
        fail($sformatf("pause in a timeout read: seq %0d inserted %0d cycles after the block opened again", late.seq, late.out_cycle - again));
    end
    rsp_at(response_to(late), again + 30);
    wait_record(63, late.seq, record);
    if (record.status != UNKNOWN) begin
        fail($sformatf("pause in a timeout read: seq %0d, inserted in slot 0 during the pause, got %s 30 cycles after time was valid again, expected UNKNOWN", late.seq, status_name(record.status)));
    end
    go_quiet();
    wait_sweep();
    read_loss(63, loss);
    if (loss != 2) begin
        fail($sformatf("pause in a timeout read: LOSS(63) reads %0d, expected 2", loss));
    end
    check_counters(63, 1);
    note($sformatf("pause in a timeout read: pause %0d cycles after the opening, seq %0d inserted %0d cycles into it", closed - open, late.seq, late.out_cycle - closed));
    go_busy();
endtask

// Streams are swept in order. Stream a holds one expired entry, in slot 15,
// and stream a + 1 four, in slots 0 to 3, so once a's entry is retired
// those four follow within the visit of a + 1. We allow 4 cycles for the
// visit and 8 a probe, as for an idle sweep.
task automatic sweep_next_stream(int a);
    int b;
    int n;
    logic [31:0] v;
    b = a + 1;

    // every slot of both streams free, then a at slot 15 and b at slot 0
    write_context(a, key_plan[a], 0);
    write_context(b, key_plan[b], 0);
    go_busy();
    for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 16; i++) begin
            send_request(a + k, 1);
        end
        wait_issued(a + k, 16);
        answer_issued(a + k);
    end
    wait_quiet();
    align_stream(a, 16, 15);
    align_stream(b, 16, 0);
    write_context(a, key_plan[a], 1);
    write_context(b, key_plan[b], 1);
    clear_loss(a);
    clear_loss(b);

    for (int i = 0; i < 4; i++) begin
        send_request(b, 1);
    end
    wait_issued(b, 4);
    send_request(a, 1);
    wait_issued(a, 1);
    drain_issued();
    go_quiet();
    tick(ticks_to_cycles(4.0));
    n = 0;
    do begin
        reg_read(loss_addr(a), v);
        n++;
    end while (v == 0 && n < 400);
    tick(4 + 4 * 8);
    reg_read(loss_addr(b), v);
    if (v != 4) begin
        fail($sformatf("sweep: stream %0d reads %0d losses after stream %0d's entry was retired, expected its 4 expired entries", b, v, a));
    end
    wait_sweep();
    check_loss(a);
    check_loss(b);
endtask

// Every expired entry is retired, whatever the pattern of live slots. Each
// stream gets a random timeout, 0 for some, and a random number of requests
// that are never answered, so streams with and without live slots, timed or
// not, follow each other in the sweeper's walk in many orders.
task automatic sweep_every_stream();
    drain_issued();
    for (int s = 0; s < stream_count; s++) begin
        write_context(s, key_plan[s], chance(25) ? 0 : 1 + rnd(8));
    end
    set_configured('1);
    for (int round = 0; round < 3; round++) begin
        go_busy();
        for (int i = 0; i < 160; i++) begin
            send_request(rnd(64), 1);
        end
        go_quiet();
        wait_sweep();
        for (int s = 0; s < stream_count; s++) begin
            check_loss(s);
        end
        drain_issued();
    end
    check_overrun();
endtask

// ---------------------------------------------------------------- 11, 12. random

task automatic test_random();
    bit [63:0] mask;
    int mode;
    logic [31:0] v;
    mode = (seed % 2);
    mask = {$urandom, $urandom} | {$urandom, $urandom};
    mask[0] = 1;
    start_run(mask, 0);
    for (int i = 0; i < 6; i++) begin
        int s;
        s = rnd(64);
        if (mask[s]) begin
            write_context(s, key_plan[s], (i < 3) ? 40 + rnd(40) : 20000);
        end
    end
    auto_respond = 1;
    auto_beats_max = (mode == 0) ? 4 : 8;
    auto_keep_pct = 40;
    auto_corrupt_pct = 25;
    auto_drop_pct = 8;
    auto_dup_pct = 6;
    auto_late_pct = 15;
    auto_late_cycles = 150;
    req_gap_pct = 15;
    rsp_gap_pct = 15;
    req_out_ready_pct = 85;
    vrd_ready_pct = 80;
    for (int i = 0; i < 300; i++) begin
        int s;
        int n;
        s = rnd(64);
        n = (mode == 1 && chance(5)) ? 16 + rnd(48) : 1 + rnd(6);
        send_request(s, n, rnd(4));
        if (chance(5)) begin
            rsp_q.push_back(stray_response(rnd(64), 1 + rnd(4), rnd(3)));
        end
        if (chance(3)) begin
            rsp_q.push_back(make_response(s, rnd(1 << 24), ts_at($realtime) - 32'd5, epoch, key_plan[s], (mode == 1) ? 20 + rnd(40) : 1 + rnd(8), rnd(4), rnd(5)));
        end
        if (i % 50 == 25) begin
            racing_read(hist_addr(rnd(64), 0));
        end
    end
    req_out_ready_pct = 100;
    vrd_ready_pct = 100;
    go_quiet();
    wait_sweep();
    for (int i = 0; i < 6; i++) begin
        check_counters(rnd(64));
    end
    check_overrun();
    reg_read(REG_STATUS, v);
endtask

// ---------------------------------------------------------------- dispatch

task automatic run_test();
    case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "table_races": test_table_races();
        "req_out_hold": test_req_out_hold();
        "eviction_storm": test_eviction_storm();
        "resets": test_resets();
        "reset_crossing": test_reset_crossing();
        "axil": test_axil();
        "one_bank": test_one_bank();
        "losses": test_losses();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
endtask
