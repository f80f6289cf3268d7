// Histogram bank: read-increment-write loop over one 128x64 register file.
// An access reads in its first cycle. In the next cycle the addressed 32-bit
// half is selected (or cleared) into the write register, which drives the
// write port one cycle later and returns the value of a background read. The
// increment sits after the write register, so the SRAM read has the whole
// cycle to the register. The two writes that the SRAM read cannot yet see are
// forwarded, so updates of one counter in consecutive cycles all count.
module hist_bank (
    input  logic        clk,
    input  logic        rst,

    // response update
    input  logic        upd_valid,
    input  logic [6:0]  upd_row,
    input  logic        upd_half,

    // background access in a cycle without an update
    input  logic        bg_valid,
    input  logic [6:0]  bg_row,
    input  logic        bg_half,
    input  logic        bg_clear,
    output logic        bg_taken,
    output logic        bg_done,
    output logic [31:0] bg_value,

    // clearing walk
    input  logic        walk_valid,
    input  logic [6:0]  walk_row
);

    // read stage
    logic       read_valid;
    logic [6:0] read_row;
    logic       read_half;

    assign bg_taken = bg_valid && !upd_valid;
    assign read_valid = upd_valid || bg_valid;
    assign read_row = upd_valid ? upd_row : bg_row;
    assign read_half = upd_valid ? upd_half : bg_half;

    // increment stage registers
    logic       inc_valid;
    logic       inc_write;
    logic       inc_clear;
    logic       inc_bg;
    logic [6:0] inc_row;
    logic       inc_half;
    logic       inc_fwd_first;
    logic       inc_fwd_second;

    // write register and the value written before it
    logic        wr_valid;
    logic [6:0]  wr_row;
    logic        wr_mask_low;
    logic        wr_mask_high;
    logic        wr_half;
    logic [31:0] wr_base;
    logic        wr_step;
    logic [31:0] wr_value;
    logic [31:0] prev_value;

    // Forwarding hits, decided a cycle ahead from registers. The write's half
    // is kept apart from the mask flops, which load 32 SRAM pins each, and
    // the clearing walk needs no forwarding since nothing reads during it.
    logic hit_increment;
    logic hit_write;

    assign hit_increment = inc_valid && inc_write && inc_row == read_row && inc_half == read_half;
    assign hit_write = wr_valid && wr_row == read_row && wr_half == read_half;

    always_ff @(posedge clk) begin
        if (rst) begin
            inc_valid <= 1'b0;
        end else begin
            inc_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        inc_write <= upd_valid || bg_clear;
        inc_clear <= !upd_valid && bg_clear;
        inc_bg <= !upd_valid;
        inc_row <= read_row;
        inc_half <= read_half;
        inc_fwd_first <= hit_increment;
        inc_fwd_second <= hit_write;
    end

    // SRAM
    logic [63:0] rdata;

    hist_ram u_ram (
        .clk   (clk),
        .ren   (read_valid),
        .raddr (read_row),
        .rdata (rdata),
        .wen   (wr_valid),
        .waddr (wr_row),
        .wdata ({wr_value, wr_value}),
        .wmask ({{32{wr_mask_high}}, {32{wr_mask_low}}})
    );

    // select with forwarding
    logic [31:0] stored;
    logic [31:0] forwarded;
    logic [31:0] current;

    assign stored = inc_half ? rdata[63:32] : rdata[31:0];
    assign forwarded = inc_fwd_first ? wr_value : prev_value;
    assign current = (inc_fwd_first || inc_fwd_second) ? forwarded : stored;

    // write register, which also returns a background access's value
    always_ff @(posedge clk) begin
        if (rst) begin
            wr_valid <= 1'b0;
            bg_done <= 1'b0;
        end else begin
            wr_valid <= walk_valid || (inc_valid && inc_write);
            bg_done <= inc_valid && inc_bg;
        end
    end

    assign bg_value = wr_base;

    always_ff @(posedge clk) begin
        if (walk_valid) begin
            wr_row <= walk_row;
            wr_mask_low <= 1'b1;
            wr_mask_high <= 1'b1;
            wr_base <= '0;
            wr_step <= 1'b0;
        end else begin
            wr_row <= inc_row;
            wr_mask_low <= !inc_half;
            wr_mask_high <= inc_half;
            wr_base <= inc_clear ? '0 : current;
            wr_step <= !inc_clear;
        end
        wr_half <= inc_half;
        prev_value <= wr_value;
    end

    // saturating increment of the written value
    always_comb begin
        if (wr_step && !(&wr_base)) begin
            wr_value = wr_base + 32'd1;
        end else begin
            wr_value = wr_base;
        end
    end

endmodule
