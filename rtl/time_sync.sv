// Time crossing from ts_clk into core_clk. We register ts_time, Gray-encode
// it on ts_clk and pass each bit through its own synchronizer, so while
// ts_time steps by one the core sees either the old or the new count. After
// a core or ts reset the crossing must be quiet for 64 core cycles before the
// decoded value is taken as now, and now holds while time_valid is low.
module time_sync (
    input  logic        ts_ck,
    input  logic        ts_rst,
    input  logic [47:0] ts_time,
    input  logic        core_ck,
    input  logic        core_rst,
    input  logic        ts_rst_core,
    output logic [31:0] now,
    output logic        time_valid
);

    // capture and Gray encode
    logic [47:0] time_q;
    logic [47:0] gray_q;

    always_ff @(posedge ts_ck) begin
        if (ts_rst) begin
            time_q <= '0;
            gray_q <= '0;
        end else begin
            time_q <= ts_time;
            gray_q <= time_q ^ (time_q >> 1);
        end
    end

    // synchronizers
    logic [47:0] gray_sync;

    for (genvar i = 0; i < 48; i++) begin : g_sync
        sync_bit u_sync (
            .clk (core_ck),
            .d   (gray_q[i]),
            .q   (gray_sync[i])
        );
    end

    // Bit i of the count is the XOR of Gray bits 47 down to i. We build it as
    // a log-depth suffix XOR to keep the cycle after the synchronizers short.
    logic [47:0] suffix [6];
    logic [31:0] decoded;

    assign suffix[0] = gray_sync;

    for (genvar k = 0; k < 5; k++) begin : g_level
        for (genvar i = 0; i < 48; i++) begin : g_bit
            if (i + (1 << k) < 48) begin : g_xor
                assign suffix[k + 1][i] = suffix[k][i] ^ suffix[k][i + (1 << k)];
            end else begin : g_pass
                assign suffix[k + 1][i] = suffix[k][i];
            end
        end
    end

    for (genvar i = 0; i < 32; i++) begin : g_decode
        if (i + 32 < 48) begin : g_xor
            assign decoded[i] = suffix[5][i] ^ suffix[5][i + 32];
        end else begin : g_pass
            assign decoded[i] = suffix[5][i];
        end
    end

    // settling count after a core or ts reset
    localparam logic [5:0] SettleLast = 6'd63;

    logic [5:0] settle_count;
    logic       settled;

    assign settled = settle_count == SettleLast;

    always_ff @(posedge core_ck) begin
        if (core_rst || ts_rst_core) begin
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 6'd1;
        end
    end

    // time_valid rises on the 64th quiet cycle, together with the first value
    always_ff @(posedge core_ck) begin
        if (core_rst || ts_rst_core) begin
            time_valid <= 1'b0;
        end else if (settled) begin
            time_valid <= 1'b1;
        end
    end

    // now holds its last value through a ts reset
    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            now <= '0;
        end else if (settled && !ts_rst_core) begin
            now <= decoded;
        end
    end

endmodule
