// callanish-rv response validator, one 400GbE port
module callanish_rv #(
    parameter int LANES = 8
) (
    // clocks, resets and test
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         ts_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         ts_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // request in
    input  logic [511:0] req_in_tdata,
    input  logic [63:0]  req_in_tkeep,
    input  logic         req_in_tlast,
    input  logic [5:0]   req_in_tid,
    input  logic         req_in_tvalid,
    output logic         req_in_tready,

    // request out
    output logic [511:0] req_out_tdata,
    output logic [63:0]  req_out_tkeep,
    output logic         req_out_tlast,
    output logic [5:0]   req_out_tid,
    output logic         req_out_tvalid,
    input  logic         req_out_tready,

    // response in
    input  logic [511:0] rsp_in_tdata,
    input  logic [63:0]  rsp_in_tkeep,
    input  logic         rsp_in_tlast,
    input  logic         rsp_in_tvalid,
    output logic         rsp_in_tready,

    // verdict out
    output logic [63:0]  vrd_data,
    output logic         vrd_valid,
    input  logic         vrd_ready,

    // AXI4-Lite slave
    input  logic [13:0]  axil_awaddr,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    output logic [1:0]   axil_bresp,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    input  logic [13:0]  axil_araddr,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_rvalid,
    input  logic         axil_rready,

    // time
    input  logic [47:0]  ts_time
);

    // scan chains are stitched after placement
    assign scan_out = '0;

    // clocks and resets
    logic core_ck;
    logic cfg_ck;
    logic ts_ck;
    logic core_rst;
    logic cfg_rst;
    logic ts_rst;
    logic ts_rst_core;

    clock_reset u_clock_reset (
        .core_clk    (core_clk),
        .cfg_clk     (cfg_clk),
        .ts_clk      (ts_clk),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .core_rst_n  (core_rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .ts_rst_n    (ts_rst_n),
        .core_ck     (core_ck),
        .cfg_ck      (cfg_ck),
        .ts_ck       (ts_ck),
        .core_rst    (core_rst),
        .cfg_rst     (cfg_rst),
        .ts_rst      (ts_rst),
        .ts_rst_core (ts_rst_core)
    );

    // time crossing
    logic [31:0] now;
    logic        time_valid;

    time_sync u_time_sync (
        .ts_ck       (ts_ck),
        .ts_rst      (ts_rst),
        .ts_time     (ts_time),
        .core_ck     (core_ck),
        .core_rst    (core_rst),
        .ts_rst_core (ts_rst_core),
        .now         (now),
        .time_valid  (time_valid)
    );

    // core readiness: out of reset and clearing walk done
    logic walk_done;
    logic core_ready;
    logic path_open;
    logic epoch_armed;
    logic epoch_start;

    assign core_ready = walk_done;
    assign path_open = core_ready && time_valid;

    // The epoch starts at the first opening after a core reset only; a ts
    // reset alone closes and reopens the path without a new epoch.
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            epoch_armed <= 1'b1;
        end else if (path_open) begin
            epoch_armed <= 1'b0;
        end
    end

    assign epoch_start = path_open && epoch_armed;

    // AXI4-Lite and register file (cfg_clk)
    logic [63:0]  configured;
    logic         ctx_wr_req;
    logic [5:0]   ctx_wr_stream;
    logic [159:0] ctx_wr_data;
    logic         ctx_wr_ack;
    logic         ctx_wr_err;
    logic         cnt_req;
    logic [2:0]   cnt_op;
    logic [5:0]   cnt_stream;
    logic [3:0]   cnt_bin;
    logic [31:0]  cnt_wdata;
    logic         cnt_ack;
    logic [31:0]  cnt_rdata;
    logic         cnt_err;
    logic [63:0]  overrun;

    axil_regs #(.LANES(LANES)) u_axil_regs (
        .cfg_ck        (cfg_ck),
        .cfg_rst       (cfg_rst),
        .scan_en       (scan_en),
        .axil_awaddr   (axil_awaddr),
        .axil_awvalid  (axil_awvalid),
        .axil_awready  (axil_awready),
        .axil_wdata    (axil_wdata),
        .axil_wstrb    (axil_wstrb),
        .axil_wvalid   (axil_wvalid),
        .axil_wready   (axil_wready),
        .axil_bresp    (axil_bresp),
        .axil_bvalid   (axil_bvalid),
        .axil_bready   (axil_bready),
        .axil_araddr   (axil_araddr),
        .axil_arvalid  (axil_arvalid),
        .axil_arready  (axil_arready),
        .axil_rdata    (axil_rdata),
        .axil_rresp    (axil_rresp),
        .axil_rvalid   (axil_rvalid),
        .axil_rready   (axil_rready),
        .core_ready    (core_ready),
        .time_valid    (time_valid),
        .overrun       (overrun),
        .configured    (configured),
        .ctx_wr_req    (ctx_wr_req),
        .ctx_wr_stream (ctx_wr_stream),
        .ctx_wr_data   (ctx_wr_data),
        .ctx_wr_ack    (ctx_wr_ack),
        .ctx_wr_err    (ctx_wr_err),
        .cnt_req       (cnt_req),
        .cnt_op        (cnt_op),
        .cnt_stream    (cnt_stream),
        .cnt_bin       (cnt_bin),
        .cnt_wdata     (cnt_wdata),
        .cnt_ack       (cnt_ack),
        .cnt_rdata     (cnt_rdata),
        .cnt_err       (cnt_err)
    );

    // counter requests from the cfg domain, split by target
    logic        hist_req;
    logic        hist_ack;
    logic [31:0] hist_rdata;
    logic        stats_req;
    logic        stats_ack;
    logic [31:0] stats_rdata;
    logic        ovr_req;
    logic        ovr_ack;

    core_requests u_core_requests (
        .core_ck     (core_ck),
        .core_rst    (core_rst),
        .core_ready  (core_ready),
        .cnt_req     (cnt_req),
        .cnt_op      (cnt_op),
        .cnt_ack     (cnt_ack),
        .cnt_rdata   (cnt_rdata),
        .cnt_err     (cnt_err),
        .hist_req    (hist_req),
        .hist_ack    (hist_ack),
        .hist_rdata  (hist_rdata),
        .stats_req   (stats_req),
        .stats_ack   (stats_ack),
        .stats_rdata (stats_rdata),
        .ovr_req     (ovr_req),
        .ovr_ack     (ovr_ack)
    );

    // response path: skid, header parse, issue with gaps
    logic         hole_req_table;
    logic         hole_req_ctx;
    logic         hole_req_hist;
    logic         hole_req_stats;
    logic         verdict_credit;
    logic         verdict_room;
    logic         lane_ready;

    logic         iss_valid;
    logic         iss_first;
    logic         iss_last;
    logic [511:0] iss_data;
    logic [63:0]  iss_keep;
    logic [15:0]  iss_word;
    logic [5:0]   iss_stream;
    logic [23:0]  iss_seq;
    logic [31:0]  iss_time;
    logic         read_configured;

    rsp_path u_rsp_path (
        .core_ck         (core_ck),
        .core_rst        (core_rst),
        .path_open       (path_open),
        .configured      (configured),
        .rsp_in_tdata    (rsp_in_tdata),
        .rsp_in_tkeep    (rsp_in_tkeep),
        .rsp_in_tlast    (rsp_in_tlast),
        .rsp_in_tvalid   (rsp_in_tvalid),
        .rsp_in_tready   (rsp_in_tready),
        .hole_req        ({hole_req_stats, hole_req_hist, hole_req_ctx, hole_req_table}),
        .verdict_credit  (verdict_credit),
        .verdict_room    (verdict_room),
        .lane_ready      (lane_ready),
        .iss_valid       (iss_valid),
        .iss_first       (iss_first),
        .iss_last        (iss_last),
        .iss_data        (iss_data),
        .iss_keep        (iss_keep),
        .iss_word        (iss_word),
        .iss_stream      (iss_stream),
        .iss_seq         (iss_seq),
        .iss_time        (iss_time),
        .read_configured (read_configured)
    );

    // Every header issues a lookup. Its configured bit comes a cycle later,
    // and the table drops an unconfigured lookup before it commits.
    logic lk_valid;

    assign lk_valid = iss_valid && iss_first;

    // context store
    logic         sw_ctx_req;
    logic [5:0]   sw_ctx_stream;
    logic         sw_ctx_gnt;
    logic [31:0]  sw_ctx_timeout;
    logic         sw_ctx_valid;
    logic [127:0] ctx_key;

    ctx_store u_ctx_store (
        .core_ck       (core_ck),
        .core_rst      (core_rst),
        .lk_valid      (lk_valid),
        .lk_stream     (iss_stream),
        .ctx_key       (ctx_key),
        .sw_req        (sw_ctx_req),
        .sw_stream     (sw_ctx_stream),
        .sw_gnt        (sw_ctx_gnt),
        .sw_valid      (sw_ctx_valid),
        .sw_timeout    (sw_ctx_timeout),
        .wr_req        (ctx_wr_req),
        .wr_stream     (ctx_wr_stream),
        .wr_data       (ctx_wr_data),
        .wr_ack        (ctx_wr_ack),
        .wr_err        (ctx_wr_err),
        .core_ready    (core_ready),
        .hole_req      (hole_req_ctx)
    );

    // request path
    logic         insert_valid;
    logic [5:0]   insert_stream;
    logic [23:0]  insert_seq;
    logic [31:0]  insert_time;
    logic [2:0]   wb_used [4];
    logic [255:0] pend_count;
    logic         probe_busy;

    req_path u_req_path (
        .core_ck         (core_ck),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .path_open       (path_open),
        .now             (now),
        .configured      (configured),
        .req_in_tdata    (req_in_tdata),
        .req_in_tkeep    (req_in_tkeep),
        .req_in_tlast    (req_in_tlast),
        .req_in_tid      (req_in_tid),
        .req_in_tvalid   (req_in_tvalid),
        .req_in_tready   (req_in_tready),
        .req_out_tdata   (req_out_tdata),
        .req_out_tkeep   (req_out_tkeep),
        .req_out_tlast   (req_out_tlast),
        .req_out_tid     (req_out_tid),
        .req_out_tvalid  (req_out_tvalid),
        .req_out_tready  (req_out_tready),
        .wb_used         (wb_used),
        .pend_count      (pend_count),
        .probe_busy      (probe_busy),
        .insert_valid    (insert_valid),
        .insert_stream   (insert_stream),
        .insert_seq      (insert_seq),
        .insert_time     (insert_time)
    );

    // outstanding-request table and sweeper
    logic         pr_valid;
    logic         pr_ready;
    logic [5:0]   pr_stream;
    logic [3:0]   pr_slot;
    logic [31:0]  pr_timeout;
    logic         pr_done;
    logic [5:0]   sw_stream;
    logic [15:0]  sw_valid_bits;
    logic         hole_req_sweep;
    logic         hole_req_wb;

    logic         cm_valid;
    logic         cm_match;
    logic [31:0]  cm_latency;
    logic         loss_a_valid;
    logic [5:0]   loss_a_stream;
    logic         loss_b_valid;
    logic [5:0]   loss_b_stream;

    assign hole_req_table = hole_req_sweep || hole_req_wb;

    otable u_otable (
        .core_ck         (core_ck),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .now             (now),
        .epoch_start     (epoch_start),
        .lk_valid        (lk_valid),
        .lk_stream       (iss_stream),
        .lk_seq          (iss_seq),
        .lk_time         (iss_time),
        .read_configured (read_configured),
        .pr_valid        (pr_valid),
        .pr_ready        (pr_ready),
        .pr_stream       (pr_stream),
        .pr_slot         (pr_slot),
        .pr_timeout      (pr_timeout),
        .pr_done         (pr_done),
        .insert_valid    (insert_valid),
        .insert_stream   (insert_stream),
        .insert_seq      (insert_seq),
        .insert_time     (insert_time),
        .wb_used         (wb_used),
        .sw_stream       (sw_stream),
        .sw_valid_bits   (sw_valid_bits),
        .hole_req        (hole_req_wb),
        .cm_valid        (cm_valid),
        .cm_match        (cm_match),
        .cm_latency      (cm_latency),
        .loss_a_valid    (loss_a_valid),
        .loss_a_stream   (loss_a_stream),
        .loss_b_valid    (loss_b_valid),
        .loss_b_stream   (loss_b_stream),
        .ovr_req         (ovr_req),
        .ovr_op          (cnt_op),
        .ovr_half        (cnt_stream[0]),
        .ovr_mask        (cnt_wdata),
        .ovr_ack         (ovr_ack),
        .overrun         (overrun)
    );

    sweeper u_sweeper (
        .core_ck       (core_ck),
        .core_rst      (core_rst),
        .time_valid    (time_valid),
        .core_ready    (core_ready),
        .configured    (configured),
        .pend_count    (pend_count),
        .ctx_req       (sw_ctx_req),
        .ctx_stream    (sw_ctx_stream),
        .ctx_gnt       (sw_ctx_gnt),
        .ctx_valid     (sw_ctx_valid),
        .ctx_timeout   (sw_ctx_timeout),
        .sw_stream     (sw_stream),
        .sw_valid_bits (sw_valid_bits),
        .pr_valid      (pr_valid),
        .pr_ready      (pr_ready),
        .pr_stream     (pr_stream),
        .pr_slot       (pr_slot),
        .pr_timeout    (pr_timeout),
        .pr_done       (pr_done),
        .probe_busy    (probe_busy),
        .hole_req      (hole_req_sweep)
    );

    // payload generator and compare
    logic        pkt_valid;
    logic [31:0] pkt_mismatch;

    lane_array #(.LANES(LANES)) u_lane_array (
        .core_ck         (core_ck),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .lane_ready      (lane_ready),
        .iss_valid       (iss_valid),
        .iss_first       (iss_first),
        .iss_last        (iss_last),
        .iss_data        (iss_data),
        .iss_keep        (iss_keep),
        .iss_word        (iss_word),
        .iss_stream      (iss_stream),
        .iss_seq         (iss_seq),
        .ctx_key         (ctx_key),
        .pkt_valid       (pkt_valid),
        .pkt_mismatch    (pkt_mismatch)
    );

    // header results, histogram and statistics, verdict
    logic        hist_valid;
    logic [5:0]  hist_stream;
    logic [3:0]  hist_bin;
    logic        stat_valid;
    logic [5:0]  stat_stream;
    logic [31:0] stat_mismatch;
    logic        rec_valid;
    logic [63:0] rec_data;

    verdict_track u_verdict_track (
        .core_ck         (core_ck),
        .core_rst        (core_rst),
        .iss_valid       (iss_valid),
        .iss_first       (iss_first),
        .iss_stream      (iss_stream),
        .iss_seq         (iss_seq),
        .read_configured (read_configured),
        .cm_valid        (cm_valid),
        .cm_match        (cm_match),
        .cm_latency      (cm_latency),
        .hist_valid      (hist_valid),
        .hist_stream     (hist_stream),
        .hist_bin        (hist_bin),
        .pkt_valid       (pkt_valid),
        .pkt_mismatch    (pkt_mismatch),
        .stat_valid      (stat_valid),
        .stat_stream     (stat_stream),
        .stat_mismatch   (stat_mismatch),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data)
    );

    hist_store u_hist_store (
        .core_ck     (core_ck),
        .core_rst    (core_rst),
        .walk_done   (walk_done),
        .upd_valid   (hist_valid),
        .upd_stream  (hist_stream),
        .upd_bin     (hist_bin),
        .axi_req     (hist_req),
        .axi_op      (cnt_op),
        .axi_stream  (cnt_stream),
        .axi_bin     (cnt_bin),
        .axi_ack     (hist_ack),
        .axi_rdata   (hist_rdata),
        .hole_req    (hole_req_hist)
    );

    stats_store u_stats_store (
        .core_ck       (core_ck),
        .core_rst      (core_rst),
        .upd_valid     (stat_valid),
        .upd_stream    (stat_stream),
        .upd_mismatch  (stat_mismatch),
        .loss_a_valid  (loss_a_valid),
        .loss_a_stream (loss_a_stream),
        .loss_b_valid  (loss_b_valid),
        .loss_b_stream (loss_b_stream),
        .pend_count    (pend_count),
        .axi_req       (stats_req),
        .axi_op        (cnt_op),
        .axi_stream    (cnt_stream),
        .axi_ack       (stats_ack),
        .axi_rdata     (stats_rdata),
        .walk_done     (walk_done),
        .hole_req      (hole_req_stats)
    );

    verdict_out u_verdict_out (
        .core_ck        (core_ck),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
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

endmodule
