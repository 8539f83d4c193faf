// SPI mode 0 slave. MOSI is shifted in on rising sclk, the command byte is
// decoded after bit 8, and a request is handed to the core by toggling
// req_toggle with the held address and data, after bit 24 for a read and after
// bit 56 for a write. The read response is loaded at the falling edge after
// bit 32 and shifted out on MISO from falling-edge flops.
module spi_slave (
    input  logic        sclk,
    input  logic        spi_rst_n,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    input  logic        test_mode,
    output logic        req_toggle,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] rsp_data
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    logic        frame_rst_n;
    logic [6:0]  bit_count;
    logic [30:0] shift_in;
    logic        command_write;
    logic        command_read;
    logic [15:0] frame_addr;
    logic        ack_synced;
    logic [31:0] shift_out;

    logic [7:0]  command;
    logic [15:0] addr_in;
    logic [31:0] data_in;

    // Frame state is cleared while cs_n is high. Scan needs that clear off,
    // so in test mode only the SPI domain reset (then the pad) acts.
    assign frame_rst_n = spi_rst_n & (test_mode | ~cs_n);

    assign command = {shift_in[6:0], mosi};
    assign addr_in = {shift_in[14:0], mosi};
    assign data_in = {shift_in[30:0], mosi};

    // Bit counter, shifter and command decode
    always_ff @(posedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count     <= '0;
            shift_in      <= '0;
            command_write <= 1'b0;
            command_read  <= 1'b0;
            frame_addr    <= '0;
        end else begin
            if (!bit_count[6]) begin
                bit_count <= bit_count + 7'd1;
            end
            shift_in <= {shift_in[29:0], mosi};
            if (bit_count == 7'd7) begin
                command_write <= (command == COMMAND_WRITE);
                command_read  <= (command == COMMAND_READ);
            end
            if (bit_count == 7'd23) begin
                frame_addr <= addr_in;
            end
        end
    end

    // Held request, cleared only by the SPI domain reset
    always_ff @(posedge sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= '0;
            req_wdata  <= '0;
        end else if (command_read && bit_count == 7'd23) begin
            req_toggle <= ~req_toggle;
            req_write  <= 1'b0;
            req_addr   <= addr_in;
        end else if (command_write && bit_count == 7'd55) begin
            req_toggle <= ~req_toggle;
            req_write  <= 1'b1;
            req_addr   <= frame_addr;
            req_wdata  <= data_in;
        end
    end

    // Acknowledge from the core, sampled during the turnaround byte
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (sclk),
        .rst_n (spi_rst_n),
        .d     (ack_toggle),
        .q     (ack_synced)
    );

    // Response shifter on the falling edge. rsp_data is held by the core from
    // its acknowledge on, so it is stable here once ack_synced has caught up.
    always_ff @(negedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= '0;
        end else if (command_read && bit_count == 7'd32) begin
            shift_out <= (ack_synced == req_toggle) ? rsp_data : '0;
        end else begin
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    assign miso = shift_out[31];

endmodule
