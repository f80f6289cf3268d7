// Stream sources and sinks, AXI4-Lite master and the cycle step

localparam real SAMPLE_NS = 0.05;

bit debug = $test$plusargs("debug");

class stream_packet;
    int stream;
    int seq;
    logic [31:0] hdr_time;
    int nbeats;
    logic [511:0] data [$];
    logic [63:0] keep [$];
    int epoch;
    // exact latency of its record, where the test holds ts_time still
    int expect_latency = -1;
endclass

class request_info;
    int stream;
    int seq;
    logic [31:0] hdr_time;
    real t_ins_lo;
    real t_ins_hi;
    int epoch;
    int out_cycle;
endclass

class verdict_expect;
    int stream;
    int seq;
    bit unconf_ok;
    bit conf_ok;
    bit match_ok;
    bit unknown_ok;
    int mism_a;
    int mism_b;
    bit mism_b_ok;
    real t_ins_lo;
    real t_ins_hi;
    real t_hs;
    int hs_cycle;
    int last_cycle;
    bit bound_armed;
    int loss_if_unknown;
    bit overrun_if_unknown;
    bit claim_late;
    int expect_latency;
endclass

class axi_txn;
    bit write;
    bit pair;
    logic [13:0] read_addr;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    logic [13:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] resp;
    logic [31:0] rdata;
    bit done;
    int addr_cycle;
    int done_cycle;
endclass

typedef struct {
    int stream;
    logic [511:0] data;
    logic [63:0] keep;
    bit first;
    bit last;
    real t_in;
} out_beat_t;

typedef struct {
    int stream;
    int seq;
    int status;
    int mismatch;
    int latency;
    int hs_cycle;
    int cycle;
} record_t;

// a response packet, or a one-cycle gap when nbeats is 0, due at a cycle
typedef struct {
    int at;
    stream_packet packet;
} timed_packet_t;

// request source
stream_packet req_q [$];
stream_packet req_cur;
bit req_have = 0;
int req_beat = 0;
bit req_busy = 0;
int req_gap_pct = 0;
int unsigned req_in_beats = 0;
int unsigned requests_seen = 0;

// request sink
out_beat_t out_exp_q [$];
int req_out_ready_pct = 100;
bit req_out_block = 0;
int unsigned req_out_beats = 0;

// While req_out_block is set, tready still rises for req_out_credit beats
// and for req_out_pulse_cycles cycles from cycle req_out_pulse_at. With
// req_out_stepped, tready drops at the start of every 7 cycles for 0, 1, 2
// and 3 cycles in turn.
int req_out_credit = 0;
int req_out_pulse_at = -1;
int req_out_pulse_cycles = 1;
bit req_out_stepped = 0;

// longest run of cycles with req_in_tvalid high and req_in_tready low
int req_in_low_run = 0;
int req_in_low_max = 0;

// response source
stream_packet rsp_q [$];
stream_packet rsp_cur;
bit rsp_have = 0;
int rsp_beat = 0;
bit rsp_busy = 0;
int rsp_gap_pct = 0;
bit rsp_hold = 0;
int unsigned rsp_in_beats = 0;
int unsigned rsp_idle_cycles = 0;
int unsigned rsp_stall_cycles = 0;
int unsigned responses_sent = 0;
verdict_expect rsp_exp;
bit exp_have = 0;

// directed packets and gaps, in order of their cycle
timed_packet_t rsp_timed_q [$];

// one-beat headers of a stream that find no entry, on one table bank,
// whenever the source has nothing else to send
int fill_stream = -1;
int fill_bank = 0;
int unsigned fill_count = 0;

// rsp_in_tready while gap_logging is set: forced gaps, low runs, handshakes
bit gap_logging = 0;
int gap_log [$];
int rsp_low_run = 0;
int rsp_low_max = 0;
int unsigned rsp_open_cycles = 0;

// verdict sink
verdict_expect vrd_exp_q [$];
int vrd_ready_pct = 100;
bit vrd_block = 0;
bit vrd_clean = 0;
int unsigned records_checked = 0;
int record_delay_max = 0;
record_t record_log [$];

// AXI4-Lite master
axi_txn axi_q [$];
axi_txn axi_cur;
bit axi_have = 0;
bit axi_aw_pend = 0;
bit axi_w_pend = 0;
bit axi_ar_pend = 0;
int axi_ready_pct = 100;
int axi_gap_pct = 0;
bit axi_drop_window = 0;

