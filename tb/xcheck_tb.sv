// Four-state check that no chip output is unknown once reset has been released
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_NS = 8.51;
    localparam real SCLK_HALF_NS = 25.0;
    localparam int RESET_CYCLES = 4;
    localparam logic [31:0] ID_VALUE = 32'h5650_4701;

    // Pins; rst_n stays unknown until the first drive
    logic        clk = 1'b0;
    logic        rst_n;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic [3:0]  fail_pin = 4'b0;
    wire         spi_miso;
    wire  [15:0] port0_data;
    wire  [15:0] port1_data;
    wire  [15:0] port2_data;
    wire  [15:0] port3_data;
    wire         port0_strobe;
    wire         port1_strobe;
    wire         port2_strobe;
    wire         port3_strobe;

    vpg_chip dut (
        .clk(clk),
        .rst_n(rst_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .port0_data(port0_data),
        .port0_strobe(port0_strobe),
        .port0_fail(fail_pin[0]),
        .port1_data(port1_data),
        .port1_strobe(port1_strobe),
        .port1_fail(fail_pin[1]),
        .port2_data(port2_data),
        .port2_strobe(port2_strobe),
        .port2_fail(fail_pin[2]),
        .port3_data(port3_data),
        .port3_strobe(port3_strobe),
        .port3_fail(fail_pin[3]),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    bit checking = 1'b0;
    int cycles = 0;
    int unknown = 0;
    int errors = 0;
    int strobes = 0;

    always #(CLK_NS / 2.0) clk = ~clk;

    // Every output, half a cycle after each rising edge
    always @(negedge clk) begin
        if (checking) begin
            logic [63:0] data;
            logic [3:0]  strobe;
            data = {port3_data, port2_data, port1_data, port0_data};
            strobe = {port3_strobe, port2_strobe, port1_strobe, port0_strobe};
            cycles++;
            if ($isunknown(data) || $isunknown(strobe) || $isunknown(spi_miso)) begin
                unknown++;
                if (unknown <= 10) begin
                    $display("ERROR %0.1f ns: unknown output, data %h strobes %b miso %b", $realtime, data, strobe,
                             spi_miso);
                end
            end
        end
    end

    always @(posedge port0_strobe) strobes++;

    // SPI host, mode 0
    task automatic spi_frame(input int bits, input logic [63:0] tx, output logic [63:0] rx);
        rx = '0;
        spi_cs_n = 1'b0;
        spi_mosi = tx[63];
        for (int i = 0; i < bits; i++) begin
            #(SCLK_HALF_NS);
            spi_sclk = 1'b1;
            rx = {rx[62:0], spi_miso};
            #(SCLK_HALF_NS);
            spi_sclk = 1'b0;
            spi_mosi = i < 63 ? tx[62 - i] : 1'b0;
        end
        #(SCLK_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCLK_HALF_NS);
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
        logic [63:0] rx;
        spi_frame(56, {8'h02, address, data, 8'h00}, rx);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
        logic [63:0] rx;
        spi_frame(64, {8'h03, address, 8'h00, 32'h0}, rx);
        data = rx[31:0];
    endtask

    initial begin
        logic [31:0] value;

        // The step from unknown to 0 acts on every register, as the pad's level would
        #1.0;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        checking = 1'b1;
        repeat (4) @(posedge clk);

        spi_read(16'h3000, value);
        if (value !== ID_VALUE) begin
            errors++;
            $display("ERROR: ID reads %h", value);
        end

        // Port 0 plays four vectors of one word, then stops
        spi_write(16'h0000, 32'h2222_1111);
        spi_write(16'h0001, 32'h4444_3333);
        spi_write(16'h2000, 32'h1000_0003);
        spi_write(16'h2001, 32'h7000_0000);
        spi_write(16'h3001, 32'h0000_0001);
        repeat (200) @(posedge clk);
        spi_read(16'h3002, value);
        if (value !== 32'h0) begin
            errors++;
            $display("ERROR: STATUS reads %h after the run", value);
        end
        if (strobes != 4 || port0_data !== 16'h4444) begin
            errors++;
            $display("ERROR: port 0 gave %0d strobes and ends on %h", strobes, port0_data);
        end

        $display("XCHECK %0d cycles after reset, %0d with an unknown output", cycles, unknown);
        if (unknown == 0 && errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
            $fatal(1, "unknown outputs after reset");
        end
        $finish;
    end

    initial begin
        #(1.0e6);
        $display("XCHECK FAIL: watchdog");
        $fatal(1, "watchdog");
    end

endmodule
