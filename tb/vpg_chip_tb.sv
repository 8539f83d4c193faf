// Self-checking top-level testbench, driven by the case files in tests/cases
`timescale 1ns/1ps

module vpg_chip_tb;

    localparam int MEMORY_WORDS = 65536;
    localparam int EXPECT_BASE = 32'h8000;
    localparam int MAX_VECTORS = 8192;
    localparam int MAX_SYNCS = 256;
    localparam real SCLK_HALF_NS = 25.0;
    localparam real CS_HIGH_NS = 50.0;
    localparam real CS_AFTER_EDGE_NS = 20.0;
    localparam real WATCHDOG_NS = 40.0e6;

    localparam logic [7:0] OP_WRITE = 8'h01;
    localparam logic [7:0] OP_READ = 8'h02;
    localparam logic [7:0] OP_WAIT = 8'h03;
    localparam logic [7:0] OP_WAIT_STOPPED = 8'h04;
    localparam logic [7:0] OP_SECTION = 8'h05;
    localparam logic [7:0] OP_CHECK = 8'h06;
    localparam logic [7:0] OP_RESET = 8'h07;
    localparam logic [7:0] OP_RESET_HOLD = 8'h08;
    localparam logic [7:0] OP_FAIL = 8'h09;
    localparam logic [7:0] OP_FAIL_LEVEL = 8'h0A;
    localparam logic [7:0] OP_FRAME = 8'h0B;
    localparam logic [7:0] OP_RESET_IN_FRAME = 8'h0C;
    localparam logic [7:0] OP_MARK = 8'h0D;
    localparam logic [7:0] OP_NOISE = 8'h0E;
    localparam logic [7:0] OP_FRAME_AFTER_RESET = 8'h0F;
    localparam logic [7:0] OP_END = 8'hFF;

    localparam logic [15:0] STATUS = 16'h3002;

    // Pins
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic [3:0]  fail_pin = 4'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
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
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    logic [15:0] pin_data [4];
    logic        pin_strobe [4];
    assign pin_data[0] = port0_data;
    assign pin_data[1] = port1_data;
    assign pin_data[2] = port2_data;
    assign pin_data[3] = port3_data;
    assign pin_strobe[0] = port0_strobe;
    assign pin_strobe[1] = port1_strobe;
    assign pin_strobe[2] = port2_strobe;
    assign pin_strobe[3] = port3_strobe;

    // Run state
    real         period_ns = 8.51;
    string       test_name;
    logic [31:0] case_mem [MEMORY_WORDS];
    int          errors = 0;
    int          cycle = 0;
    bit          armed = 1'b0;
    bit          reset_hit = 1'b0;
    real         rst_rise_ns = -1.0e9;
    bit          early_frame = 1'b0;
    real         last_edge_ns = 0.0;

    // Section state, per port
    bit          section_active = 1'b0;
    int          expect_count [4];
    int          expect_base [4];
    int          expect_period [4];
    bit          expect_prefix [4];
    int          seen [4];
    int          strobe_at [4][MAX_VECTORS];
    bit          after_sync [4][MAX_VECTORS];
    bit          cut_short [4];
    bit          stretched [4];
    int          interval_max = 0;
    int          section_header = 0;

    // Pin monitor state
    logic [15:0] previous_data [4];
    logic        previous_strobe [4];
    bit          strobe_due [4];
    int          rise_cycle [4];
    int          changes_outside = 0;
    bit          trace = 1'b0;

    task automatic error(input string text);
        errors++;
        $display("ERROR %0.1f ns: %s", $realtime, text);
    endtask

    // Clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        trace = $test$plusargs("trace");
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge rst_n) reset_hit = 1'b1;

    // Pins after each rising edge, sampled half a cycle later
    always @(negedge clk) begin
        if (armed) begin
            monitor_pins();
        end
        reset_hit = 1'b0;
    end

    task automatic monitor_pins();
        for (int p = 0; p < 4; p++) begin
            logic [15:0] d;
            logic        s;
            bit          changed;
            bit          rose;
            bit          fell;
            d = pin_data[p];
            s = pin_strobe[p];

            if (!rst_n || reset_hit) begin
                if (d !== 16'h0 || s !== 1'b0) begin
                    error($sformatf("port %0d: data %h strobe %b during reset, expected 0", p, d, s));
                end
                previous_data[p] = 16'h0;
                previous_strobe[p] = 1'b0;
                strobe_due[p] = 1'b0;
                cut_short[p] = 1'b1;
                continue;
            end

            if ($isunknown(d) || $isunknown(s)) begin
                error($sformatf("port %0d: unknown pin value, data %h strobe %b", p, d, s));
                previous_data[p] = d;
                previous_strobe[p] = s;
                continue;
            end

            if (trace && (d != previous_data[p] || s != previous_strobe[p])) begin
                $display("TRACE cycle %0d port %0d data %h strobe %b", cycle, p, d, s);
            end
            changed = d != previous_data[p];
            rose = s && !previous_strobe[p];
            fell = !s && previous_strobe[p];

            if (changed && rose) begin
                error($sformatf("port %0d: data changed on the edge where its strobe rose (cycle %0d)", p, cycle));
            end
            if (strobe_due[p] && !rose && !expect_prefix[p]) begin
                error($sformatf("port %0d: data changed at cycle %0d but no strobe rose one cycle later", p,
                                cycle - 1));
            end
            strobe_due[p] = changed;

            if ((changed || rose) && !section_active) begin
                if (changes_outside < 8) begin
                    error($sformatf("port %0d: pins change while no port is meant to run (data %h strobe %b)",
                                    p, d, s));
                end
                changes_outside++;
            end

            if (changed && section_active && seen[p] > 0 && !cut_short[p]) begin
                if (cycle < rise_cycle[p] + expect_period[p] - 1) begin
                    error($sformatf("port %0d: data changed %0d cycles after its strobe rose, period %0d", p,
                                    cycle - rise_cycle[p], expect_period[p]));
                end
            end

            if (rose && section_active) begin
                record_vector(p, d);
            end

            if (fell && section_active && !cut_short[p] && !expect_prefix[p]) begin
                if (cycle - rise_cycle[p] != expect_period[p] / 2) begin
                    error($sformatf("port %0d: strobe high for %0d cycles, expected %0d at period %0d", p,
                                    cycle - rise_cycle[p], expect_period[p] / 2, expect_period[p]));
                end
            end

            previous_data[p] = d;
            previous_strobe[p] = s;
        end
    endtask

    task automatic record_vector(input int p, input logic [15:0] value);
        int k;
        int interval;
        logic [15:0] expected;
        k = seen[p];
        rise_cycle[p] = cycle;
        if (k >= expect_count[p] || k >= MAX_VECTORS) begin
            if (k == expect_count[p]) begin
                error($sformatf("port %0d: vector %0d (%h) played beyond the %0d expected", p, k, value,
                                expect_count[p]));
            end
            seen[p] = k + 1;
            return;
        end
        expected = case_mem[expect_base[p] + k][15:0];
        if (value !== expected) begin
            error($sformatf("port %0d: vector %0d is %h, expected %h", p, k, value, expected));
        end
        strobe_at[p][k] = cycle;
        if (k > 0) begin
            interval = cycle - strobe_at[p][k - 1];
            if (interval > interval_max) begin
                interval_max = interval;
            end
            if (interval < expect_period[p]) begin
                error($sformatf("port %0d: vector %0d follows after %0d cycles, period %0d", p, k, interval,
                                expect_period[p]));
            end
            if (interval > expect_period[p] && !after_sync[p][k]) begin
                stretched[p] = 1'b1;
            end
        end
        seen[p] = k + 1;
    endtask

    // SPI host, mode 0, at 20 MHz. Every frame raises spi_cs_n 20 ns after its last rising edge, the earliest
    // that the input delay allows, so that the end of each frame races the core taking the command.
    task automatic spi_frame(input int bits, input logic [63:0] tx, output logic [63:0] rx, input int miso_from,
                             input int reset_fall, input int reset_rise);
        real start_ns;
        rx = 64'h0;
        if (!early_frame && $realtime < rst_rise_ns + 2.0 * period_ns) begin
            #(rst_rise_ns + 2.0 * period_ns - $realtime);
        end
        start_ns = $realtime;
        if (reset_fall >= 0 && reset_fall != 8'hFE) begin
            fork
                begin
                    #(50.0 * reset_fall + 7.0 + 13.0 * (reset_fall % 3));
                    rst_n = 1'b0;
                end
            join_none
        end
        if (reset_rise >= 0 && reset_rise != 8'hFF) begin
            fork
                begin
                    #(50.0 * reset_rise + 3.0 + 11.0 * (reset_rise % 4));
                    rst_n = 1'b1;
                    rst_rise_ns = $realtime;
                end
            join_none
        end
        spi_cs_n = 1'b0;
        spi_mosi = bits > 0 ? tx[63] : 1'b0;
        for (int i = 0; i < bits; i++) begin
            #(SCLK_HALF_NS);
            spi_sclk = 1'b1;
            last_edge_ns = $realtime;
            rx = {rx[62:0], spi_miso};
            if (armed && rst_n && i < miso_from && spi_miso !== 1'b0) begin
                error($sformatf("spi_miso is %b at rising edge %0d, outside a read's data phase", spi_miso, i + 1));
            end
            if (i == bits - 1) begin
                #(CS_AFTER_EDGE_NS);
                spi_cs_n = 1'b1;
                #(SCLK_HALF_NS - CS_AFTER_EDGE_NS);
                spi_sclk = 1'b0;
            end else begin
                #(SCLK_HALF_NS);
                spi_sclk = 1'b0;
                spi_mosi = i < 63 ? tx[62 - i] : 1'b0;
            end
        end
        if (bits == 0) begin
            #(SCLK_HALF_NS);
            spi_cs_n = 1'b1;
        end
        spi_mosi = 1'b0;
        if (reset_rise == 8'hFF) begin
            #(4.0 * period_ns);
            rst_n = 1'b1;
            rst_rise_ns = $realtime;
        end
        #(CS_HIGH_NS - (bits == 0 ? 0.0 : SCLK_HALF_NS - CS_AFTER_EDGE_NS));
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
        logic [63:0] rx;
        spi_frame(56, {8'h02, address, data, 8'h00}, rx, 56, -1, -1);
        if (address == STATUS) begin
            for (int p = 0; p < 4; p++) begin
                if (data[4 + p]) begin
                    stretched[p] = 1'b0;
                end
            end
        end
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
        logic [63:0] rx;
        spi_frame(64, {8'h03, address, 8'h00, 32'h0}, rx, 32, -1, -1);
        data = rx[31:0];
    endtask

    // Resets
    task automatic pulse_reset(input int cycles, input bit first_access);
        @(posedge clk);
        #1.0;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        rst_rise_ns = $realtime;
        for (int p = 0; p < 4; p++) begin
            stretched[p] = 1'b0;
        end
        if (!first_access) begin
            repeat (4) @(posedge clk);
        end
        armed = 1'b1;
    endtask

    task automatic noise(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            spi_cs_n = $urandom_range(0, 7) == 0 ? ~spi_cs_n : spi_cs_n;
            spi_sclk = $urandom_range(0, 2) == 0 ? ~spi_sclk : spi_sclk;
            spi_mosi = $urandom_range(0, 1);
            fail_pin = 4'($urandom_range(0, 15));
        end
        spi_cs_n = 1'b1;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        fail_pin = 4'b0;
        #(CS_HIGH_NS);
    endtask

    // Power-on reset. Simulated flip-flops reset on the falling edge of their reset, so from a random start with
    // rst_n low from time zero every register whose clock stands still in reset (SPI, gated ports, banks, BIST)
    // would keep its start state. rst_n falls before the first clk edge, rises until both synchronized resets
    // are released, and falls again 1 ns after that edge, which resets every register at once.
    task automatic power_on();
        #1.0;
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1.0;
        rst_n = 1'b0;
        repeat (2) begin
            #(SCLK_HALF_NS);
            spi_sclk = 1'b1;
            #(SCLK_HALF_NS);
            spi_sclk = 1'b0;
        end
    endtask

    // Checked sections
    task automatic open_section(input int header);
        int syncs;
        int entry;
        section_header = header;
        syncs = case_mem[header];
        for (int p = 0; p < 4; p++) begin
            expect_count[p] = case_mem[header + 1 + p][15:0];
            expect_period[p] = case_mem[header + 1 + p][24:16];
            expect_prefix[p] = case_mem[header + 1 + p][31];
            expect_base[p] = case_mem[header + 5 + p];
            seen[p] = 0;
            cut_short[p] = 1'b0;
            for (int k = 0; k < MAX_VECTORS; k++) begin
                after_sync[p][k] = 1'b0;
            end
        end
        for (int i = 0; i < syncs; i++) begin
            entry = header + 9 + 5 * i;
            for (int p = 0; p < 4; p++) begin
                int post;
                post = case_mem[entry + 1 + p][15:0];
                if (post != 16'hFFFF && post < MAX_VECTORS) begin
                    after_sync[p][post] = 1'b1;
                end
            end
        end
        section_active = 1'b1;
    endtask

    task automatic close_section(input bit figures, input bit strict);
        int syncs;
        int entry;
        int release_max;
        int skew_max;
        syncs = case_mem[section_header];
        release_max = 0;
        skew_max = 0;
        section_active = 1'b0;

        for (int p = 0; p < 4; p++) begin
            if (pin_strobe[p] !== 1'b0) begin
                error($sformatf("port %0d: strobe still high at the end of the section", p));
            end
            if (expect_prefix[p] && seen[p] > expect_count[p]) begin
                error($sformatf("port %0d: played %0d vectors, expected at most %0d", p, seen[p],
                                expect_count[p]));
            end
            if (!expect_prefix[p] && seen[p] != expect_count[p]) begin
                error($sformatf("port %0d: played %0d vectors, expected %0d (next expected %h)", p, seen[p],
                                expect_count[p], case_mem[expect_base[p] + seen[p]][15:0]));
            end
        end

        for (int i = 0; i < syncs; i++) begin
            logic [31:0] head;
            int first;
            int last;
            int end_edge;
            int named;
            int bound;
            entry = section_header + 9 + 5 * i;
            head = case_mem[entry];
            if (head[4]) begin
                continue;
            end
            first = -1;
            last = -1;
            end_edge = -1;
            named = 0;
            for (int p = 0; p < 4; p++) begin
                int post;
                int pre;
                post = case_mem[entry + 1 + p][15:0];
                pre = case_mem[entry + 1 + p][31:16];
                if (!head[p] || post == 16'hFFFF || post >= seen[p] || post >= MAX_VECTORS) begin
                    continue;
                end
                named++;
                if (first < 0 || strobe_at[p][post] < first) first = strobe_at[p][post];
                if (strobe_at[p][post] > last) last = strobe_at[p][post];
                if (pre != 16'hFFFF && pre < seen[p]) begin
                    if (strobe_at[p][pre] - 1 + expect_period[p] > end_edge) begin
                        end_edge = strobe_at[p][pre] - 1 + expect_period[p];
                    end
                end
            end
            if (named == 0) begin
                continue;
            end
            if (last - first > skew_max) skew_max = last - first;
            if (strict && last != first) begin
                error($sformatf("sync %0d (mask %b): first strobes after it differ by %0d cycles", i, head[3:0],
                                last - first));
            end
            if (head[5] && end_edge >= 0) begin
                bound = head[15:8];
                if (last - end_edge > release_max) release_max = last - end_edge;
                if (bound != 0 && last - end_edge > bound) begin
                    error($sformatf("sync %0d (mask %b): release to first strobe %0d cycles, at most %0d", i,
                                    head[3:0], last - end_edge, bound));
                end
                $display("SYNC %0d mask %b: release %0d skew %0d", i, head[3:0], last - end_edge, last - first);
            end
        end

        if (figures) begin
            $display("FIGURE vector_interval_cycles %0d", interval_max);
            $display("FIGURE sync_release_cycles %0d", release_max);
            $display("FIGURE sync_skew_cycles %0d", skew_max);
        end
        $display("SECTION at %0h: vectors %0d %0d %0d %0d, longest interval %0d, release %0d, skew %0d",
                 section_header, seen[0], seen[1], seen[2], seen[3], interval_max, release_max, skew_max);
        interval_max = 0;
    endtask

    function automatic string figure_name(input int id);
        case (id)
            1: return "bist_start_ns";
            2: return "bist_end_ns";
            3: return "idle_start_ns";
            4: return "idle_end_ns";
            5: return "workload_start_ns";
            6: return "workload_end_ns";
            7: return "one_port_start_ns";
            8: return "one_port_end_ns";
            default: return "unknown_ns";
        endcase
    endfunction

    // Script player
    task automatic play();
        int pc;
        logic [7:0]  op;
        logic [23:0] arg;
        logic [31:0] value;
        logic [63:0] rx;
        pc = 0;
        forever begin
            op = case_mem[pc][31:24];
            arg = case_mem[pc][23:0];
            case (op)
                OP_WRITE: begin
                    spi_write(arg[15:0], case_mem[pc + 1]);
                    if (arg[23:16] != 0) begin
                        $display("FIGURE %s %0d", figure_name(arg[23:16]), $rtoi(last_edge_ns));
                    end
                    pc += 2;
                end
                OP_READ: begin
                    spi_read(arg[15:0], value);
                    if ((value & case_mem[pc + 2]) !== case_mem[pc + 1]) begin
                        error($sformatf("read %h gave %h, expected %h (mask %h)", arg[15:0], value,
                                        case_mem[pc + 1], case_mem[pc + 2]));
                    end
                    if (arg[16]) begin
                        for (int p = 0; p < 4; p++) begin
                            if (value[4 + p] !== stretched[p] && stretched[p]) begin
                                error($sformatf("port %0d: UNDERRUN is clear but a vector came late at the pins",
                                                p));
                            end
                            if (value[4 + p] !== stretched[p] && !stretched[p]) begin
                                error($sformatf("port %0d: UNDERRUN is set but no vector came late at the pins",
                                                p));
                            end
                        end
                    end
                    pc += 3;
                end
                OP_WAIT: begin
                    repeat (arg) @(posedge clk);
                    pc += 1;
                end
                OP_WAIT_STOPPED: begin
                    int polls;
                    real limit_ns;
                    limit_ns = $realtime + 1024.0 * arg[15:0] * period_ns;
                    polls = 0;
                    do begin
                        spi_read(STATUS, value);
                        polls++;
                        if ($realtime > limit_ns) begin
                            error($sformatf("ports or BIST still busy, STATUS %h", value));
                            break;
                        end
                    end while (value[3:0] != 4'h0 || value[20] != 1'b0);
                    if (arg[23:16] != 0) begin
                        $display("FIGURE %s %0d", figure_name(arg[23:16]), $rtoi($realtime) + 1);
                    end
                    repeat (8) @(posedge clk);
                    pc += 1;
                end
                OP_SECTION: begin
                    open_section(arg);
                    pc += 1;
                end
                OP_CHECK: begin
                    close_section(arg[0], arg[1]);
                    pc += 1;
                end
                OP_RESET: begin
                    pulse_reset(arg[15:0], arg[16]);
                    pc += 1;
                end
                OP_RESET_HOLD: begin
                    if (arg[0] == 1'b0) begin
                        #(period_ns);
                        rst_n = 1'b0;
                        repeat (4) @(posedge clk);
                    end else begin
                        #1.0;
                        rst_n = 1'b1;
                        rst_rise_ns = $realtime;
                        stretched = '{default: 1'b0};
                    end
                    pc += 1;
                end
                OP_FAIL: begin
                    @(posedge clk);
                    #1.0;
                    fail_pin = fail_pin | arg[3:0];
                    repeat (arg[23:8]) @(posedge clk);
                    #1.0;
                    fail_pin = fail_pin & ~arg[3:0];
                    repeat (3) @(posedge clk);
                    pc += 1;
                end
                OP_FAIL_LEVEL: begin
                    fail_pin = arg[3:0];
                    repeat (3) @(posedge clk);
                    pc += 1;
                end
                OP_FRAME: begin
                    spi_frame(arg[7:0], {case_mem[pc + 1], case_mem[pc + 2]}, rx, 64, -1, -1);
                    pc += 3;
                end
                OP_RESET_IN_FRAME: begin
                    if (arg[15:8] == 8'hFE) begin
                        #(period_ns);
                        rst_n = 1'b0;
                        #(5.0 * period_ns);
                    end
                    spi_frame(56, {8'h02, case_mem[pc + 1][15:0], case_mem[pc + 2], 8'h00}, rx, 56, arg[15:8],
                              arg[7:0]);
                    stretched = '{default: 1'b0};
                    pc += 3;
                end
                OP_MARK: begin
                    $display("FIGURE %s %0d", figure_name(arg), $rtoi($realtime));
                    pc += 1;
                end
                OP_NOISE: begin
                    noise(arg);
                    pc += 1;
                end
                OP_FRAME_AFTER_RESET: begin
                    pulse_reset(4, 1'b1);
                    #(period_ns * arg[15:0] / 10.0);
                    early_frame = 1'b1;
                    spi_frame(56, {8'h02, case_mem[pc + 1][15:0], case_mem[pc + 2], 8'h00}, rx, 56, -1, -1);
                    early_frame = 1'b0;
                    pc += 3;
                end
                OP_END: begin
                    return;
                end
                default: begin
                    error($sformatf("case file: unknown operation %h at word %0d", op, pc));
                    return;
                end
            endcase
        end
    endtask

    initial begin
        string path;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        path = {"tests/cases/", test_name, ".hex"};
        for (int i = 0; i < MEMORY_WORDS; i++) begin
            case_mem[i] = 32'hFFFF_FFFF;
        end
        $readmemh(path, case_mem);
        for (int p = 0; p < 4; p++) begin
            previous_data[p] = 16'h0;
            previous_strobe[p] = 1'b0;
            strobe_due[p] = 1'b0;
            stretched[p] = 1'b0;
            expect_prefix[p] = 1'b0;
        end
        if (case_mem[0][31:24] != OP_RESET && case_mem[0][31:24] != OP_NOISE) begin
            error($sformatf("no case file for +test=%s at %s", test_name, path));
        end else begin
            $display("RUN %s, clk period %0.3f ns", test_name, period_ns);
            power_on();
            play();
        end
        if (section_active) begin
            error("the case file ends inside a section");
        end
        $display("RUN %s ends at %0.1f us after %0d clk cycles with %0d errors", test_name, $realtime / 1000.0,
                 cycle, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog: run %s still going after %0.1f us", test_name, WATCHDOG_NS / 1000.0);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
