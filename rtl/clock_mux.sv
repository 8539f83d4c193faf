// Two-input clock multiplexer, select_b = 1 gives clk_b
module clock_mux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic select_b,
    output logic clk_out
);

    sg13g2_mux2_1 u_cell (
        .A0 (clk_a),
        .A1 (clk_b),
        .S  (select_b),
        .X  (clk_out)
    );

endmodule
