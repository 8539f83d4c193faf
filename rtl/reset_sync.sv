// Core reset synchronizer, bypassed in test mode
module reset_sync (
    input  logic clk,
    input  logic rst_n_pad,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_pad) begin
        if (!rst_n_pad) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan drives every reset straight from the pad
    reset_mux u_bypass (
        .rst_a    (stage2),
        .rst_b    (rst_n_pad),
        .select_b (test_mode),
        .rst_out  (rst_n_out)
    );

endmodule
