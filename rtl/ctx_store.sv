// The context store holds one 64x256 SRAM, with the key and timeout of stream
// s in row s. A header's lookup issues in its own cycle, and its key leaves
// straight from the macro pins one cycle later. The sweeper's timeout read and
// the AXI4-Lite write are background users, which wait in a slot register for
// a cycle that the lookup leaves idle.
module ctx_store (
    input  logic         core_ck,
    input  logic         core_rst,

    // header lookup
    input  logic         lk_valid,
    input  logic [5:0]   lk_stream,
    output logic [127:0] ctx_key,

    // sweeper timeout read
    input  logic         sw_req,
    input  logic [5:0]   sw_stream,
    output logic         sw_gnt,
    output logic         sw_valid,
    output logic [31:0]  sw_timeout,

    // AXI4-Lite context write, four-phase
    input  logic         wr_req,
    input  logic [5:0]   wr_stream,
    input  logic [159:0] wr_data,
    output logic         wr_ack,
    output logic         wr_err,

    input  logic         core_ready,
    output logic         hole_req
);

    // background slot
    logic         slot_valid;
    logic         slot_write;
    logic [5:0]   slot_stream;
    logic [159:0] slot_data;
    logic         slot_issue;
    logic         write_waiting;
    logic         write_new;
    logic         write_refused;
    logic         load_write;
    logic         load_sweep;

    assign slot_issue = slot_valid && !lk_valid;
    assign write_waiting = slot_valid && slot_write;
    assign write_new = wr_req && !wr_ack && !write_waiting;
    assign write_refused = write_new && (!core_ready || core_rst);

    // Writes go first, since each one takes a full AXI4-Lite round trip and
    // so cannot starve the sweeper.
    assign load_write = !slot_valid && write_new && !write_refused;
    assign load_sweep = !slot_valid && !load_write && sw_req;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            slot_valid <= 1'b0;
            slot_write <= 1'b0;
        end else if (slot_valid) begin
            if (!lk_valid) begin
                slot_valid <= 1'b0;
            end
        end else if (load_write || load_sweep) begin
            slot_valid <= 1'b1;
            slot_write <= load_write;
        end
    end

    // The write data is copied into the slot because a cfg reset clears the
    // staging registers, and a write that reached the core must still land.
    always_ff @(posedge core_ck) begin
        if (!slot_valid) begin
            slot_stream <= load_write ? wr_stream : sw_stream;
        end
        if (load_write) begin
            slot_data <= wr_data;
        end
    end

    // SRAM port: lookup first
    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_wdata;
    logic [95:0]  spare_unused;

    assign ram_ce = lk_valid || slot_valid;
    assign ram_we = slot_issue && slot_write;
    assign ram_addr = lk_valid ? lk_stream : slot_stream;
    assign ram_wdata = {96'b0, slot_data};

    ctx_ram u_ctx (
        .clk   (core_ck),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata ({spare_unused, sw_timeout, ctx_key})
    );

    // sweeper read
    assign sw_gnt = slot_issue && !slot_write;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            sw_valid <= 1'b0;
        end else begin
            sw_valid <= sw_gnt;
        end
    end

    // Write handshake. wr_ack rises when the write has issued, or at once with
    // wr_err while the core is not ready. It also rises while a write whose
    // request was withdrawn by a cfg reset still waits in the slot, so that a
    // new request cannot start before the old write has landed. These flops
    // are not cleared by core_rst, to keep a completed answer through a core
    // reset, and they settle from the request alone.
    logic wr_ack_next;

    assign wr_ack_next = (wr_ack && (wr_req || write_waiting)) || ram_we || write_refused || (!wr_req && write_waiting);

    always_ff @(posedge core_ck) begin
        wr_ack <= wr_ack_next;
        wr_err <= wr_ack ? wr_err : write_refused;
    end

    // gap request after 16 refused cycles
    logic [3:0] refused_count;

    always_ff @(posedge core_ck) begin
        if (core_rst || !slot_valid || !lk_valid) begin
            refused_count <= '0;
            hole_req <= 1'b0;
        end else begin
            if (refused_count != 4'd15) begin
                refused_count <= refused_count + 4'd1;
            end else begin
                hole_req <= 1'b1;
            end
        end
    end

endmodule
