// Verdict FIFO and the vrd_ output. Records enter a 16-entry FIFO, or pass it
// when it is empty, and move into a two-entry skid buffer ahead of the output
// register. Only the output register and the skid buffer see vrd_ready, so the
// FIFO side is timed from flops and the port still moves a record every cycle.
module verdict_out (
    input  logic        core_ck,
    input  logic        core_rst,
    input  logic        scan_en,

    // headers issued
    input  logic        iss_valid,
    input  logic        iss_first,

    // records in packet order
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    output logic        verdict_credit,
    output logic        verdict_room,

    // verdict port
    output logic [63:0] vrd_data,
    output logic        vrd_valid,
    input  logic        vrd_ready
);

    // records owed: headers issued without a record yet, plus records in the FIFO
    logic [4:0] owed;
    logic       header;

    assign header = iss_valid && iss_first;
    assign verdict_credit = owed + 5'(header) <= 5'd15;

    // FIFO
    logic [3:0]  wr_ptr;
    logic [3:0]  rd_ptr;
    logic [4:0]  fifo_count;
    logic [63:0] fifo_row [16];
    logic        fifo_empty;

    // skid buffer
    logic [1:0]  skid_count;
    logic [63:0] skid0;
    logic [63:0] skid1;

    // one record a cycle moves from the FIFO, or past it, toward the port
    logic        feed_room;
    logic        feed_valid;
    logic [63:0] feed_data;
    logic        fifo_pop;
    logic        fifo_push;

    assign fifo_empty = fifo_count == '0;
    assign feed_room = skid_count != 2'd2;
    assign fifo_pop = feed_room && !fifo_empty;
    assign feed_valid = feed_room && (!fifo_empty || rec_valid);
    assign feed_data = fifo_empty ? rec_data : fifo_row[rd_ptr];
    assign fifo_push = rec_valid && !(feed_room && fifo_empty);

    // Room for a header that arrives in the next cycle. rsp_in_tready is
    // registered, so it must know a cycle ahead that any beat it takes can
    // issue, or a header would wait in the issue registers for vrd_ready and
    // its lookup would take a late now.
    logic [4:0] owed_next;

    assign owed_next = owed + 5'(header) - 5'(feed_valid);
    assign verdict_room = owed_next <= 5'd14;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            owed <= '0;
            wr_ptr <= '0;
            rd_ptr <= '0;
            fifo_count <= '0;
        end else begin
            owed <= owed_next;
            if (fifo_push) begin
                wr_ptr <= wr_ptr + 4'd1;
            end
            if (fifo_pop) begin
                rd_ptr <= rd_ptr + 4'd1;
            end
            fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
        end
    end

    // each row is clocked only when it is written
    for (genvar r = 0; r < 16; r++) begin : g_row
        logic        row_ck;
        logic [63:0] row_data;

        clock_gate u_gate (
            .clk     (core_ck),
            .en      (fifo_push && wr_ptr == 4'(r)),
            .test_en (scan_en),
            .gclk    (row_ck)
        );

        always_ff @(posedge row_ck) begin
            row_data <= rec_data;
        end

        assign fifo_row[r] = row_data;
    end

    // output register and skid buffer, enabled by vrd_ready directly
    logic take;

    assign take = vrd_ready || !vrd_valid;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            vrd_valid <= 1'b0;
            skid_count <= '0;
        end else if (take) begin
            if (skid_count != '0) begin
                vrd_valid <= 1'b1;
            end else begin
                vrd_valid <= feed_valid;
            end
            if (skid_count == 2'd2) begin
                skid_count <= 2'd1;
            end else if (skid_count == 2'd1 && !feed_valid) begin
                skid_count <= 2'd0;
            end
        end else if (feed_valid) begin
            skid_count <= skid_count + 2'd1;
        end
    end

    always_ff @(posedge core_ck) begin
        if (take) begin
            if (skid_count != '0) begin
                vrd_data <= skid0;
            end else begin
                vrd_data <= feed_data;
            end
            if (skid_count == 2'd2) begin
                skid0 <= skid1;
            end else begin
                skid0 <= feed_data;
            end
        end else if (skid_count == 2'd0) begin
            skid0 <= feed_data;
        end
    end

    // the second entry fills only from one entry, so it can load without vrd_ready
    always_ff @(posedge core_ck) begin
        if (skid_count == 2'd1) begin
            skid1 <= feed_data;
        end
    end

endmodule
