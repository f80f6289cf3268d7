// Reset synchronizer: two flops, asserts and releases on the clock
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

    logic stage1_n;
    logic stage2_n;

    // the pin feeds the first stage directly, and the flops carry no reset
    always_ff @(posedge clk) begin
        stage1_n <= rst_n_in;
        stage2_n <= stage1_n;
    end

    assign rst_out = !stage2_n;

endmodule
