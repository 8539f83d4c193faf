// One vector bank: the granted access is registered beside the macro, and a
// read lands in the capture register in the cycle after the macro's edge
module vec_bank (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [4:0]      grant,
    input  logic [3:0][8:0] port_row,
    input  logic [8:0]      host_row,
    input  logic            host_request,
    input  logic            host_write,
    input  logic            host_half,
    input  logic [31:0]     host_wdata,

    output logic [63:0]     capture,
    output logic            busy,

    input  logic            bist_run,
    input  logic            bist_clear,
    input  logic            bist_write,
    input  logic            bist_read,
    input  logic [8:0]      bist_addr,
    input  logic            bist_data,
    output logic            bist_fail
);

    logic        access;
    logic        write;
    logic [8:0]  row;

    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic [8:0]  addr_q;
    logic [31:0] wdata_high_q;
    logic [31:0] wdata_low_q;
    logic        mask_high_q;
    logic        mask_low_q;
    logic        capture_next_q;
    logic [63:0] capture_q;
    logic [63:0] dout;

    // Granted row
    assign access = (grant != 5'd0);
    assign write  = grant[4] && host_write;

    always_comb begin
        row = grant[4] ? host_row : '0;
        for (int p = 0; p < 4; p++) begin
            row = row | (grant[p] ? port_row[p] : 9'd0);
        end
    end

    // Macro input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
            read_q   <= 1'b0;
        end else begin
            enable_q <= access;
            write_q  <= write;
            read_q   <= access && !write;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= '0;
        end else if (access) begin
            addr_q <= row;
        end
    end

    // The host's data is held for the whole request, so it is taken while the
    // request waits and not on the grant, which keeps the arbiter out of the
    // path. Each half of the word has its own register, because one net to
    // bits n and n+32 spans half the macro and missed the pins' slew limit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_high_q <= 1'b0;
            mask_low_q  <= 1'b0;
        end else if (host_request && host_write) begin
            mask_high_q <= host_half;
            mask_low_q  <= !host_half;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_high_q <= '0;
        end else if (host_request && host_write && host_half) begin
            wdata_high_q <= host_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_low_q <= '0;
        end else if (host_request && host_write && !host_half) begin
            wdata_low_q <= host_wdata;
        end
    end

    sram_vec u_sram (
        .clk        (clk),
        .men        (enable_q),
        .wen        (write_q),
        .ren        (read_q),
        .addr       (addr_q),
        .din        ({wdata_high_q, wdata_low_q}),
        .bit_mask   ({{32{mask_high_q}}, {32{mask_low_q}}}),
        .dout       (dout),
        .rst_n      (rst_n),
        .bist_run   (bist_run),
        .bist_clear (bist_clear),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail)
    );

    // Capture, straight from the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_next_q <= 1'b0;
        end else begin
            capture_next_q <= read_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= '0;
        end else if (capture_next_q) begin
            capture_q <= dout;
        end
    end

    assign capture = capture_q;
    assign busy    = enable_q || capture_next_q;

endmodule
