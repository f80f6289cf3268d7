// Payload function, latency bin and record helpers

localparam logic [63:0] SEED_MIX = 64'hA076_1D64_78BD_642F;
localparam logic [63:0] ROUND_C0 = 64'h9E37_79B9_7F4A_7C15;
localparam logic [63:0] ROUND_C1 = 64'hBF58_476D_1CE4_E5B9;
localparam logic [63:0] ROUND_C2 = 64'h94D0_49BB_1331_11EB;
localparam logic [63:0] ROUND_C3 = 64'hD6E8_FEB8_6659_FD93;

localparam int PASS = 0;
localparam int CORRUPT = 1;
localparam int UNKNOWN = 2;
localparam int UNCONFIGURED = 3;

function automatic logic [63:0] rotl64(logic [63:0] x, int r);
    return (x << r) | (x >> (64 - r));
endfunction

// {seed_b, seed_a}
function automatic logic [127:0] payload_seed(logic [127:0] key, logic [5:0] stream, logic [23:0] seq);
    logic [63:0] k0;
    logic [63:0] k1;
    logic [63:0] m;
    logic [63:0] t;
    k0 = key[63:0];
    k1 = key[127:64];
    m = {34'b0, stream, seq};
    t = (k0 ^ m) + k1;
    return {rotl64(k1, 23) ^ t, t ^ SEED_MIX};
endfunction

function automatic logic [63:0] payload_word(logic [127:0] seed, logic [15:0] w);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] t;
    logic [63:0] c [4];
    int r [4];
    c[0] = ROUND_C0;
    c[1] = ROUND_C1;
    c[2] = ROUND_C2;
    c[3] = ROUND_C3;
    r[0] = 13;
    r[1] = 29;
    r[2] = 41;
    r[3] = 53;
    a = seed[63:0] ^ {48'b0, w};
    b = seed[127:64];
    for (int i = 0; i < 4; i++) begin
        t = a + b;
        a = t ^ c[i];
        b = rotl64(b, r[i]) ^ t;
    end
    return b;
endfunction

// expected beat b of a packet, header word left as zero
function automatic logic [511:0] payload_beat(logic [127:0] seed, int beat);
    logic [511:0] d;
    logic [15:0] w;
    for (int k = 0; k < 8; k++) begin
        w = 16'(8 * beat + k);
        d[64*k +: 64] = payload_word(seed, w);
    end
    if (beat == 0) begin
        d[63:0] = '0;
    end
    return d;
endfunction

function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] m;
    for (int j = 0; j < 64; j++) begin
        m[8*j +: 8] = {8{keep[j]}};
    end
    return m;
endfunction

function automatic int latency_bin(int unsigned latency);
    int lg;
    if (latency == 0) begin
        return 0;
    end
    lg = 31;
    while (latency[lg] == 1'b0) begin
        lg--;
    end
    if (lg - 4 < 0) begin
        return 0;
    end
    if (lg - 4 > 15) begin
        return 15;
    end
    return lg - 4;
endfunction

function automatic string status_name(int status);
    case (status)
        PASS: return "PASS";
        CORRUPT: return "CORRUPT";
        UNKNOWN: return "UNKNOWN";
        default: return "UNCONFIGURED";
    endcase
endfunction
