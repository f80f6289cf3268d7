// Integrated clock gate with test enable, as the kit's Liberty describes it.
// run.sh names a copy after each clock-gate master in the netlist.
module icg_model (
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
