// Synchronizer model for the testbench: an input that changed since the last
// edge may resolve to either value, bit by bit, as a metastable flop would
module sync_bit (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic d_last;
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        if (d != d_last && $urandom_range(1) == 1) begin
            stage1 <= !d;
        end else begin
            stage1 <= d;
        end
        d_last <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
