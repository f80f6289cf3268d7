// Latency histogram: four banks selected by stream[1:0], a clearing walk
// after reset, and counter reads and clears from AXI4-Lite. A counter access
// waits for a read cycle of its bank without an update and then runs the same
// loop as an update, so it is ordered against updates by that cycle.
module hist_store (
    input  logic        core_ck,
    input  logic        core_rst,
    output logic        walk_done,

    // update from a matched header
    input  logic        upd_valid,
    input  logic [5:0]  upd_stream,
    input  logic [3:0]  upd_bin,

    // counter access, four-phase
    input  logic        axi_req,
    input  logic [2:0]  axi_op,
    input  logic [5:0]  axi_stream,
    input  logic [3:0]  axi_bin,
    output logic        axi_ack,
    output logic [31:0] axi_rdata,

    output logic        hole_req
);

    // clearing walk
    logic       walk_active;
    logic [6:0] walk_row;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            walk_active <= 1'b1;
            walk_done <= 1'b0;
            walk_row <= '0;
        end else if (walk_active) begin
            walk_row <= walk_row + 7'd1;
            if (&walk_row) begin
                walk_active <= 1'b0;
                walk_done <= 1'b1;
            end
        end
    end

    // counter access state
    logic       acc_busy;
    logic       acc_wait;
    logic       acc_clear;
    logic [1:0] acc_bank;
    logic [6:0] acc_row;
    logic       acc_half;
    logic       acc_start;
    logic       acc_taken;
    logic       acc_done;
    logic [3:0] refused;

    assign acc_start = axi_req && walk_done && !acc_busy && !axi_ack;

    // banks
    logic [3:0]  bank_taken;
    logic [3:0]  bank_done;
    logic [31:0] bank_value [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        hist_bank u_bank (
            .clk        (core_ck),
            .rst        (core_rst),
            .upd_valid  (upd_valid && upd_stream[1:0] == 2'(b)),
            .upd_row    ({upd_stream[5:2], upd_bin[3:1]}),
            .upd_half   (upd_bin[0]),
            .bg_valid   (acc_wait && acc_bank == 2'(b)),
            .bg_row     (acc_row),
            .bg_half    (acc_half),
            .bg_clear   (acc_clear),
            .bg_taken   (bank_taken[b]),
            .bg_done    (bank_done[b]),
            .bg_value   (bank_value[b]),
            .walk_valid (walk_active),
            .walk_row   (walk_row)
        );
    end

    assign acc_taken = |bank_taken;
    assign acc_done = |bank_done;

    // request, wait for a free read cycle, answer, then wait for the request to fall
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            acc_busy <= 1'b0;
            acc_wait <= 1'b0;
            axi_ack <= 1'b0;
        end else begin
            if (acc_start) begin
                acc_busy <= 1'b1;
                acc_wait <= 1'b1;
            end
            if (acc_taken) begin
                acc_wait <= 1'b0;
            end
            if (acc_done) begin
                acc_busy <= 1'b0;
                axi_ack <= 1'b1;
            end
            if (axi_ack && !axi_req) begin
                axi_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_ck) begin
        if (acc_start) begin
            acc_clear <= axi_op == 3'd1;
            acc_bank <= axi_stream[1:0];
            acc_row <= {axi_stream[5:2], axi_bin[3:1]};
            acc_half <= axi_bin[0];
        end
        if (acc_done) begin
            axi_rdata <= acc_clear ? '0 : bank_value[acc_bank];
        end
    end

    // ask for a gap after 16 refused cycles in a row
    always_ff @(posedge core_ck) begin
        if (core_rst || !acc_wait || acc_taken) begin
            refused <= '0;
            hole_req <= 1'b0;
        end else if (&refused) begin
            hole_req <= 1'b1;
        end else begin
            refused <= refused + 4'd1;
        end
    end

endmodule