// reset windows, in core cycles (cfg edges for cfg_rst_n)
bit core_pin_low = 0;
int core_fall_cyc = -100000;
int core_rise_cyc = -100000;
bit ts_pin_low = 0;
int ts_fall_cyc = -100000;
int ts_rise_cyc = -100000;
real ts_fall_ns = -1.0e9;
real ts_rise_ns = -1.0e9;
bit cfg_pin_low = 0;
int cfg_fall_edge = -100000;
int cfg_rise_edge = -100000;

function automatic real next_edge_ns();
    return $realtime - SAMPLE_NS + core_low_ns;
endfunction

// The simulator (Verilator 5.046) misjudges a null test of these handles in the step
// process (the branch is taken with the handle set), so each one has a flag.

// ---------------------------------------------------------------- request source

task automatic req_in_drive();
    if (!req_busy && !req_have && req_q.size() > 0 && !core_pin_low) begin
        req_cur = req_q.pop_front();
        req_have = 1;
        req_beat = 0;
    end
    if (!req_busy && req_have && !chance(req_gap_pct)) begin
        req_busy = 1;
    end
    req_in_tvalid <= req_busy;
    if (req_busy) begin
        req_in_tdata <= req_cur.data[req_beat];
        req_in_tkeep <= req_cur.keep[req_beat];
        req_in_tlast <= (req_beat == req_cur.nbeats - 1);
        req_in_tid <= 6'(req_cur.stream);
    end else begin
        req_in_tdata <= rnd512();
        req_in_tkeep <= 64'($urandom);
        req_in_tlast <= 1'($urandom);
        req_in_tid <= 6'($urandom);
    end
endtask

task automatic req_in_sample();
    out_beat_t b;
    if (req_in_tvalid && !req_in_tready) begin
        req_in_low_run++;
        if (req_in_low_run > req_in_low_max) begin
            req_in_low_max = req_in_low_run;
        end
    end else begin
        req_in_low_run = 0;
    end
    if (req_in_tvalid && req_in_tready) begin
        if (!req_busy) begin
            fail("request source: handshake without a beat");
        end else begin
            b.stream = req_cur.stream;
            b.data = req_cur.data[req_beat];
            b.keep = req_cur.keep[req_beat];
            b.first = (req_beat == 0);
            b.last = (req_beat == req_cur.nbeats - 1);
            b.t_in = next_edge_ns();
            out_exp_q.push_back(b);
            if (debug) begin
                note($sformatf("req_in stream %0d beat %0d of %0d", b.stream, req_beat, req_cur.nbeats));
            end
            req_in_beats++;
            req_busy = 0;
            req_beat++;
            if (req_beat == req_cur.nbeats) begin
                req_have = 0;
            end
        end
    end
endtask

// a core reset ends the packet on the wire; the source restarts with a header
// Only the state is dropped: the beat on the wire was already judged for
// the coming edge, so the next drive takes tvalid low.
task automatic req_in_abort();
    req_busy = 0;
    req_have = 0;
endtask

// ---------------------------------------------------------------- request sink

// Outputs are judged from the fourth cycle on: before that the reset
// synchronizers have not acted on a random power-on state.
bit judged = 0;

function automatic bit in_pulse();
    return req_out_pulse_at >= 0 && int'(cyc) >= req_out_pulse_at && int'(cyc) < req_out_pulse_at + req_out_pulse_cycles;
endfunction

task automatic req_out_drive();
    bit open;
    open = judged && !req_out_block && chance(req_out_ready_pct);
    if (req_out_stepped) begin
        open = judged && (cyc % 7) >= ((cyc / 7) % 4);
    end
    if (judged && req_out_block && (req_out_credit > 0 || in_pulse())) begin
        open = 1;
    end
    req_out_tready <= open;
endtask

