// Registers of the SPI address map 0x3000 to 0x3007. CONTROL stops leave in
// the cycle of the write and reach the ports one cycle later, and its starts
// and BIST_START leave two cycles after the write, so a write that stops and
// starts one port restarts it. Status bits are sticky and an event wins over
// a clear in the same cycle.
module reg_file
    import vpg_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  write,
    input  logic [2:0]            index,
    input  logic [31:0]           wdata,
    output logic [31:0]           rdata,

    output logic [PORTS-1:0]      start_request,
    output logic [PORTS-1:0]      stop_request,
    output logic                  bist_start,
    output logic                  bist_busy,

    input  logic [PORTS-1:0]      running,
    input  logic [PORTS-1:0]      underrun,
    input  logic [PORTS-1:0]      sync_error,
    input  logic [PORTS-1:0]      fail,
    input  logic [PORTS-1:0]      prog_error,
    input  logic                  bist_done,
    input  logic [11:0]           bist_result,

    output logic [PORTS-1:0][7:0] period_m1,
    output logic [PORTS-1:0][7:0] start_pc
);

    localparam logic [31:0] ID_VALUE = 32'h5650_4701;

    localparam logic [2:0] REG_ID          = 3'd0;
    localparam logic [2:0] REG_CONTROL     = 3'd1;
    localparam logic [2:0] REG_STATUS      = 3'd2;
    localparam logic [2:0] REG_BIST_RESULT = 3'd3;

    logic                  control_write;
    logic                  status_write;
    logic [PORTS-1:0]      start_written_q;
    logic [PORTS-1:0]      start_pending_q;
    logic                  bist_written_q;
    logic                  bist_pending_q;
    logic [PORTS-1:0]      underrun_q;
    logic [PORTS-1:0]      sync_error_q;
    logic [PORTS-1:0]      fail_q;
    logic [PORTS-1:0]      prog_error_q;
    logic                  bist_busy_q;
    logic                  bist_done_q;
    logic [PORTS-1:0][7:0] period_q;
    logic [PORTS-1:0][7:0] start_pc_q;

    assign control_write = write && (index == REG_CONTROL);
    assign status_write  = write && (index == REG_STATUS);

    // CONTROL
    assign stop_request  = control_write ? wdata[7:4] : '0;
    assign start_request = start_pending_q;
    assign bist_start    = bist_pending_q && !bist_busy_q && (running == '0) && (start_pending_q == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_written_q <= '0;
            start_pending_q <= '0;
            bist_written_q  <= 1'b0;
            bist_pending_q  <= 1'b0;
        end else begin
            start_written_q <= control_write ? wdata[3:0] : '0;
            start_pending_q <= start_written_q;
            bist_written_q  <= control_write && wdata[8];
            bist_pending_q  <= bist_written_q;
        end
    end

    // STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_q   <= '0;
            sync_error_q <= '0;
            fail_q       <= '0;
            prog_error_q <= '0;
            bist_busy_q  <= 1'b0;
            bist_done_q  <= 1'b0;
        end else begin
            underrun_q   <= (underrun_q & ~(status_write ? wdata[7:4] : '0)) | underrun;
            sync_error_q <= (sync_error_q & ~(status_write ? wdata[11:8] : '0)) | sync_error;
            fail_q       <= (fail_q & ~(status_write ? wdata[15:12] : '0)) | fail;
            prog_error_q <= (prog_error_q & ~(status_write ? wdata[19:16] : '0)) | prog_error;
            bist_busy_q  <= (bist_busy_q || bist_start) && !bist_done;
            bist_done_q  <= (bist_done_q && !(status_write && wdata[21]) && !bist_start) || bist_done;
        end
    end

    assign bist_busy = bist_busy_q;

    // PORT_CFG
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < PORTS; p++) begin
                period_q[p]   <= 8'd1;
                start_pc_q[p] <= 8'd0;
            end
        end else if (write && index[2]) begin
            period_q[index[1:0]]   <= wdata[7:0];
            start_pc_q[index[1:0]] <= wdata[15:8];
        end
    end

    assign period_m1 = period_q;
    assign start_pc  = start_pc_q;

    // Read
    always_comb begin
        if (index[2]) begin
            rdata = {16'd0, start_pc_q[index[1:0]], period_q[index[1:0]]};
        end else begin
            case (index[1:0])
                REG_ID[1:0]:          rdata = ID_VALUE;
                REG_STATUS[1:0]:      rdata = {10'd0, bist_done_q, bist_busy_q, prog_error_q, fail_q, sync_error_q,
                                               underrun_q, running};
                REG_BIST_RESULT[1:0]: rdata = {20'd0, bist_result};
                default:              rdata = '0;
            endcase
        end
    end

endmodule
