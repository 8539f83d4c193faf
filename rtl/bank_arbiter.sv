// Round-robin arbiter of one vector bank: ports 0 to 3, then the SPI host
module bank_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [4:0] request,
    output logic [4:0] grant
);

    logic [4:0] last_q;
    logic [4:0] after_last;
    logic [4:0] first_after;
    logic [4:0] first_any;

    // Requesters after the last one granted go first
    assign after_last  = request & ~((last_q << 1) - 5'd1);
    assign first_after = after_last & (~after_last + 5'd1);
    assign first_any   = request & (~request + 5'd1);
    assign grant       = (after_last != 5'd0) ? first_after : first_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_q <= 5'b10000;
        end else if (request != 5'd0) begin
            last_q <= grant;
        end
    end

endmodule
