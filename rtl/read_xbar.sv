// Crossbar from the eight capture registers to one word register per port,
// each clocked in its port's domain and steered by the bank its entry names
module read_xbar (
    input  logic [3:0]       clk_port,
    input  logic             rst_n,
    input  logic [7:0][63:0] capture,
    input  logic [3:0]       load,
    input  logic [3:0][2:0]  bank,
    output logic [3:0][63:0] data
);

    for (genvar p = 0; p < 4; p++) begin : g_port
        logic [63:0] word_q;

        always_ff @(posedge clk_port[p] or negedge rst_n) begin
            if (!rst_n) begin
                word_q <= '0;
            end else if (load[p]) begin
                word_q <= capture[bank[p]];
            end
        end

        assign data[p] = word_q;
    end

endmodule
