// Carries one SPI request at a time into the core. A change of the
// synchronized request toggle starts the access, the held address and data
// from the SPI domain are stable for its whole length, and the acknowledge
// toggle follows once the response is registered. Vector words go through the
// bank arbiters as a fifth requester, program words take one cycle of the
// port's program memory, and registers answer at once.
module spi_bridge (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             request_toggle,
    input  logic             request_write,
    input  logic [15:0]      request_addr,
    output logic             ack_toggle,
    output logic [31:0]      response,
    input  logic             bist_busy,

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
    logic        ack_q;
    logic [1:0]  wait_q;
    logic [31:0] response_q;

    logic        new_request;
    logic        vector_space;
    logic        program_space;
    logic        register_space;
    logic [3:0]  port_select;
    logic [63:0] word;
    logic        memory_access;
    logic        respond;

    // Address decode
    assign new_request    = (state_q == IDLE) && (request_toggle != ack_q);
    assign vector_space   = (request_addr[15:13] == 3'b000);
    assign program_space  = (request_addr[15:10] == 6'b001000);
    assign register_space = (request_addr[15:3] == 13'h0600);
    assign port_select    = 4'd1 << request_addr[9:8];

    assign reg_write    = new_request && register_space && request_write;
    assign bank_request = (state_q == BANK) ? (8'd1 << request_addr[3:1]) : 8'd0;
    assign prog_request = (state_q == PROGRAM && wait_q == 2'd3) ? port_select : 4'd0;
    assign prog_busy    = (state_q == PROGRAM) ? port_select : 4'd0;

    assign word    = capture[request_addr[3:1]];
    assign memory_access = !bist_busy && (vector_space || program_space);
    assign respond = (state_q == IDLE) ? (new_request && !memory_access)
                   : (state_q == BANK) ? (bank_granted && request_write)
                   : (wait_q == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            wait_q  <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (new_request && memory_access && vector_space) begin
                        state_q <= BANK;
                    end else if (new_request && memory_access) begin
                        state_q <= PROGRAM;
                        wait_q  <= 2'd3;
                    end
                end
                BANK: begin
                    if (bank_granted) begin
                        state_q <= request_write ? IDLE : BANK_READ;
                        wait_q  <= 2'd2;
                    end
                end
                default: begin
                    wait_q <= wait_q - 2'd1;
                    if (wait_q == 2'd0) begin
                        state_q <= IDLE;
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
                ack_q <= request_toggle;
            end
            if (respond && !request_write) begin
                if (state_q == IDLE) begin
                    response_q <= register_space ? reg_rdata : 32'd0;
                end else if (state_q == BANK_READ) begin
                    response_q <= request_addr[0] ? word[63:32] : word[31:0];
                end else begin
                    response_q <= prog_rdata[request_addr[9:8]];
                end
            end
        end
    end

    assign ack_toggle = ack_q;
    assign response   = response_q;

endmodule
