// Histogram bin of a latency in ticks: log2 classes from 32 ticks up
module latency_bin (
    input  logic [31:0] latency,
    output logic [3:0]  bin
);

    // leading one among bits 18 to 5, anything from bit 19 up is the top bin
    always_comb begin
        bin = 4'd0;
        for (int i = 5; i <= 18; i++) begin
            if (latency[i]) begin
                bin = 4'(i - 4);
            end
        end
        if (latency[31:19] != '0) begin
            bin = 4'd15;
        end
    end

endmodule
