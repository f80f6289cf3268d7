// Integrated clock gate with test enable, as the kit's Liberty describes it
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable;

    // transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable = ENA || SE;
        end
    end

    assign GCLK = CLK && enable;

endmodule
