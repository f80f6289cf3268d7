// Per-stream statistics: mismatched bits and losses in one 64x64 register
// file, a row a stream. Losses first collect in a 4-bit pending count per
// stream, and every read-modify-write of a row folds that count into the loss
// counter. Mismatch adds have the port first, and counter accesses and
// flushes of pending counts take the cycles that they leave free.
module stats_store (
    input  logic         core_ck,
    input  logic         core_rst,

    // mismatch add of a matched packet
    input  logic         upd_valid,
    input  logic [5:0]   upd_stream,
    input  logic [31:0]  upd_mismatch,

    // losses from the table
    input  logic         loss_a_valid,
    input  logic [5:0]   loss_a_stream,
    input  logic         loss_b_valid,
    input  logic [5:0]   loss_b_stream,
    output logic [255:0] pend_count,

    // counter access, four-phase
    input  logic         axi_req,
    input  logic [2:0]   axi_op,
    input  logic [5:0]   axi_stream,
    output logic         axi_ack,
    output logic [31:0]  axi_rdata,

    input  logic         walk_done,
    output logic         hole_req
);

    // clearing walk
    logic       walk_active;
    logic [5:0] walk_row;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            walk_active <= 1'b1;
            walk_row <= '0;
        end else if (walk_active) begin
            walk_row <= walk_row + 6'd1;
            if (&walk_row) begin
                walk_active <= 1'b0;
            end
        end
    end

    // counter access state
    logic       acc_busy;
    logic       acc_wait;
    logic [2:0] acc_op;
    logic [5:0] acc_row;
    logic       acc_start;
    logic       acc_done;

    assign acc_start = axi_req && walk_done && !walk_active && !acc_busy && !axi_ack;

    // flush candidate, registered
    logic       flush_valid;
    logic [5:0] flush_row;
    logic       flush_ready;
    logic       cap_valid;
    logic [5:0] cap_row;

    // the candidate comes from counts a cycle old, so skip it if that cycle folded it
    assign flush_ready = flush_valid && !(cap_valid && cap_row == flush_row);

    // read stage: mismatch add, then counter access, then flush
    logic       read_valid;
    logic [5:0] read_row;
    logic       acc_taken;
    logic       flush_taken;

    assign acc_taken = acc_wait && !upd_valid;
    assign flush_taken = flush_ready && !upd_valid && !acc_wait;
    assign read_valid = upd_valid || acc_wait || flush_ready;

    always_comb begin
        if (upd_valid) begin
            read_row = upd_stream;
        end else if (acc_wait) begin
            read_row = acc_row;
        end else begin
            read_row = flush_row;
        end
    end

    // pending losses
    logic [3:0] pend [64];

    for (genvar s = 0; s < 64; s++) begin : g_pend
        logic       loss_a_hit;
        logic       loss_b_hit;
        logic       folded;
        logic [3:0] with_retire;

        assign loss_a_hit = loss_a_valid && loss_a_stream == 6'(s);
        assign loss_b_hit = loss_b_valid && loss_b_stream == 6'(s);
        assign folded = read_valid && read_row == 6'(s);

        // A fold takes the whole count, and this cycle's losses stay pending.
        // An eviction is known last, since it comes from the insert at the
        // req_out_ handshake, so it only picks one of two sums at the end.
        assign with_retire = (folded ? 4'd0 : pend[s]) + 4'(loss_a_hit);

        always_ff @(posedge core_ck) begin
            if (core_rst) begin
                pend[s] <= '0;
            end else if (loss_b_hit) begin
                pend[s] <= with_retire + 4'd1;
            end else begin
                pend[s] <= with_retire;
            end
        end

        assign pend_count[4*s+3:4*s] = pend[s];
    end

    // next flush candidate, round robin from the stream after the last flush
    //
    // The search is a tree of pairs, since a 64-stream priority chain would
    // not fit in the cycle.
    function automatic logic [6:0] lowest_set(input logic [63:0] bits);
        logic       found [64];
        logic [5:0] index [64];
        for (int i = 0; i < 64; i++) begin
            found[i] = bits[i];
            index[i] = '0;
        end
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1] | 6'(1 << level);
                found[i] = found[2 * i] || found[2 * i + 1];
            end
        end
        return {found[0], index[0]};
    endfunction

    logic [63:0] flush_above;
    logic [63:0] pend_nonzero;
    logic [6:0]  first_above;
    logic        wrap;

    always_comb begin
        for (int s = 0; s < 64; s++) begin
            pend_nonzero[s] = pend[s] != '0;
        end
    end

    // with nothing pending above the last flush, search from stream 0 next cycle
    assign first_above = lowest_set(pend_nonzero & flush_above);
    assign wrap = !first_above[6] && pend_nonzero != '0;

    always_ff @(posedge core_ck) begin
        if (core_rst || walk_active) begin
            flush_valid <= 1'b0;
            flush_above <= '1;
        end else begin
            flush_valid <= first_above[6];
            if (wrap) begin
                flush_above <= '1;
            end else if (flush_taken) begin
                for (int s = 0; s < 64; s++) begin
                    flush_above[s] <= 6'(s) > flush_row;
                end
            end
        end
    end

    always_ff @(posedge core_ck) begin
        flush_row <= first_above[5:0];
    end

    // Pipeline: read, capture, sum, write. The capture stage takes the SRAM
    // word with the two writes that its read could not see, and the sum
    // stage takes the result of the access just ahead of it. Clears and the
    // walk pick no source for their half, so the sum starts from zero.
    logic        cap_access;
    logic [31:0] cap_add;
    logic [3:0]  cap_fold;
    logic        cap_return_loss;
    logic [1:0]  cap_keep;
    logic [1:0]  cap_chain;
    logic        cap_hit_write;
    logic        cap_hit_prev;

    logic        sum_valid;
    logic        sum_access;
    logic [5:0]  sum_row;
    logic [31:0] sum_add;
    logic [3:0]  sum_fold;
    logic        sum_return_loss;
    logic [1:0]  sum_chain;
    logic [63:0] sum_base;

    logic        wr_valid;
    logic [5:0]  wr_row;
    logic [63:0] wr_value;
    logic [63:0] prev_value;

    // read stage decisions
    logic [1:0] keep_half;

    assign keep_half[0] = !walk_active && !(!upd_valid && acc_wait && acc_op == 3'd3);
    assign keep_half[1] = !walk_active && !(!upd_valid && acc_wait && acc_op == 3'd5);

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            cap_valid <= 1'b0;
            sum_valid <= 1'b0;
            wr_valid <= 1'b0;
        end else begin
            cap_valid <= read_valid || walk_active;
            sum_valid <= cap_valid;
            wr_valid <= sum_valid;
        end
    end

    always_ff @(posedge core_ck) begin
        cap_access <= !upd_valid && acc_wait;
        cap_row <= walk_active ? walk_row : read_row;
        cap_add <= upd_valid ? upd_mismatch : '0;
        cap_fold <= keep_half[1] ? pend[read_row] : '0;
        cap_return_loss <= acc_op[2];
        cap_keep <= keep_half;
        cap_chain <= keep_half & {2{cap_valid && cap_row == read_row}};
        cap_hit_write <= sum_valid && sum_row == read_row;
        cap_hit_prev <= wr_valid && wr_row == read_row;
    end

    // SRAM
    logic [63:0] rdata;

    stats_ram u_ram (
        .clk   (core_ck),
        .ren   (read_valid),
        .raddr (read_row),
        .rdata (rdata),
        .wen   (wr_valid),
        .waddr (wr_row),
        .wdata (wr_value),
        .wmask ('1)
    );

    // capture stage
    logic [63:0] captured;

    always_comb begin
        if (cap_hit_write) begin
            captured = wr_value;
        end else if (cap_hit_prev) begin
            captured = prev_value;
        end else begin
            captured = rdata;
        end
        captured[31:0] = cap_keep[0] ? captured[31:0] : '0;
        captured[63:32] = cap_keep[1] ? captured[63:32] : '0;
    end

    always_ff @(posedge core_ck) begin
        sum_access <= cap_access;
        sum_row <= cap_row;
        sum_add <= cap_add;
        sum_fold <= cap_fold;
        sum_return_loss <= cap_return_loss;
        sum_chain <= cap_chain;
        sum_base <= captured;
    end

    // sum stage, both counters saturate
    logic [32:0] mismatch_sum;
    logic [32:0] loss_sum;
    logic [31:0] mismatch_current;
    logic [31:0] loss_current;
    logic [31:0] mismatch_next;
    logic [31:0] loss_next;

    assign mismatch_current = sum_chain[0] ? wr_value[31:0] : sum_base[31:0];
    assign loss_current = sum_chain[1] ? wr_value[63:32] : sum_base[63:32];
    assign mismatch_sum = {1'b0, mismatch_current} + {1'b0, sum_add};
    assign loss_sum = {1'b0, loss_current} + 33'(sum_fold);
    assign mismatch_next = mismatch_sum[32] ? '1 : mismatch_sum[31:0];
    assign loss_next = loss_sum[32] ? '1 : loss_sum[31:0];

    // write register
    always_ff @(posedge core_ck) begin
        wr_row <= sum_row;
        wr_value <= {loss_next, mismatch_next};
        prev_value <= wr_value;
    end

    // counter access: request, wait for a free cycle, answer, wait for the request to fall
    assign acc_done = sum_valid && sum_access;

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
            acc_op <= axi_op;
            acc_row <= axi_stream;
        end
        if (acc_done) begin
            axi_rdata <= sum_return_loss ? loss_next : mismatch_current;
        end
    end

    // ask for a gap after 16 refused cycles in a row
    logic [3:0] refused;
    logic       waiting;

    assign waiting = acc_wait || flush_ready;

    always_ff @(posedge core_ck) begin
        if (core_rst || !waiting || !upd_valid) begin
            refused <= '0;
            hole_req <= 1'b0;
        end else if (&refused) begin
            hole_req <= 1'b1;
        end else begin
            refused <= refused + 4'd1;
        end
    end

endmodule
