// Behavioral models of the two kit cells that the RTL instantiates, for
// four-state simulation

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;
    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule
