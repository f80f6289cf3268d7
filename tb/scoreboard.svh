// Reference state of the block as seen from its ports, and the checks

// register map
localparam logic [13:0] REG_ID = 14'h0000;
localparam logic [13:0] REG_STATUS = 14'h0004;
localparam logic [13:0] REG_CONFIGURED_LO = 14'h0010;
localparam logic [13:0] REG_CONFIGURED_HI = 14'h0014;
localparam logic [13:0] REG_OVERRUN_LO = 14'h0018;
localparam logic [13:0] REG_OVERRUN_HI = 14'h001C;
localparam logic [13:0] REG_KEY0 = 14'h0020;
localparam logic [13:0] REG_TIMEOUT = 14'h0030;
localparam logic [13:0] REG_CTX_WRITE = 14'h0034;

function automatic logic [13:0] hist_addr(int s, int b);
    return 14'(32'h1000 + 64 * s + 4 * b);
endfunction

function automatic logic [13:0] mismatch_addr(int s);
    return 14'(32'h2000 + 8 * s);
endfunction

function automatic logic [13:0] loss_addr(int s);
    return 14'(32'h2004 + 8 * s);
endfunction

// Loop bounds are variables so that the compiler keeps these loops rolled.
int stream_count = 64;
int slot_count = 16;

// configuration
bit [63:0] cfg_on = '0;
bit [63:0] cfg_unsure = '0;
logic [127:0] key_now [64];
logic [127:0] key_alt [64];
bit [63:0] key_unsure = '0;
int unsigned timeout_now [64];
logic [127:0] staged_key = '0;
logic [31:0] staged_timeout = '0;
logic [127:0] key_plan [64];

// table and sequence counters
int seq_next [64];
bit slot_valid [64][16];
int slot_seq [64][16];
real slot_lo [64][16];
real slot_hi [64][16];
int epoch = 0;

// counters
longint unsigned hist_model [64][16];
longint unsigned mism_model [64];
longint unsigned loss_model [64];
bit [63:0] overrun_model = '0;
bit [63:0] overrun_maybe = '0;

// stamped requests, oldest first
request_info issued [64][$];

// sweep time: traffic stops at quiet_ns
real quiet_ns = 1.0e18;

// a stream's configured bit may be in either state until cfg_settle_ns
real cfg_settle_ns [64];

// key that each stream's last record was judged with: 1 for the alternate
bit [63:0] chose_alt_key = '0;

// matched bin-0 records of one stream, for a clear racing updates
int log_stream = -1;
int log_hs [$];
int log_rec [$];

// responses made when a stamped request leaves on req_out_
int auto_respond = 0;
int auto_beats_max = 1;
int auto_corrupt_pct = 0;
int auto_keep_pct = 0;
int auto_drop_pct = 0;
int auto_dup_pct = 0;
int auto_late_pct = 0;
int auto_late_cycles = 200;
bit [63:0] auto_skip = '0;

typedef struct {
    stream_packet packet;
    int due;
} late_t;
late_t late_q [$];

function automatic int sat16(longint unsigned v);
    return (v > 65535) ? 65535 : int'(v);
endfunction

