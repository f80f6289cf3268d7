// Scan shift test of the stitched netlist. With test_mode and scan_en high,
// scan_clk reaches every flop and each chain shifts one bit a cycle. We drive
// a pattern into all 16 chains at once and compare every scan_out bit, once
// the chain has filled, with the input delayed by the chain's length. Every
// SDFH stage outputs QN, so a chain of odd length also inverts.
module scan_tb;

    // ChainLength[16] from the stitching report, ScanFlops counted in the netlist
    `include "chains.svh"

    function automatic int longest();
        int result = 0;
        foreach (ChainLength[chain]) begin
            result = ChainLength[chain] > result ? ChainLength[chain] : result;
        end
        return result;
    endfunction

    localparam int Observed = 256;
    localparam int Cycles = longest() + Observed;
    localparam int WalkStart = 32;
    localparam int RandomStart = 96;

    // Bit n into a chain: alternating, then a single one at a place of the
    // chain's own, then pseudo-random. The alternating part alone cannot
    // tell a chain one flop short, because the shift and the lost inversion
    // cancel.
    function automatic logic pattern(int chain, int n);
        logic [31:0] hash;
        if (n < WalkStart) begin
            return logic'((n + chain) % 2);
        end
        if (n < RandomStart) begin
            return n == WalkStart + 4 * chain;
        end
        hash = n * 32'h9e3779b1 ^ chain * 32'h85ebca6b;
        hash ^= hash >> 15;
        hash *= 32'h2c1b3c6d;
        hash ^= hash >> 12;
        return hash[16];
    endfunction

    logic        scan_clk;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    // Functional clocks and resets are held low. The other inputs are left
    // open, since with scan_en high no flop reads them.
    callanish_rv dut (
        .core_clk   (1'b0),
        .cfg_clk    (1'b0),
        .ts_clk     (1'b0),
        .scan_clk   (scan_clk),
        .core_rst_n (1'b0),
        .cfg_rst_n  (1'b0),
        .ts_rst_n   (1'b0),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    logic seen [16][Cycles + 1];

    // Length that the chain's output stream shows, or 0 if none fits
    function automatic int shift_of(int chain);
        for (int length = 1; length <= Cycles - Observed / 2; length++) begin
            bit fits = 1;
            for (int edge_count = length; edge_count <= Cycles && fits; edge_count++) begin
                fits = seen[chain][edge_count] === (pattern(chain, edge_count - length) ^ logic'(length % 2));
            end
            if (fits) begin
                return length;
            end
        end
        return 0;
    endfunction

    int failures;
    int total;

    initial begin
        failures = 0;
        total = 0;
        foreach (ChainLength[chain]) begin
            total += ChainLength[chain];
        end
        if (total != ScanFlops) begin
            $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, ScanFlops);
            failures++;
        end

        // Shift. Edge m clocks in the bit driven since the falling edge
        // before it, and scan_out is read at the falling edge after it.
        scan_clk = 0;
        for (int chain = 0; chain < 16; chain++) begin
            scan_in[chain] = pattern(chain, 0);
        end
        for (int edge_count = 1; edge_count <= Cycles; edge_count++) begin
            #5ns scan_clk = 1;
            #5ns scan_clk = 0;
            for (int chain = 0; chain < 16; chain++) begin
                seen[chain][edge_count] = scan_out[chain];
                scan_in[chain] = pattern(chain, edge_count);
            end
        end

        // Compare once each chain has filled.
        for (int chain = 0; chain < 16; chain++) begin
            automatic int length = ChainLength[chain];
            automatic int wrong = 0;
            automatic int first_wrong = 0;
            for (int edge_count = length; edge_count <= Cycles; edge_count++) begin
                automatic logic expected = pattern(chain, edge_count - length) ^ logic'(length % 2);
                if (seen[chain][edge_count] !== expected) begin
                    if (wrong == 0) begin
                        first_wrong = edge_count;
                    end
                    wrong++;
                end
            end
            if (wrong == 0) begin
                $display("SCAN chain %0d: %0d flops, %0d bits out as expected", chain, length,
                    Cycles - length + 1);
            end else begin
                automatic int shift = shift_of(chain);
                failures++;
                $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong from edge %0d, %s", chain, length,
                    wrong, Cycles - length + 1, first_wrong,
                    shift > 0 ? $sformatf("shifts as a chain of %0d", shift) : "no chain length fits");
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: 16 chains, %0d flops, %0d cycles", total, Cycles);
            $finish;
        end else begin
            $display("SCAN FAIL: %0d faults", failures);
            $fatal(1);
        end
    end

endmodule
