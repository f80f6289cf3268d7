// Beat store from issue to compare, a FIFO of clock-gated rows
module data_buffer #(
    parameter int DEPTH = 5,
    parameter int WIDTH = 578
) (
    input  logic             core_ck,
    input  logic             core_rst,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head
);

    // one-hot row pointers
    logic [DEPTH-1:0] write_row;
    logic [DEPTH-1:0] read_row;

    always_ff @(posedge core_ck) begin
        if (core_rst) begin
            write_row <= DEPTH'(1);
            read_row <= DEPTH'(1);
        end else begin
            if (push) begin
                write_row <= {write_row[DEPTH-2:0], write_row[DEPTH-1]};
            end
            if (pop) begin
                read_row <= {read_row[DEPTH-2:0], read_row[DEPTH-1]};
            end
        end
    end

    // rows, each seen through its read select
    logic [WIDTH-1:0] selected [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : store
        logic             row_ck;
        logic [WIDTH-1:0] row;

        clock_gate u_gate (
            .clk     (core_ck),
            .en      (push && write_row[i]),
            .test_en (scan_en),
            .gclk    (row_ck)
        );

        always_ff @(posedge row_ck) begin
            row <= push_data;
        end

        assign selected[i] = {WIDTH{read_row[i]}} & row;
    end

    // oldest row
    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | selected[i];
        end
    end

endmodule
