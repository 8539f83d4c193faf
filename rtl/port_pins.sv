// Data and strobe output registers of one port, placed at its pads
module port_pins (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stop,
    input  logic [15:0] vector,
    input  logic        launch,
    input  logic        strobe,
    output logic [15:0] data_pin,
    output logic        strobe_pin
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_pin <= '0;
        end else if (launch && !stop) begin
            data_pin <= vector;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_pin <= 1'b0;
        end else begin
            strobe_pin <= strobe && !stop;
        end
    end

endmodule
