// Test clock mux at a clock root
module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic sel_test,
    output logic clk_out
);

    logic sel_func;

    assign sel_func = !sel_test;

    // The kit has no 2:1 mux cell, so we place one AO22 by hand. Each clock
    // then passes exactly one cell (u_mux), which the flow finds by name and
    // keeps, and the select inverter stays off the clock path.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (sel_func),
        .B1 (clk_test),
        .B2 (sel_test),
        .Y  (clk_out)
    );

endmodule