task automatic req_out_sample();
    out_beat_t e;
    logic [511:0] got;
    if (req_out_tvalid && req_out_tready) begin
        req_out_beats++;
        if (req_out_block && req_out_credit > 0) begin
            req_out_credit--;
        end
        if (out_exp_q.size() == 0) begin
            fail($sformatf("req_out: beat of stream %0d with nothing sent", req_out_tid));
            return;
        end
        e = out_exp_q.pop_front();
        got = req_out_tdata;
        if (debug) begin
            note($sformatf("req_out stream %0d first %0d last %0d tlast %0d word0 %h sent %h", e.stream, e.first, e.last, req_out_tlast, got[63:0], e.data[63:0]));
        end
        if (req_out_tid != 6'(e.stream) || req_out_tkeep != e.keep || req_out_tlast != e.last) begin
            fail($sformatf("req_out: tid/tkeep/tlast %0d/%h/%0d, expected %0d/%h/%0d", req_out_tid, req_out_tkeep, req_out_tlast, e.stream, e.keep, e.last));
        end
        if (got[511:64] != e.data[511:64]) begin
            fail($sformatf("req_out: stream %0d beat data changed above the header word", e.stream));
        end
        if (e.first) begin
            stamp_check(e, got[63:0]);
        end else if (got[63:0] != e.data[63:0]) begin
            fail($sformatf("req_out: stream %0d data beat word 0 changed", e.stream));
        end
    end
endtask

// ---------------------------------------------------------------- response source

task automatic rsp_in_drive();
    bit gap;
    gap = 0;
    if (!rsp_busy && !rsp_have && !core_pin_low && !rsp_hold) begin
        if (rsp_timed_q.size() > 0 && rsp_timed_q[0].at <= int'(cyc)) begin
            rsp_cur = rsp_timed_q[0].packet;
            void'(rsp_timed_q.pop_front());
            if (rsp_cur.nbeats == 0) begin
                gap = 1;
            end else begin
                rsp_have = 1;
                rsp_beat = 0;
            end
        end else if (rsp_q.size() > 0) begin
            rsp_cur = rsp_q.pop_front();
            rsp_have = 1;
            rsp_beat = 0;
        end else if (fill_stream >= 0) begin
            rsp_cur = fill_packet();
            rsp_have = 1;
            rsp_beat = 0;
        end
    end
    if (!rsp_busy && rsp_have && !gap && !chance(rsp_gap_pct)) begin
        rsp_busy = 1;
    end
    rsp_in_tvalid <= rsp_busy;
    if (rsp_busy) begin
        rsp_in_tdata <= rsp_cur.data[rsp_beat];
        rsp_in_tkeep <= rsp_cur.keep[rsp_beat];
        rsp_in_tlast <= (rsp_beat == rsp_cur.nbeats - 1);
    end else begin
        rsp_in_tdata <= rnd512();
        rsp_in_tkeep <= 64'($urandom);
        rsp_in_tlast <= 1'($urandom);
    end
endtask

task automatic rsp_in_sample();
    rsp_idle_cycles += !rsp_in_tvalid;
    rsp_stall_cycles += rsp_in_tvalid && !rsp_in_tready;
    if (gap_logging) begin
        if (!rsp_in_tready) begin
            rsp_low_run++;
            if (rsp_low_run > rsp_low_max) begin
                rsp_low_max = rsp_low_run;
            end
        end else begin
            rsp_low_run = 0;
        end
        if (rsp_in_tvalid && !rsp_in_tready) begin
            gap_log.push_back(int'(cyc));
        end
        rsp_open_cycles += rsp_in_tvalid && rsp_in_tready;
    end
    if (rsp_in_tvalid && rsp_in_tready) begin
        if (!rsp_busy) begin
            fail("response source: handshake without a beat");
            return;
        end
        rsp_in_beats++;
        if (rsp_beat == 0) begin
            rsp_exp = predict(rsp_cur, next_edge_ns(), int'(cyc));
            exp_have = 1;
            responses_sent++;
        end
        if (rsp_beat == rsp_cur.nbeats - 1) begin
            rsp_exp.last_cycle = int'(cyc);
            vrd_exp_q.push_back(rsp_exp);
            exp_have = 0;
            rsp_have = 0;
        end
        rsp_busy = 0;
        rsp_beat++;
    end
endtask

task automatic rsp_in_abort();
    rsp_busy = 0;
    rsp_have = 0;
    exp_have = 0;
endtask

// ---------------------------------------------------------------- verdict sink

task automatic vrd_drive();
    vrd_ready <= judged && !vrd_block && chance(vrd_ready_pct);
endtask

task automatic vrd_sample();
    verdict_expect e;
    if (!vrd_ready) begin
        vrd_clean = 0;
        foreach (vrd_exp_q[i]) begin
            vrd_exp_q[i].bound_armed = 0;
        end
        if (exp_have) begin
            rsp_exp.bound_armed = 0;
        end
    end else if (vrd_exp_q.size() == 0 && !exp_have && !vrd_valid) begin
        vrd_clean = 1;
    end
    if (vrd_valid && vrd_ready) begin
        if (vrd_exp_q.size() == 0) begin
            fail($sformatf("vrd: record %h with no response outstanding", vrd_data));
            return;
        end
        e = vrd_exp_q.pop_front();
        check_record(e, vrd_data, next_edge_ns(), int'(cyc));
        records_checked++;
        log_record(e, vrd_data);
    end
endtask

task automatic log_record(verdict_expect e, logic [63:0] rec);
    record_t r;
    r.stream = e.stream;
    r.seq = e.seq;
    r.status = int'(rec[63:62]);
    r.mismatch = int'(rec[31:16]);
    r.latency = int'(rec[15:0]);
    r.hs_cycle = e.hs_cycle;
    r.cycle = int'(cyc);
    record_log.push_back(r);
    if (record_log.size() > 256) begin
        void'(record_log.pop_front());
    end
endtask

// ---------------------------------------------------------------- AXI4-Lite master

task automatic axi_drive();
    if (!axi_have && axi_q.size() > 0 && !cfg_pin_low) begin
        if (!chance(axi_gap_pct)) begin
            axi_cur = axi_q.pop_front();
            axi_have = 1;
            axi_aw_pend = axi_cur.write;
            axi_w_pend = axi_cur.write;
            axi_ar_pend = !axi_cur.write || axi_cur.pair;
        end
    end
    axil_awvalid <= axi_aw_pend;
    axil_wvalid <= axi_w_pend;
    axil_arvalid <= axi_ar_pend;
    if (axi_have) begin
        axil_awaddr <= axi_cur.addr;
        axil_araddr <= axi_cur.pair ? axi_cur.read_addr : axi_cur.addr;
        axil_wdata <= axi_cur.data;
        axil_wstrb <= axi_cur.strb;
    end
    axil_bready <= chance(axi_ready_pct) || axi_drop_window;
    axil_rready <= chance(axi_ready_pct) || axi_drop_window;
endtask

function automatic bit cfg_blocked(int edge_number);
    if (cfg_pin_low) begin
        return edge_number >= cfg_fall_edge + 3;
    end
    return edge_number <= cfg_rise_edge + 1;
endfunction

task automatic axi_sample();
    int next_edge;
    next_edge = int'(cfg_edges) + 1;
    if (cfg_blocked(next_edge)) begin
        if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready)) begin
            fail("AXI4-Lite: transfer accepted while cfg_rst is active");
        end
        // The response flops clear at the third cfg_clk edge after the pin
        // falls (two synchronizer edges and one clearing edge), so they are
        // judged only after that edge. From a random start they can be high
        // until then.
        if (next_edge >= cfg_fall_edge + 4 && (axil_bvalid || axil_rvalid)) begin
            fail("AXI4-Lite: bvalid or rvalid high while cfg_rst is active");
        end
        return;
    end
    if (axil_awvalid && axil_wvalid && axil_awready != axil_wready) begin
        fail("AXI4-Lite: awready and wready differ with both valids high");
    end
    if (axil_awvalid && axil_awready) begin
        axi_aw_pend = 0;
    end
    if (axil_wvalid && axil_wready) begin
        axi_w_pend = 0;
    end
    if (axil_arvalid && axil_arready) begin
        axi_ar_pend = 0;
    end
    if (axi_have && !axi_aw_pend && !axi_w_pend && !axi_ar_pend && axi_cur.addr_cycle == 0) begin
        axi_cur.addr_cycle = int'(cyc);
    end
    if (axil_bvalid && axil_bready) begin
        if (axi_drop_window) begin
            // response of a transfer dropped by cfg_rst, still on its way out
        end else if (!axi_have || !axi_cur.write || axi_aw_pend || axi_w_pend || axi_cur.write_done) begin
            fail("AXI4-Lite: write response with no write outstanding");
        end else begin
            axi_cur.resp = axil_bresp;
            axi_cur.write_done = 1;
        end
    end
    if (axil_rvalid && axil_rready) begin
        if (axi_drop_window) begin
            // as above
        end else if (!axi_have || (axi_cur.write && !axi_cur.pair) || axi_ar_pend || axi_cur.read_done) begin
            fail("AXI4-Lite: read response with no read outstanding");
        end else begin
            axi_cur.read_resp = axil_rresp;
            axi_cur.rdata = axil_rdata;
            axi_cur.read_done = 1;
            if (!axi_cur.write) begin
                axi_cur.resp = axil_rresp;
            end
        end
    end
    if (axi_have && (axi_cur.write_done || !axi_cur.write) && (axi_cur.read_done || (axi_cur.write && !axi_cur.pair))) begin
        axi_cur.done = 1;
        axi_cur.done_cycle = int'(cyc);
        axi_have = 0;
    end
endtask

// cfg_rst_n falling: the master forgets its transfer
task automatic axi_abort();
    if (axi_have) begin
        axi_cur.done = 1;
        axi_cur.done_cycle = int'(cyc);
        axi_have = 0;
    end
    axi_aw_pend = 0;
    axi_w_pend = 0;
    axi_ar_pend = 0;
endtask

// ---------------------------------------------------------------- reset windows

function automatic bit core_blocked(int c);
    if (core_pin_low) begin
        return c >= core_fall_cyc + 4;
    end
    return c <= core_rise_cyc + 64;
endfunction

function automatic bit core_in_reset(int c);
    if (core_pin_low) begin
        return c >= core_fall_cyc + 4;
    end
    return c <= core_rise_cyc + 2;
endfunction

function automatic bit ts_blocked(int c);
    if (ts_pin_low) begin
        return c >= ts_fall_cyc + 4;
    end
    return c <= ts_rise_cyc + 64;
endfunction

task automatic reset_checks();
    int c;
    c = int'(cyc);
    if (core_blocked(c) || ts_blocked(c)) begin
        if (req_in_tvalid && req_in_tready) begin
            fail("req_in_ accepted a beat while the core is in reset, walking or without valid time");
        end
        if (rsp_in_tvalid && rsp_in_tready) begin
            fail("rsp_in_ accepted a beat while the core is in reset, walking or without valid time");
        end
    end
    if (core_in_reset(c)) begin
        if (req_out_tvalid) begin
            fail("req_out_tvalid high in core reset");
        end
        if (vrd_valid) begin
            fail("vrd_valid high in core reset");
        end
    end
endtask

// ---------------------------------------------------------------- cycle step

// Every agent drives on the falling edge of core_clk and samples a little
// later, so each handshake is known before the rising edge that makes it and
// no input moves near a clock edge of the block, even behind a clock tree.

always @(negedge core_clk) begin
    bit cfg_phase;
    cyc++;
    judged = cyc >= 4;
    cfg_phase = !cfg_clk;
    req_in_drive();
    req_out_drive();
    rsp_in_drive();
    vrd_drive();
    if (cfg_phase) begin
        axi_drive();
    end
    #(SAMPLE_NS);
    if (judged) begin
        reset_checks();
        req_in_sample();
        req_out_sample();
        rsp_in_sample();
        vrd_sample();
        if (cfg_phase) begin
            axi_sample();
        end
    end
    -> step_ev;
end

task automatic tick(int n = 1);
    repeat (n) @(step_ev);
endtask

// ---------------------------------------------------------------- register access

task automatic axi_start(axi_txn t);
    t.done = 0;
    t.write_done = 0;
    t.read_done = 0;
    t.addr_cycle = 0;
    axi_q.push_back(t);
endtask

task automatic axi_wait(axi_txn t);
    while (!t.done) begin
        @(step_ev);
    end
endtask

function automatic axi_txn axi_new(bit write, logic [13:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_txn t = new;
    t.write = write;
    t.addr = addr;
    t.data = data;
    t.strb = strb;
    return t;
endfunction

task automatic reg_access(bit write, logic [13:0] addr, logic [31:0] data, output logic [1:0] resp, output logic [31:0] rdata, input logic [3:0] strb = 4'hF);
    axi_txn t;
    t = axi_new(write, addr, data, strb);
    axi_start(t);
    axi_wait(t);
    resp = t.resp;
    rdata = t.rdata;
endtask

// a write and a read presented in the same cycle
task automatic reg_pair(logic [13:0] write_addr, logic [31:0] data, logic [13:0] read_addr, output logic [1:0] write_resp, output logic [1:0] read_resp, output logic [31:0] rdata);
    axi_txn t;
    t = axi_new(1, write_addr, data);
    t.pair = 1;
    t.read_addr = read_addr;
    axi_start(t);
    axi_wait(t);
    write_resp = t.resp;
    read_resp = t.read_resp;
    rdata = t.rdata;
endtask

task automatic reg_write(logic [13:0] addr, logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    logic [31:0] unused;
    reg_access(1, addr, data, resp, unused, strb);
    if (resp != 2'b00) begin
        fail($sformatf("AXI4-Lite write %h to 0x%04h: BRESP %0d, expected OKAY", data, addr, resp));
    end
endtask

task automatic reg_read(logic [13:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_access(0, addr, 0, resp, data);
    if (resp != 2'b00) begin
        fail($sformatf("AXI4-Lite read of 0x%04h: RRESP %0d, expected OKAY", addr, resp));
    end
endtask
