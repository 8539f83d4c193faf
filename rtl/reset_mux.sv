// Test bypass of an asynchronous reset, select_b = 1 gives rst_b. It is one
// kit cell, so that synthesis keeps it as drawn: built from the RTL, the
// multiplexer got a consensus term that put the pad reset on every clear in
// functional mode as well.
module reset_mux (
    input  logic rst_a,
    input  logic rst_b,
    input  logic select_b,
    output logic rst_out
);

    sg13g2_mux2_1 u_cell (
        .A0 (rst_a),
        .A1 (rst_b),
        .S  (select_b),
        .X  (rst_out)
    );

endmodule
