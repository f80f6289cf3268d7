// Behavioural model of the fakeregfile_64x64 macro, pins as in its LEF
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [64];

    // rdata_out holds while ren_in is low
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // a read and a write of one word at one edge return the old word
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
