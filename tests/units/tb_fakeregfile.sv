// Unit bench for the register file models: read latency, hold, write mask, read during write
module tb_fakeregfile;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic        ren;
    logic [6:0]  raddr;
    logic [63:0] rdata_large;
    logic [63:0] rdata_small;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    fakeregfile_128x64 u_large (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata_large),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

    fakeregfile_64x64 u_small (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr[5:0]),
        .rdata_out (rdata_small),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr[5:0]),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

    int errors = 0;
    int checks = 0;

    task automatic cycle(input logic r, input int ra, input logic w, input int wa, input logic [63:0] d, input logic [63:0] m);
        @(negedge clk);
        ren = r;
        raddr = 7'(ra);
        wen = w;
        waddr = 7'(wa);
        wdata = d;
        wmask = m;
    endtask

    task automatic expect_data(input logic [63:0] value);
        @(negedge clk);
        checks++;
        if (rdata_large != value || rdata_small != value) begin
            $display("ERROR read %h and %h, expected %h", rdata_large, rdata_small, value);
            errors++;
        end
    endtask

    initial begin
        // full write, then a masked write of the upper half
        cycle(1'b0, 0, 1'b1, 5, 64'h1111_2222_3333_4444, '1);
        cycle(1'b0, 0, 1'b1, 5, 64'hAAAA_BBBB_CCCC_DDDD, 64'hFFFF_FFFF_0000_0000);
        cycle(1'b1, 5, 1'b0, 0, '0, '0);
        expect_data(64'hAAAA_BBBB_3333_4444);

        // rdata holds while ren is low
        cycle(1'b0, 9, 1'b1, 9, 64'h5555_6666_7777_8888, '1);
        expect_data(64'hAAAA_BBBB_3333_4444);

        // read and write of one word at one edge return the old word, the next read the new one
        cycle(1'b1, 9, 1'b1, 9, 64'h0123_4567_89AB_CDEF, 64'h0000_0000_FFFF_FFFF);
        cycle(1'b1, 9, 1'b0, 0, '0, '0);
        checks++;
        if (rdata_large != 64'h5555_6666_7777_8888 || rdata_small != 64'h5555_6666_7777_8888) begin
            $display("ERROR read during write returned %h", rdata_large);
            errors++;
        end
        expect_data(64'h5555_6666_89AB_CDEF);

        if (errors == 0) begin
            $display("PASS tb_fakeregfile: %0d reads", checks);
        end else begin
            $display("FAIL tb_fakeregfile: %0d errors", errors);
        end
        $finish;
    end

endmodule
