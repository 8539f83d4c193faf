// Scan shift and capture through the four chains of a netlist with scan
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real CLK_NS = 40.0;
    localparam real INPUT_NS = 10.0;
    localparam int CHAINS = 4;
    localparam int MARGIN = 64;
    localparam int MAX_LENGTH = 16384;
    localparam logic [3:0] CAPTURE_FAIL = 4'b1010;

    logic        clk = 1'b0;
    logic        scan_en = 1'b1;
    logic [3:0]  scan_in = 4'b0;
    wire  [15:0] port_data [CHAINS];
    wire  [3:0]  strobe;
    wire         spi_miso;
    wire  [3:0]  scan_out;

    vpg_chip dut (
        .clk(clk),
        .rst_n(1'b1),
        .spi_sclk(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .port0_data(port_data[0]),
        .port0_strobe(strobe[0]),
        .port0_fail(scan_in[0]),
        .port1_data(port_data[1]),
        .port1_strobe(strobe[1]),
        .port1_fail(scan_in[1]),
        .port2_data(port_data[2]),
        .port2_strobe(strobe[2]),
        .port2_fail(scan_in[2]),
        .port3_data(port_data[3]),
        .port3_strobe(strobe[3]),
        .port3_fail(scan_in[3]),
        .scan_en(scan_en),
        .test_mode(1'b1)
    );

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_out
        assign scan_out[chain] = port_data[chain][0];
    end

    int errors = 0;
    logic [3:0] pattern [2 * MAX_LENGTH];
    logic [3:0] seen [2 * MAX_LENGTH];

    always #(CLK_NS / 2.0) clk = ~clk;

    task automatic error(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns: %s", $realtime, text);
        end
    endtask

    // One cycle: the inputs change INPUT_NS after the rising edge, the outputs are read just before the next one
    task automatic cycle(input logic [3:0] value, output logic [3:0] out);
        @(posedge clk);
        #(INPUT_NS);
        scan_in = value;
        #(CLK_NS - INPUT_NS - 1.0);
        out = scan_out;
    endtask

    initial begin
        int longest;
        int total;
        int latency;
        int matched;
        logic [3:0] out;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        total = longest + MARGIN;

        // Shift: a random pattern into every chain at once
        for (int k = 0; k < total; k++) begin
            pattern[k] = 4'($urandom);
            cycle(pattern[k], seen[k]);
        end

        // A bit applied in cycle k leaves the chain in cycle k + length, half a cycle sooner when it enters on a
        // falling-edge register
        for (int chain = 0; chain < CHAINS; chain++) begin
            latency = CHAIN_LENGTH[chain] - CHAIN_FALLING_LEAD[chain];
            matched = 0;
            for (int k = 0; k + latency < total; k++) begin
                if (seen[k + latency][chain] !== pattern[k][chain]) begin
                    error($sformatf("chain %0d: bit %0d in gave %b out after %0d cycles, expected %b", chain, k,
                                    seen[k + latency][chain], latency, pattern[k][chain]));
                end else begin
                    matched++;
                end
            end
            $display("SCAN chain %0d: %0d registers, %0d of %0d bits out after %0d cycles", chain,
                     CHAIN_LENGTH[chain], matched, total - latency, latency);
        end

        // Capture one functional cycle from an all-zero state, with the fail pins at a known value
        for (int k = 0; k < longest; k++) begin
            cycle(4'b0, out);
        end
        @(posedge clk);
        #(INPUT_NS);
        scan_en = 1'b0;
        scan_in = CAPTURE_FAIL;
        @(posedge clk);
        #(INPUT_NS);
        scan_en = 1'b1;
        scan_in = 4'b0;
        #(CLK_NS - INPUT_NS - 1.0);
        seen[0] = scan_out;
        for (int k = 1; k < longest; k++) begin
            cycle(4'b0, seen[k]);
        end

        // Shift out: register i of a chain leaves in cycle length - 1 - i
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unknown;
            unknown = 0;
            for (int k = 0; k < CHAIN_LENGTH[chain]; k++) begin
                if ($isunknown(seen[k][chain])) unknown++;
            end
            if (unknown != 0) begin
                error($sformatf("chain %0d: %0d unknown bits shifted out after the capture", chain, unknown));
            end
        end
        for (int check = 0; check < CHECKS; check++) begin
            logic expected;
            logic got;
            expected = CHECK_SOURCE[check] < CHAINS ? CAPTURE_FAIL[CHECK_SOURCE[check]] : 1'b1;
            got = seen[CHAIN_LENGTH[CHECK_CHAIN[check]] - 1 - CHECK_POSITION[check]][CHECK_CHAIN[check]];
            if (got !== expected) begin
                error($sformatf("chain %0d register %0d captured %b, expected %b", CHECK_CHAIN[check],
                                CHECK_POSITION[check], got, expected));
            end
        end
        $display("SCAN capture: %0d known registers checked", CHECKS);

        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL with %0d errors", errors);
            $fatal(1, "scan shift");
        end
        $finish;
    end

endmodule
