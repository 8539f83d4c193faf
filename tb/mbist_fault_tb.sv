// Memory BIST with one read data bit of one SRAM held stuck, on the final netlist
`timescale 1ns/1ps

module mbist_fault_tb;

    localparam real CLK_NS = 8.51;
    localparam real SCLK_HALF_NS = 25.0;
    localparam real CS_LEAD_NS = 25.0;
    localparam real CS_HIGH_NS = 60.0;
    localparam int RESET_CYCLES = 8;
    localparam int BIST_MIN_CYCLES = 5120;
    localparam int TAKE_CYCLES = 16;
    localparam int BIST_LIMIT_CYCLES = 20000;
    localparam int BANKS = 8;
    localparam int MEMORIES = 12;

    localparam logic [15:0] ID = 16'h3000;
    localparam logic [15:0] CONTROL = 16'h3001;
    localparam logic [15:0] STATUS = 16'h3002;
    localparam logic [15:0] BIST_RESULT = 16'h3003;
    localparam logic [31:0] ID_VALUE = 32'h5650_4701;
    localparam logic [31:0] BIST_START = 32'h0000_0100;
    localparam int BIST_BUSY = 20;
    localparam int BIST_DONE = 21;

    // Pins; rst_n stays unknown until the first drive
    logic        clk = 1'b0;
    logic        rst_n;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire  [15:0] port_data [4];
    wire  [3:0]  port_strobe;

    vpg_chip dut (
        .clk(clk),
        .rst_n(rst_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .port0_data(port_data[0]),
        .port0_strobe(port_strobe[0]),
        .port0_fail(1'b0),
        .port1_data(port_data[1]),
        .port1_strobe(port_strobe[1]),
        .port1_fail(1'b0),
        .port2_data(port_data[2]),
        .port2_strobe(port_strobe[2]),
        .port2_fail(1'b0),
        .port3_data(port_data[3]),
        .port3_strobe(port_strobe[3]),
        .port3_fail(1'b0),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    // Fault selection
    string macro_name = "bank0";
    int    fault_macro = -1;
    int    fault_bit = 0;
    int    stuck = 1;
    bit    stuck_value;
    bit    no_force;
    bit    fault_on = 1'b0;

    int errors = 0;
    int cycle = 0;
    int address_cycle;
    int last_edge_cycle;
    real last_edge_ns;

    always #(CLK_NS / 2.0) clk = ~clk;

    always @(posedge clk) cycle++;

    function automatic string memory_name(input int index);
        if (index < BANKS) begin
            return $sformatf("bank%0d", index);
        end
        return $sformatf("prog%0d", index - BANKS);
    endfunction

    task automatic error(input string text);
        errors++;
        $display("ERROR %0.1f ns: %s", $realtime, text);
    endtask

    // Stuck bit on A_DOUT of the selected macro. A force needs a constant bit
    // index, so every bit gets its own block and only the selected one acts.
    for (genvar b = 0; b < 64; b++) begin : g_bank_bit
        always @(fault_on) begin
            if (fault_bit == b && fault_macro < BANKS) begin
                if (fault_on) begin
                    case (fault_macro)
                        0: force dut.\u_core.g_bank[0].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        1: force dut.\u_core.g_bank[1].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        2: force dut.\u_core.g_bank[2].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        3: force dut.\u_core.g_bank[3].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        4: force dut.\u_core.g_bank[4].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        5: force dut.\u_core.g_bank[5].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        6: force dut.\u_core.g_bank[6].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        7: force dut.\u_core.g_bank[7].u_bank.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        default: ;
                    endcase
                end else begin
                    case (fault_macro)
                        0: release dut.\u_core.g_bank[0].u_bank.u_sram.u_macro .A_DOUT[b];
                        1: release dut.\u_core.g_bank[1].u_bank.u_sram.u_macro .A_DOUT[b];
                        2: release dut.\u_core.g_bank[2].u_bank.u_sram.u_macro .A_DOUT[b];
                        3: release dut.\u_core.g_bank[3].u_bank.u_sram.u_macro .A_DOUT[b];
                        4: release dut.\u_core.g_bank[4].u_bank.u_sram.u_macro .A_DOUT[b];
                        5: release dut.\u_core.g_bank[5].u_bank.u_sram.u_macro .A_DOUT[b];
                        6: release dut.\u_core.g_bank[6].u_bank.u_sram.u_macro .A_DOUT[b];
                        7: release dut.\u_core.g_bank[7].u_bank.u_sram.u_macro .A_DOUT[b];
                        default: ;
                    endcase
                end
            end
        end
    end

    for (genvar b = 0; b < 32; b++) begin : g_prog_bit
        always @(fault_on) begin
            if (fault_bit == b && fault_macro >= BANKS) begin
                if (fault_on) begin
                    case (fault_macro - BANKS)
                        0: force dut.\u_core.g_port[0].u_sequencer.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        1: force dut.\u_core.g_port[1].u_sequencer.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        2: force dut.\u_core.g_port[2].u_sequencer.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        3: force dut.\u_core.g_port[3].u_sequencer.u_sram.u_macro .A_DOUT[b] = stuck_value;
                        default: ;
                    endcase
                end else begin
                    case (fault_macro - BANKS)
                        0: release dut.\u_core.g_port[0].u_sequencer.u_sram.u_macro .A_DOUT[b];
                        1: release dut.\u_core.g_port[1].u_sequencer.u_sram.u_macro .A_DOUT[b];
                        2: release dut.\u_core.g_port[2].u_sequencer.u_sram.u_macro .A_DOUT[b];
                        3: release dut.\u_core.g_port[3].u_sequencer.u_sram.u_macro .A_DOUT[b];
                        default: ;
                    endcase
                end
            end
        end
    end

    // SPI host, mode 0, at 20 MHz
    task automatic spi_frame(input int bits, input logic [63:0] tx, output logic [63:0] rx);
        rx = '0;
        spi_cs_n = 1'b0;
        spi_mosi = tx[63];
        #(CS_LEAD_NS);
        for (int i = 0; i < bits; i++) begin
            spi_sclk = 1'b1;
            rx = {rx[62:0], spi_miso};
            if (i == 23) begin
                address_cycle = cycle;
            end
            last_edge_cycle = cycle;
            last_edge_ns = $realtime;
            #(SCLK_HALF_NS);
            spi_sclk = 1'b0;
            spi_mosi = i < 63 ? tx[62 - i] : 1'b0;
            #(SCLK_HALF_NS);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(CS_HIGH_NS);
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

    // BIST as the bring-up procedure runs it: BIST_START, then STATUS until BIST_DONE
    task automatic run_bist(output logic [31:0] status);
        int start_cycle;
        int busy_cycle;
        int polls;

        spi_write(CONTROL, BIST_START);
        start_cycle = last_edge_cycle;
        $display("FAULT BIST_START written at %0.1f ns", last_edge_ns);

        // A read returns STATUS as it was a few cycles after its address, so
        // the done edge lies between the address of the last busy poll and
        // that of the first done poll
        polls = 0;
        busy_cycle = start_cycle;
        do begin
            if (polls > 0) begin
                busy_cycle = address_cycle;
            end
            spi_read(STATUS, status);
            polls++;
            if (polls == 1 && (status[BIST_BUSY] !== 1'b1 || status[BIST_DONE] !== 1'b0)) begin
                error($sformatf("STATUS reads %h right after BIST_START, expected BIST_BUSY alone", status));
            end
            if (cycle - start_cycle > BIST_LIMIT_CYCLES) begin
                error($sformatf("BIST_DONE not set after %0d cycles, STATUS %h", cycle - start_cycle, status));
                break;
            end
        end while (status[BIST_DONE] !== 1'b1);
        $display("FAULT BIST_DONE seen at %0.1f ns, set between %0d and %0d cycles after BIST_START, %0d polls",
                 $realtime, busy_cycle - start_cycle, address_cycle - start_cycle, polls);

        if (address_cycle - start_cycle + TAKE_CYCLES < BIST_MIN_CYCLES) begin
            error($sformatf("BIST_DONE set within %0d cycles, the march alone takes %0d",
                            address_cycle - start_cycle + TAKE_CYCLES, BIST_MIN_CYCLES));
        end
        if (status !== (32'h1 << BIST_DONE)) begin
            error($sformatf("STATUS reads %h at the end, expected %h (BIST_DONE alone)", status,
                            32'h1 << BIST_DONE));
        end
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] expected;

        // Plusargs
        void'($value$plusargs("macro=%s", macro_name));
        void'($value$plusargs("bit=%d", fault_bit));
        void'($value$plusargs("stuck=%d", stuck));
        no_force = $test$plusargs("no_force");
        for (int i = 0; i < MEMORIES; i++) begin
            if (macro_name == memory_name(i)) begin
                fault_macro = i;
            end
        end
        if (fault_macro < 0 || fault_bit < 0 || fault_bit >= (fault_macro < BANKS ? 64 : 32) || stuck < 0
            || stuck > 1) begin
            $display("FAULT FAIL: no such fault, +macro=%s +bit=%0d +stuck=%0d", macro_name, fault_bit, stuck);
            $display("FAULT macros bank0 to bank7 have bits 0 to 63, prog0 to prog3 bits 0 to 31, stuck is 0 or 1");
            $fatal(1, "bad fault selection");
        end
        stuck_value = stuck[0];
        expected = 32'h1 << fault_macro;
        $display("FAULT %s A_DOUT[%0d] stuck at %0d%s", macro_name, fault_bit, stuck,
                 no_force ? ", not forced" : "");

        // Reset, as at bring-up
        #1.0;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        spi_read(ID, value);
        if (value !== ID_VALUE) begin
            error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
        end
        spi_read(STATUS, value);
        if (value !== 32'h0) begin
            error($sformatf("STATUS reads %h before BIST, expected 0", value));
        end

        // The fault holds from before the start until BIST_DONE is seen
        fault_on = !no_force;
        #1.0;
        run_bist(value);
        fault_on = 1'b0;

        // Result
        spi_read(BIST_RESULT, value);
        $display("FAULT BIST_RESULT %h", value);
        for (int i = 0; i < MEMORIES; i++) begin
            $display("FAULT %s %s", memory_name(i), value[i] ? "fail" : "pass");
        end
        if (value[fault_macro] !== 1'b1) begin
            error($sformatf("no fail seen on %s, where A_DOUT[%0d] was meant to be stuck at %0d", macro_name,
                            fault_bit, stuck));
        end
        if ((value & ~expected) !== 32'h0) begin
            error($sformatf("BIST_RESULT %h shows a fail beyond %s", value, macro_name));
        end

        // A second start must clear the fail bit, and without the fault the run passes
        run_bist(value);
        spi_read(BIST_RESULT, value);
        $display("FAULT BIST_RESULT %h after a second run without the fault", value);
        if (value !== 32'h0) begin
            error($sformatf("BIST_RESULT reads %h after a second run without the fault, expected 0", value));
        end

        if (errors == 0) begin
            $display("FAULT PASS");
        end else begin
            $display("FAULT FAIL with %0d errors", errors);
            $fatal(1, "the BIST result does not match the fault");
        end
        $finish;
    end

endmodule