function automatic longint unsigned sat32(longint unsigned v);
    return (v > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : v;
endfunction

// ---------------------------------------------------------------- packets

function automatic logic [63:0] keep_pattern(int style, int beat, int nbeats);
    logic [63:0] k;
    k = '1;
    case (style)
        1: begin
            if (beat == nbeats - 1 && nbeats > 1) begin
                k = 64'hFFFF_FFFF_FFFF_FFFF >> rnd(64);
            end
        end
        2: begin
            k = {$urandom, $urandom};
        end
        3: begin
            if (beat > 0 && chance(30)) begin
                k = '0;
            end else begin
                k = {$urandom, $urandom} | {$urandom, $urandom};
            end
        end
        default: k = '1;
    endcase
    if (beat == 0) begin
        k[7:0] = 8'hFF;
    end
    return k;
endfunction

function automatic stream_packet make_request(int s, int nbeats, int keep_style = 0);
    stream_packet p = new;
    p.stream = s;
    p.nbeats = nbeats;
    for (int b = 0; b < nbeats; b++) begin
        p.data.push_back(rnd512());
        p.keep.push_back(keep_pattern(keep_style, b, nbeats));
    end
    return p;
endfunction

// response built from a header and the stream key, with `flips` random bits
// inverted outside the header word
function automatic stream_packet make_response(int s, int seq, logic [31:0] hdr_time, int ep, logic [127:0] key, int nbeats, int keep_style, int flips);
    stream_packet p = new;
    logic [127:0] seed_words;
    logic [511:0] d;
    logic [511:0] m;
    logic [63:0] k;
    int b;
    int bit_index;
    p.stream = s;
    p.seq = seq;
    p.hdr_time = hdr_time;
    p.epoch = ep;
    p.nbeats = nbeats;
    seed_words = payload_seed(key, 6'(s), 24'(seq));
    for (int i = 0; i < nbeats; i++) begin
        d = payload_beat(seed_words, i);
        // bits 63:62 of the header are not checked
        if (i == 0) begin
            d[63:0] = {2'($urandom), 6'(s), 24'(seq), hdr_time};
        end
        k = keep_pattern(keep_style, i, nbeats);
        m = keep_mask(k);
        d = (d & m) | (rnd512() & ~m);
        p.data.push_back(d);
        p.keep.push_back(k);
    end
    for (int i = 0; i < flips; i++) begin
        b = rnd(nbeats);
        bit_index = rnd(512);
        if (b == 0 && bit_index < 64) begin
            bit_index += 64;
        end
        p.data[b][bit_index] = ~p.data[b][bit_index];
    end
    return p;
endfunction

function automatic stream_packet fill_packet();
    int s;
    int seq;
    s = fill_stream;
    // far ahead of the stream's counter, so no entry can hold it
    seq = ((seq_next[s] + 8192) & ~3) + ((fill_bank - s) & 3) + 4 * int'(fill_count % 1024);
    fill_count++;
    return make_response(s, seq & 24'hFF_FFFF, ts_at($realtime) - 32'd2, epoch, key_now[s], 1, 0, 0);
endfunction

function automatic int count_mismatch(stream_packet p, logic [127:0] key);
    logic [127:0] seed_words;
    logic [511:0] diff;
    int n;
    n = 0;
    seed_words = payload_seed(key, 6'(p.stream), 24'(p.seq));
    for (int b = 0; b < p.nbeats; b++) begin
        diff = (p.data[b] ^ payload_beat(seed_words, b)) & keep_mask(p.keep[b]);
        if (b == 0) begin
            diff[63:0] = '0;
        end
        n += $countones(diff);
    end
    return n;
endfunction

function automatic stream_packet response_to(request_info r, int nbeats = 1, int keep_style = 0, int flips = 0);
    return make_response(r.stream, r.seq, r.hdr_time, r.epoch, key_now[r.stream], nbeats, keep_style, flips);
endfunction

// ---------------------------------------------------------------- sweep and expiry

// An entry cannot be retired before now - send time exceeds the timeout, and
// the two time samples are one crossing apart, so it is safe until timeout
// ticks minus one core period after its insert.
function automatic bit cfg_open(int s);
    return cfg_unsure[s] || $realtime < cfg_settle_ns[s];
endfunction

function automatic bit expiry_safe(int s, real lo, real t);
    int unsigned timeout;
    timeout = timeout_now[s];
    if (timeout == 0 || (!cfg_on[s] && !cfg_unsure[s])) begin
        return 1;
    end
    return t <= lo + real'(timeout) * tick_ns - period_ns;
endfunction

// Sweep bound with the ports idle: the sweeper visits 64 streams, a
// configured one costs a context read and a timed one a probe a valid slot.
// We allow 4 cycles a stream visit and 8 a probe, over two sweeps, since an
// entry can expire just after the sweeper passed it.
function automatic real sweep_idle_ns();
    int probes;
    probes = 0;
    for (int s = 0; s < stream_count; s++) begin
        if (cfg_on[s] && timeout_now[s] != 0) begin
            for (int q = 0; q < slot_count; q++) begin
                probes += slot_valid[s][q];
            end
        end
    end
    return real'(2 * (64 * 4 + probes * 8) + 64) * period_ns;
endfunction

function automatic bit expiry_sure(int s, real hi, real t);
    int unsigned timeout;
    real expire;
    timeout = timeout_now[s];
    if (timeout == 0 || !cfg_on[s] || cfg_unsure[s]) begin
        return 0;
    end
    expire = hi + real'(timeout + 2) * tick_ns;
    if (ts_rise_ns > hi) begin
        expire += ts_rise_ns - ts_fall_ns + 80.0 * period_ns;
    end
    if (quiet_ns > 1.0e17) begin
        return 0;
    end
    return t >= ((expire > quiet_ns) ? expire : quiet_ns) + sweep_idle_ns();
endfunction

// 0 safe, 1 open, 2 surely retired
function automatic int expiry_state(int s, int q, real t);
    if (expiry_safe(s, slot_lo[s][q], t)) begin
        return 0;
    end
    if (expiry_sure(s, slot_hi[s][q], t)) begin
        return 2;
    end
    return 1;
endfunction

// retire every entry that the sweeper has surely taken by time t
function automatic void settle_expiry(real t);
    for (int s = 0; s < stream_count; s++) begin
        for (int q = 0; q < slot_count; q++) begin
            if (slot_valid[s][q] && expiry_state(s, q, t) == 2) begin
                slot_valid[s][q] = 0;
                loss_model[s]++;
            end
        end
    end
endfunction

// ---------------------------------------------------------------- requests

task automatic stamp_check(out_beat_t e, logic [63:0] hdr);
    int s;
    int seq;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] stamp;
    real t_out;
    request_info r;
    s = e.stream;
    t_out = next_edge_ns();
    if (hdr == e.data[63:0] && (!cfg_on[s] || cfg_open(s))) begin
        return;
    end
    if (!cfg_on[s] && !cfg_open(s)) begin
        fail($sformatf("req_out: header of unconfigured stream %0d changed to %h", s, hdr));
        return;
    end
    if (hdr == e.data[63:0]) begin
        fail($sformatf("req_out: header of configured stream %0d left unstamped", s));
        return;
    end
    seq = int'(hdr[55:32]);
    stamp = hdr[31:0];
    if (hdr[63:62] != 2'b00 || int'(hdr[61:56]) != s) begin
        fail($sformatf("req_out: stamped header %h, expected stream %0d", hdr, s));
    end
    if (seq != seq_next[s]) begin
        fail($sformatf("req_out: stream %0d stamped sequence %0d, expected %0d", s, seq, seq_next[s]));
    end
    lower = ts_at(e.t_in) - 32'd3;
    upper = ts_at(t_out);
    if ((stamp - lower) > (upper - lower)) begin
        fail($sformatf("req_out: stream %0d seq %0d stamped time %h outside ts_time %h..%h", s, seq, stamp, lower, upper));
    end
    seq_next[s] = (seq + 1) & 24'hFF_FFFF;
    requests_seen++;
    r = new;
    r.stream = s;
    r.seq = seq;
    r.out_cycle = int'(cyc);
    r.hdr_time = stamp;
    r.epoch = epoch;
    r.t_ins_hi = t_out;
    r.t_ins_lo = t_out;
    // an insert while time is invalid takes the held now
    if (ts_pin_low || t_out <= ts_rise_ns + 80.0 * period_ns) begin
        if (t_out >= ts_fall_ns) begin
            r.t_ins_lo = ts_fall_ns - 4.0 * period_ns;
        end
    end
    table_insert(r);
    issued[s].push_back(r);
    if (auto_respond != 0) begin
        respond_auto(r);
    end
endtask

function automatic void race_lookups(int s, int q);
    foreach (vrd_exp_q[i]) begin
        if (vrd_exp_q[i].stream == s && (vrd_exp_q[i].seq & 15) == q && vrd_exp_q[i].match_ok && !vrd_exp_q[i].unknown_ok) begin
            vrd_exp_q[i].unknown_ok = 1;
            vrd_exp_q[i].loss_if_unknown++;
            vrd_exp_q[i].overrun_if_unknown = 1;
        end
    end
    if (exp_have && rsp_exp.stream == s && (rsp_exp.seq & 15) == q && rsp_exp.match_ok && !rsp_exp.unknown_ok) begin
        rsp_exp.unknown_ok = 1;
        rsp_exp.loss_if_unknown++;
        rsp_exp.overrun_if_unknown = 1;
    end
endfunction

function automatic void table_insert(request_info r);
    int s;
    int q;
    int state;
    s = r.stream;
    q = r.seq & 15;
    if (slot_valid[s][q]) begin
        // an eviction or, for an expired entry, a retire: one loss either way
        state = expiry_state(s, q, r.t_ins_hi);
        loss_model[s]++;
        if (state == 0) begin
            overrun_model[s] = 1;
        end else if (state == 1) begin
            overrun_maybe[s] = 1;
        end
    end
    race_lookups(s, q);
    slot_valid[s][q] = 1;
    slot_seq[s][q] = r.seq;
    slot_lo[s][q] = r.t_ins_lo;
    slot_hi[s][q] = r.t_ins_hi;
endfunction

// ---------------------------------------------------------------- responses

// Where the ports leave an order open (a lookup and an insert or retire of
// the same slot in flight together, a key or configured bit changing under
// traffic), the prediction carries each legal outcome with its effect on the
// counters, and the record picks one.
function automatic verdict_expect predict(stream_packet p, real t_hs, int c);
    verdict_expect e = new;
    int s;
    int q;
    s = p.stream;
    q = p.seq & 15;
    e.stream = s;
    e.seq = p.seq;
    e.t_hs = t_hs;
    e.hs_cycle = c;
    e.bound_armed = vrd_clean;
    e.conf_ok = cfg_on[s] || cfg_open(s);
    e.unconf_ok = !cfg_on[s] || cfg_open(s);
    e.expect_latency = p.expect_latency;
    e.mism_a = count_mismatch(p, key_now[s]);
    if (key_unsure[s]) begin
        e.mism_b = count_mismatch(p, key_alt[s]);
        e.mism_b_ok = 1;
    end
    if (e.conf_ok) begin
        if (slot_valid[s][q] && expiry_state(s, q, t_hs) == 2) begin
            slot_valid[s][q] = 0;
            loss_model[s]++;
        end
        if (p.epoch == epoch && slot_valid[s][q] && slot_seq[s][q] == p.seq) begin
            e.match_ok = 1;
            e.t_ins_lo = slot_lo[s][q];
            e.t_ins_hi = slot_hi[s][q];
            if (!cfg_open(s)) begin
                slot_valid[s][q] = 0;
            end else begin
                e.claim_late = 1;
            end
        end else begin
            e.unknown_ok = 1;
        end
    end
    return e;
endfunction

task automatic check_record(verdict_expect e, logic [63:0] rec, real t_rec, int c);
    int status;
    int mism;
    int latency;
    int lat_lo;
    int lat_hi;
    int chosen;
    string tag;
    status = int'(rec[63:62]);
    mism = int'(rec[31:16]);
    latency = int'(rec[15:0]);
    tag = $sformatf("record stream %0d seq %0d (response at cycle %0d)", e.stream, e.seq, e.hs_cycle);
    if (int'(rec[61:56]) != e.stream || int'(rec[55:32]) != e.seq) begin
        fail($sformatf("vrd: record %h out of order, expected stream %0d seq %0d", rec, e.stream, e.seq));
        return;
    end
    if (e.bound_armed && c - e.last_cycle > record_delay_max) begin
        record_delay_max = c - e.last_cycle;
    end
    if (e.bound_armed && c - e.last_cycle > 13) begin
        fail($sformatf("vrd: %s left %0d cycles after its last beat, bound 13", tag, c - e.last_cycle));
    end
    if (status == UNCONFIGURED) begin
        if (!e.unconf_ok) begin
            fail($sformatf("vrd: %s UNCONFIGURED, stream is configured", tag));
        end
        if (mism != 0 || latency != 0) begin
            fail($sformatf("vrd: %s UNCONFIGURED with mismatch %0d latency %0d", tag, mism, latency));
        end
        return;
    end
    if (!e.conf_ok) begin
        fail($sformatf("vrd: %s %s, stream is not configured", tag, status_name(status)));
        return;
    end
    if (mism == sat16(e.mism_a)) begin
        chosen = e.mism_a;
        chose_alt_key[e.stream] = 0;
    end else if (e.mism_b_ok && mism == sat16(e.mism_b)) begin
        chosen = e.mism_b;
        chose_alt_key[e.stream] = 1;
    end else begin
        fail($sformatf("vrd: %s mismatch %0d, expected %0d%s", tag, mism, sat16(e.mism_a), e.mism_b_ok ? $sformatf(" or %0d", sat16(e.mism_b)) : ""));
        chosen = mism;
    end
    if (status == PASS || status == CORRUPT) begin
        if (!e.match_ok) begin
            fail($sformatf("vrd: %s %s, expected UNKNOWN", tag, status_name(status)));
            return;
        end
        if ((status == PASS) != (mism == 0)) begin
            fail($sformatf("vrd: %s %s with mismatch %0d", tag, status_name(status), mism));
        end
        lat_lo = int'($floor((e.t_hs - e.t_ins_hi - period_ns) / tick_ns));
        lat_hi = int'($ceil((t_rec - e.t_ins_lo + period_ns) / tick_ns));
        if (lat_lo < 0) begin
            lat_lo = 0;
        end
        if (e.expect_latency >= 0) begin
            lat_lo = e.expect_latency;
            lat_hi = e.expect_latency;
        end
        if (latency < lat_lo || latency > lat_hi) begin
            fail($sformatf("vrd: %s latency %0d ticks (bin %0d), expected %s", tag, latency, latency_bin(latency), (lat_lo == lat_hi) ? $sformatf("%0d (bin %0d)", lat_lo, latency_bin(lat_lo)) : $sformatf("%0d..%0d", lat_lo, lat_hi)));
        end
        if (e.claim_late && slot_valid[e.stream][e.seq & 15] && slot_seq[e.stream][e.seq & 15] == e.seq) begin
            slot_valid[e.stream][e.seq & 15] = 0;
        end
        hist_model[e.stream][latency_bin(latency)]++;
        if (e.stream == log_stream && latency_bin(latency) == 0) begin
            log_hs.push_back(e.hs_cycle);
            log_rec.push_back(c);
        end
        mism_model[e.stream] += longint'(chosen);
    end else begin
        if (latency != 0) begin
            fail($sformatf("vrd: %s UNKNOWN with latency %0d", tag, latency));
        end
        if (e.unknown_ok) begin
            loss_model[e.stream] += longint'(e.loss_if_unknown);
            if (e.overrun_if_unknown) begin
                overrun_maybe[e.stream] = 1;
            end
        end else if (e.match_ok && !expiry_safe(e.stream, e.t_ins_lo, t_rec)) begin
            // the sweeper retired the entry first: one loss instead of the match
            loss_model[e.stream]++;
        end else begin
            fail($sformatf("vrd: %s UNKNOWN, expected a match", tag));
        end
    end
endtask

// ---------------------------------------------------------------- automatic responses

task automatic push_late(stream_packet p, int delay);
    late_t l;
    l.packet = p;
    l.due = int'(cyc) + delay;
    late_q.push_back(l);
endtask

always @(step_ev) begin
    for (int i = 0; i < late_q.size(); i++) begin
        if (late_q[i].due <= int'(cyc)) begin
            rsp_q.push_back(late_q[i].packet);
            late_q.delete(i);
            i--;
        end
    end
end

task automatic respond_auto(request_info r);
    stream_packet p;
    int nbeats;
    int flips;
    int style;
    if (chance(auto_drop_pct) || auto_skip[r.stream]) begin
        return;
    end
    nbeats = 1 + rnd(auto_beats_max);
    flips = chance(auto_corrupt_pct) ? 1 + rnd(24) : 0;
    style = chance(auto_keep_pct) ? 1 + rnd(3) : 0;
    p = response_to(r, nbeats, style, flips);
    if (chance(auto_late_pct)) begin
        push_late(p, auto_late_cycles + rnd(auto_late_cycles));
    end else begin
        rsp_q.push_back(p);
    end
    if (chance(auto_dup_pct)) begin
        rsp_q.push_back(p);
    end
endtask

// ---------------------------------------------------------------- configuration

task automatic stage_and_write(int s, logic [127:0] key, int unsigned timeout, output logic [1:0] resp);
    axi_txn t;
    logic [31:0] unused;
    for (int i = 0; i < 4; i++) begin
        if (staged_key[32*i +: 32] != key[32*i +: 32]) begin
            reg_write(14'(REG_KEY0 + 4 * i), key[32*i +: 32]);
            staged_key[32*i +: 32] = key[32*i +: 32];
        end
    end
    if (staged_timeout != timeout) begin
        reg_write(REG_TIMEOUT, timeout);
        staged_timeout = timeout;
    end
    // either key may meet a header while the write is on its way
    key_alt[s] = key;
    key_unsure[s] = 1;
    reg_access(1, REG_CTX_WRITE, 32'(s), resp, unused, chance(25) ? 4'(rnd(16)) : 4'hF);
    if (resp == 2'b00) begin
        key_alt[s] = key_now[s];
        key_now[s] = key;
        timeout_now[s] = timeout;
    end
    tick(2);
    key_unsure[s] = 0;
endtask

task automatic write_context(int s, logic [127:0] key, int unsigned timeout);
    logic [1:0] resp;
    stage_and_write(s, key, timeout, resp);
    if (resp != 2'b00) begin
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        fail($sformatf("CTX_WRITE of stream %0d: BRESP %0d, expected OKAY (STATUS then reads %h)", s, resp, status));
    end
endtask

task automatic set_configured(bit [63:0] mask);
    cfg_unsure = cfg_unsure | (mask ^ cfg_on);
    reg_write(REG_CONFIGURED_LO, mask[31:0]);
    reg_write(REG_CONFIGURED_HI, mask[63:32]);
    for (int s = 0; s < stream_count; s++) begin
        if (cfg_unsure[s]) begin
            cfg_settle_ns[s] = $realtime + 16.0 * period_ns;
        end
    end
    cfg_on = mask;
    tick(2);
    cfg_unsure = '0;
endtask

task automatic configure(bit [63:0] mask, int unsigned timeout);
    for (int s = 0; s < stream_count; s++) begin
        if (mask[s]) begin
            write_context(s, key_plan[s], timeout);
        end
    end
    set_configured(mask);
endtask

task automatic wait_ready(int limit = 4000);
    logic [31:0] status;
    int n;
    n = 0;
    do begin
        reg_read(REG_STATUS, status);
        n++;
        if (n * 4 > limit) begin
            fail($sformatf("STATUS %h: core_ready and time_valid not set", status));
            return;
        end
    end while (status[1:0] != 2'b11);
endtask

// ---------------------------------------------------------------- counters

task automatic wait_quiet(int limit = 20000);
    int n;
    n = 0;
    while (req_q.size() > 0 || req_have || out_exp_q.size() > 0 || rsp_q.size() > 0 || rsp_timed_q.size() > 0 || rsp_have || vrd_exp_q.size() > 0 || late_q.size() > 0) begin
        tick(1);
        n++;
        if (n > limit) begin
            fail($sformatf("traffic did not drain: %0d requests, %0d beats, %0d responses, %0d records outstanding", req_q.size(), out_exp_q.size(), rsp_q.size(), vrd_exp_q.size()));
            return;
        end
    end
    tick(24);
endtask

task automatic check_counters(int s, bit all_bins = 0);
    logic [31:0] value;
    int open;
    longint unsigned lo;
    settle_expiry($realtime);
    for (int b = 0; b < slot_count; b++) begin
        if (all_bins || b < 3 || hist_model[s][b] != 0) begin
            reg_read(hist_addr(s, b), value);
            if (longint'(value) != sat32(hist_model[s][b])) begin
                fail($sformatf("histogram stream %0d bin %0d reads %0d, expected %0d", s, b, value, hist_model[s][b]));
                hist_model[s][b] = longint'(value);
            end
        end
    end
    reg_read(mismatch_addr(s), value);
    if (longint'(value) != sat32(mism_model[s])) begin
        fail($sformatf("mismatch counter of stream %0d reads %0d, expected %0d", s, value, mism_model[s]));
        mism_model[s] = longint'(value);
    end
    settle_expiry($realtime);
    open = 0;
    for (int q = 0; q < slot_count; q++) begin
        if (slot_valid[s][q] && expiry_state(s, q, $realtime) == 1) begin
            open++;
        end
    end
    reg_read(loss_addr(s), value);
    lo = loss_model[s];
    if (longint'(value) < sat32(lo) || longint'(value) > sat32(lo + longint'(open))) begin
        fail($sformatf("loss counter of stream %0d reads %0d, expected %0d%s", s, value, lo, open > 0 ? $sformatf(" to %0d", lo + open) : ""));
        loss_model[s] = longint'(value);
    end
endtask

task automatic check_overrun();
    logic [31:0] lo_word;
    logic [31:0] hi_word;
    bit [63:0] got;
    reg_read(REG_OVERRUN_LO, lo_word);
    reg_read(REG_OVERRUN_HI, hi_word);
    got = {hi_word, lo_word};
    if ((got & ~overrun_maybe) != (overrun_model & ~overrun_maybe)) begin
        fail($sformatf("OVERRUN reads %h, expected %h (open %h)", got, overrun_model, overrun_maybe));
    end
    overrun_model = got;
    overrun_maybe = '0;
endtask

// a clear acts whatever its data and strobes
task automatic clear_counters(int s);
    for (int b = 0; b < slot_count; b++) begin
        if (hist_model[s][b] != 0) begin
            reg_write(hist_addr(s, b), $urandom, 4'(rnd(16)));
            hist_model[s][b] = 0;
        end
    end
    reg_write(mismatch_addr(s), $urandom, 4'b0000);
    mism_model[s] = 0;
    reg_write(loss_addr(s), $urandom, 4'b0001);
    loss_model[s] = 0;
endtask

// ---------------------------------------------------------------- resets

task automatic model_core_reset();
    out_exp_q.delete();
    vrd_exp_q.delete();
    exp_have = 0;
    vrd_clean = 0;
    epoch++;
    for (int s = 0; s < stream_count; s++) begin
        seq_next[s] = 0;
        mism_model[s] = 0;
        loss_model[s] = 0;
        for (int q = 0; q < slot_count; q++) begin
            slot_valid[s][q] = 0;
            hist_model[s][q] = 0;
        end
    end
    overrun_model = '0;
    overrun_maybe = '0;
endtask

// core_rst_n low for n core cycles from the next rising edge
task automatic pulse_core_reset(int n = 8);
    core_rst_n = 1'b0;
    core_pin_low = 1;
    core_fall_cyc = int'(cyc);
    req_in_abort();
    rsp_in_abort();
    req_q.delete();
    rsp_q.delete();
    late_q.delete();
    tick(n);
    core_rst_n = 1'b1;
    core_pin_low = 0;
    core_rise_cyc = int'(cyc);
    model_core_reset();
endtask

// cfg_rst_n low for n cfg cycles from the next cfg_clk rising edge
task automatic pulse_cfg_reset(int n = 4);
    int fall;
    cfg_rst_n = 1'b0;
    cfg_pin_low = 1;
    fall = int'(cfg_edges) + 1;
    cfg_fall_edge = fall;
    axi_drop_window = 1;
    axi_abort();
    cfg_unsure = '1;
    while (int'(cfg_edges) < fall + n - 1) begin
        tick(1);
    end
    cfg_rst_n = 1'b1;
    cfg_pin_low = 0;
    cfg_rise_edge = int'(cfg_edges) + 1;
    axi_drop_window = 0;
    cfg_on = '0;
    cfg_unsure = '0;
    for (int s = 0; s < stream_count; s++) begin
        cfg_settle_ns[s] = $realtime + 16.0 * period_ns;
    end
    staged_key = '0;
    staged_timeout = '0;
endtask

// ts_rst_n is asynchronous: it falls at a random point of a core cycle
task automatic pulse_ts_reset(int n = 4);
    #(real'(rnd(880)) / 1000.0 + 0.003);
    ts_rst_n = 1'b0;
    ts_pin_low = 1;
    ts_fall_ns = $realtime;
    ts_fall_cyc = core_clk ? int'(cyc) + 1 : int'(cyc);
    repeat (n) @(posedge ts_clk);
    #(real'(rnd(3000)) / 1000.0 + 0.1);
    ts_rst_n = 1'b1;
    ts_pin_low = 0;
    ts_rise_ns = $realtime;
    ts_rise_cyc = core_clk ? int'(cyc) + 1 : int'(cyc);
endtask

// every reset at its minimum length, falling together
task automatic pulse_all_resets();
    fork
        pulse_core_reset(8);
        pulse_cfg_reset(4);
        begin
            ts_rst_n = 1'b0;
            ts_pin_low = 1;
            ts_fall_ns = $realtime;
            ts_fall_cyc = int'(cyc);
            repeat (4) @(posedge ts_clk);
            #(0.2);
            ts_rst_n = 1'b1;
            ts_pin_low = 0;
            ts_rise_ns = $realtime;
            ts_rise_cyc = core_clk ? int'(cyc) + 1 : int'(cyc);
        end
    join
endtask
