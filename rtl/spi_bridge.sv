// Carries one SPI request at a time into the core. The held command, address
// and data of the SPI domain are captured once into core registers on the
// edge at which the synchronized request toggle changes, and only these
// copies go on to the registers, the program memories and the banks. Vector
// words go through the bank arbiters as a fifth requester, program words take
// one cycle of the port's program memory, and registers answer at once. The
// acknowledge toggle follows once the response is registered, and the
// response then holds until the next one.
module spi_bridge (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             request_toggle,
    input  logic             request_write,
    input  logic [15:0]      request_addr,
    input  logic [31:0]      request_wdata,
    output logic             ack_toggle,
    output logic [31:0]      response,
    input  logic             bist_busy,

    output logic             host_write,
    output logic [12:0]      host_addr,
    output logic [31:0]      host_wdata,

    output logic             reg_write,
    input  logic [31:0]      reg_rdata,

    output logic [7:0]       bank_request,
    input  logic             bank_granted,
    input  logic [7:0][63:0] capture,

    output logic [3:0]       prog_request,
    output logic [3:0]       prog_busy,
    input  logic [3:0][31:0] prog_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        BANK,
        BANK_READ,
        PROGRAM
    } state_t;

    state_t      state_q;
    logic        taken_q;
    logic        ack_q;
    logic [1:0]  wait_q;
    logic        write_q;
    logic [15:0] addr_q;
    logic [31:0] wdata_q;
    logic [7:0]  bank_request_q;
    logic [3:0]  prog_request_q;
    logic [3:0]  prog_busy_q;
    logic [31:0] response_q;

    logic        new_request;
    logic        vector_space;
    logic        program_space;
    logic        register_space;
    logic        memory_access;
    logic [3:0]  port_select;
    logic [63:0] word;
    logic        respond;

    // Capture of the held request, the one point where it enters the core
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
            write_q <= 1'b0;
            addr_q  <= '0;
            wdata_q <= '0;
        end else if (request_toggle != taken_q && taken_q == ack_q) begin
            taken_q <= request_toggle;
            write_q <= request_write;
            addr_q  <= request_addr;
            wdata_q <= request_wdata;
        end
    end

    assign host_write = write_q;
    assign host_addr  = addr_q[12:0];
    assign host_wdata = wdata_q;

    // Address decode
    assign new_request    = (state_q == IDLE) && (taken_q != ack_q);
    assign vector_space   = (addr_q[15:13] == 3'b000);
    assign program_space  = (addr_q[15:10] == 6'b001000);
    assign register_space = (addr_q[15:3] == 13'h0600);
    assign memory_access  = !bist_busy && (vector_space || program_space);
    assign port_select    = 4'd1 << addr_q[9:8];

    assign reg_write    = new_request && register_space && write_q;
    assign bank_request = bank_request_q;
    assign prog_request = prog_request_q;
    assign prog_busy    = prog_busy_q;

    assign word    = capture[addr_q[3:1]];
    assign respond = (state_q == IDLE) ? (new_request && !memory_access)
                   : (state_q == BANK) ? (bank_granted && write_q)
                   : (wait_q == 2'd0);

    // Access sequence, with registered requests to the arbiters and ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q        <= IDLE;
            wait_q         <= '0;
            bank_request_q <= '0;
            prog_request_q <= '0;
            prog_busy_q    <= '0;
        end else begin
            prog_request_q <= '0;
            case (state_q)
                IDLE: begin
                    if (new_request && memory_access && vector_space) begin
                        state_q        <= BANK;
                        bank_request_q <= 8'd1 << addr_q[3:1];
                    end else if (new_request && memory_access) begin
                        state_q        <= PROGRAM;
                        wait_q         <= 2'd3;
                        prog_request_q <= port_select;
                        prog_busy_q    <= port_select;
                    end
                end
                BANK: begin
                    if (bank_granted) begin
                        state_q        <= write_q ? IDLE : BANK_READ;
                        wait_q         <= 2'd2;
                        bank_request_q <= '0;
                    end
                end
                default: begin
                    wait_q <= wait_q - 2'd1;
                    if (wait_q == 2'd0) begin
                        state_q     <= IDLE;
                        prog_busy_q <= '0;
                    end
                end
            endcase
        end
    end

    // Acknowledge once the access is done; reads register their response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q      <= 1'b0;
            response_q <= '0;
        end else begin
            if (respond) begin
                ack_q <= taken_q;
            end
            if (respond && !write_q) begin
                if (state_q == IDLE) begin
                    response_q <= register_space ? reg_rdata : 32'd0;
                end else if (state_q == BANK_READ) begin
                    response_q <= addr_q[0] ? word[63:32] : word[31:0];
                end else begin
                    response_q <= prog_rdata[addr_q[9:8]];
                end
            end
        end
    end

    assign ack_toggle = ack_q;
    assign response   = response_q;

endmodule
