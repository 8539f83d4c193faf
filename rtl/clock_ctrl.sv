// Run state, sync arrivals and root clock-gate enables, on the always-on
// clock. A port is released when every port named in its mask has arrived
// with the same mask, which is a flat AND of registered flags, and the release
// opens the named ports' gates in the same cycle. A port stops on STOP, after
// its END, or on a sync error; a waiting port's gate closes once the port
// reports that nothing in it can change. A stop reaches the port one cycle
// after its cause.
//
// An arrival flag is set in the last cycle of the port's last pre-sync
// period, while that vector's strobe may still be due at the pins, so that a
// release in that cycle costs no time. The error rules therefore act on a
// port only from the cycle after, once it really waits.
module clock_ctrl
    import vpg_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [PORTS-1:0]      start_request,
    input  logic [PORTS-1:0]      stop_request,
    input  logic                  bist_active,

    input  logic [PORTS-1:0]      arrive,
    input  logic [PORTS-1:0][3:0] arrive_mask,
    input  logic [PORTS-1:0]      finish,
    input  logic [PORTS-1:0]      quiet,
    input  logic [PORTS-1:0]      host_port_busy,

    input  logic [PORTS-1:0][7:0] bank_request,
    input  logic [7:0]            host_bank_request,
    input  logic [7:0]            bank_busy,
    input  logic                  bist_start,
    input  logic                  mbist_busy,
    input  logic                  mbist_done,

    output logic [PORTS-1:0]      running,
    output logic [PORTS-1:0]      port_start,
    output logic [PORTS-1:0]      port_stop,
    output logic [PORTS-1:0]      released,
    output logic [PORTS-1:0]      sync_error,

    output logic [PORTS-1:0]      port_enable,
    output logic [1:0]            group_enable,
    output logic                  mbist_gate_enable
);

    logic [PORTS-1:0]      running_q;
    logic [PORTS-1:0]      arrived_q;
    logic [PORTS-1:0]      waiting_q;
    logic [PORTS-1:0][3:0] mask_q;
    logic [PORTS-1:0]      deadlock_q;
    logic [PORTS-1:0]      stop_q;
    logic [PORTS-1:0]      stop_cause;

    logic [PORTS-1:0]      agree;
    logic [PORTS-1:0][3:0] mask_next;
    logic [PORTS-1:0][PORTS-1:0] same_q;
    logic [PORTS-1:0][3:0] blocked_by;
    logic [PORTS-1:0][3:0] reach2;
    logic [PORTS-1:0][3:0] reach3;
    logic [PORTS-1:0][3:0] reach4;
    logic [PORTS-1:0]      on_cycle;
    logic [7:0]            bank_wanted;

    // Release: every named port waits with an equal mask. The mask compares
    // are registered as the masks are, so the release is a flat AND of flops.
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            agree[p] = arrived_q[p] && mask_q[p][p];
            for (int q = 0; q < PORTS; q++) begin
                if (mask_q[p][q] && !(arrived_q[q] && same_q[p][q])) begin
                    agree[p] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            mask_next[p] = arrive[p] ? arrive_mask[p] : mask_q[p];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            same_q <= '0;
        end else begin
            for (int p = 0; p < PORTS; p++) begin
                for (int q = 0; q < PORTS; q++) begin
                    same_q[p][q] <= (mask_next[p] == mask_next[q]);
                end
            end
        end
    end

    assign released = agree;

    // Waiting ports that wait on a port held at another sync
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            for (int q = 0; q < PORTS; q++) begin
                blocked_by[p][q] = (p != q) && arrived_q[p] && arrived_q[q] && mask_q[p][q]
                                   && !same_q[p][q];
            end
        end
    end

    // A port that reaches itself through such waits can never be released
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            for (int q = 0; q < PORTS; q++) begin
                reach2[p][q] = 1'b0;
                for (int r = 0; r < PORTS; r++) begin
                    reach2[p][q] = reach2[p][q] || (blocked_by[p][r] && blocked_by[r][q]);
                end
            end
        end
        for (int p = 0; p < PORTS; p++) begin
            for (int q = 0; q < PORTS; q++) begin
                reach3[p][q] = 1'b0;
                for (int r = 0; r < PORTS; r++) begin
                    reach3[p][q] = reach3[p][q] || (reach2[p][r] && blocked_by[r][q]);
                end
            end
        end
        for (int p = 0; p < PORTS; p++) begin
            for (int q = 0; q < PORTS; q++) begin
                reach4[p][q] = 1'b0;
                for (int r = 0; r < PORTS; r++) begin
                    reach4[p][q] = reach4[p][q] || (reach3[p][r] && blocked_by[r][q]);
                end
            end
        end
        for (int p = 0; p < PORTS; p++) begin
            on_cycle[p] = reach2[p][p] || reach3[p][p] || reach4[p][p];
        end
    end

    // Sync errors: own bit missing, a named port stopped, or a wait cycle
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            sync_error[p] = waiting_q[p] && (!mask_q[p][p] || ((mask_q[p] & ~running_q) != 4'd0) || deadlock_q[p]);
        end
    end

    // Start and stop. The stop is registered, so that its wide fan-out into
    // the port starts at a flop, and it lasts exactly one cycle.
    assign port_start = start_request & ~running_q & {PORTS{!bist_active}};
    assign stop_cause = running_q & (stop_request | finish | sync_error) & ~stop_q;
    assign port_stop  = stop_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q  <= '0;
            arrived_q  <= '0;
            waiting_q  <= '0;
            mask_q     <= '0;
            deadlock_q <= '0;
            stop_q     <= '0;
        end else begin
            running_q  <= (running_q | port_start) & ~port_stop;
            arrived_q  <= (arrived_q | arrive) & ~released & ~port_stop;
            waiting_q  <= arrived_q & ~released & ~port_stop;
            deadlock_q <= on_cycle;
            stop_q     <= stop_cause;
            for (int p = 0; p < PORTS; p++) begin
                if (arrive[p]) begin
                    mask_q[p] <= arrive_mask[p];
                end
            end
        end
    end

    assign running = running_q;

    // Root gate enables
    assign port_enable = port_start | port_stop | released | host_port_busy | {PORTS{bist_active}}
                         | (running_q & ~(arrived_q & quiet));

    always_comb begin
        bank_wanted = host_bank_request | bank_busy;
        for (int p = 0; p < PORTS; p++) begin
            bank_wanted = bank_wanted | bank_request[p];
        end
    end

    assign group_enable[0]   = bist_active || (bank_wanted[3:0] != 4'd0);
    assign group_enable[1]   = bist_active || (bank_wanted[7:4] != 4'd0);
    assign mbist_gate_enable = bist_start || mbist_busy || mbist_done;

endmodule
