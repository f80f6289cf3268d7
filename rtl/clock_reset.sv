// Clock roots with their test muxes, and the reset synchronizers
module clock_reset (
    input  logic core_clk,
    input  logic cfg_clk,
    input  logic ts_clk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic core_rst_n,
    input  logic cfg_rst_n,
    input  logic ts_rst_n,
    output logic core_ck,
    output logic cfg_ck,
    output logic ts_ck,
    output logic core_rst,
    output logic cfg_rst,
    output logic ts_rst,
    output logic ts_rst_core
);

    // test clock muxes
    clock_mux u_core_mux (
        .clk_func (core_clk),
        .clk_test (scan_clk),
        .sel_test (test_mode),
        .clk_out  (core_ck)
    );

    clock_mux u_cfg_mux (
        .clk_func (cfg_clk),
        .clk_test (scan_clk),
        .sel_test (test_mode),
        .clk_out  (cfg_ck)
    );

    clock_mux u_ts_mux (
        .clk_func (ts_clk),
        .clk_test (scan_clk),
        .sel_test (test_mode),
        .clk_out  (ts_ck)
    );

    // reset synchronizers, each in its own domain
    reset_sync u_core_rst (
        .clk      (core_ck),
        .rst_n_in (core_rst_n),
        .rst_out  (core_rst)
    );

    reset_sync u_cfg_rst (
        .clk      (cfg_ck),
        .rst_n_in (cfg_rst_n),
        .rst_out  (cfg_rst)
    );

    reset_sync u_ts_rst (
        .clk      (ts_ck),
        .rst_n_in (ts_rst_n),
        .rst_out  (ts_rst)
    );

    // The ts reset also goes straight into the core domain, so time_valid
    // falls before the Gray register is cleared on the slower ts_clk.
    reset_sync u_ts_rst_core (
        .clk      (core_ck),
        .rst_n_in (ts_rst_n),
        .rst_out  (ts_rst_core)
    );

endmodule
