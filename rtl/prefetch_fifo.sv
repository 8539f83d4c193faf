// Prefetch buffer of one port. An entry is reserved when the sequencer queues
// it and written in request order when its word leaves the crossbar register,
// or after the same delay for a marker, so the written entries always form
// one run from the head. Each entry also counts the vectors written behind it
// (up to five) and whether a marker follows it, which gives the lead rule at
// the head without an adder across the buffer.
module prefetch_fifo
    import vpg_pkg::*;
#(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stop,

    input  logic        reserve,
    output logic        full,

    input  logic        issue,
    input  entry_t      issue_entry,
    input  logic [2:0]  issue_bank,

    output logic        xbar_load,
    output logic [2:0]  xbar_bank,
    input  logic [63:0] xbar_data,

    input  logic        pop,
    output logic        head_valid,
    output entry_t      head_entry,
    output logic [63:0] head_data,
    output logic        head_five,
    output logic        head_marker_after,

    output logic        in_flight
);

    // Delay of the entry alongside its word: grant, address, macro, capture
    logic        stage_valid_q [3];
    entry_t      stage_entry_q [3];
    logic [2:0]  stage_bank_q [3];
    logic        write_q;
    entry_t      write_entry_q;

    // Occupancy in thermometer code: bit i is set while more than i entries
    // are reserved or written, so full and empty are single flops
    logic [DEPTH-1:0] reserved_q;
    logic [DEPTH-1:0] filled_q;
    // Pointers in one-hot code, so that the head is an AND-OR of the slots
    logic [DEPTH-1:0] head_q;
    logic [DEPTH-1:0] tail_q;

    entry_t      entry_q [DEPTH];
    logic [63:0] data_q [DEPTH];
    logic [2:0]  weight_q [DEPTH];
    logic        marker_after_q [DEPTH];

    logic        write_marker;
    logic [2:0]  write_weight;

    // Reservations
    assign full = reserved_q[DEPTH-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_q <= '0;
        end else if (stop) begin
            reserved_q <= '0;
        end else if (reserve && !pop) begin
            reserved_q <= {reserved_q[DEPTH-2:0], 1'b1};
        end else if (pop && !reserve) begin
            reserved_q <= {1'b0, reserved_q[DEPTH-1:1]};
        end
    end

    // Entry delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                stage_valid_q[stage] <= 1'b0;
                stage_entry_q[stage] <= '0;
                stage_bank_q[stage]  <= '0;
            end
            write_q       <= 1'b0;
            write_entry_q <= '0;
        end else begin
            stage_valid_q[0] <= issue && !stop;
            stage_entry_q[0] <= issue_entry;
            stage_bank_q[0]  <= issue_bank;
            for (int stage = 1; stage < 3; stage++) begin
                stage_valid_q[stage] <= stage_valid_q[stage-1] && !stop;
                stage_entry_q[stage] <= stage_entry_q[stage-1];
                stage_bank_q[stage]  <= stage_bank_q[stage-1];
            end
            write_q       <= stage_valid_q[2] && !stop;
            write_entry_q <= stage_entry_q[2];
        end
    end

    assign xbar_load = stage_valid_q[2] && !stage_entry_q[2].sync && !stage_entry_q[2].stop;
    assign xbar_bank = stage_bank_q[2];
    assign in_flight = stage_valid_q[0] || stage_valid_q[1] || stage_valid_q[2] || write_q;

    // Vectors in the entry being written, saturated at five
    assign write_marker = write_entry_q.sync || write_entry_q.stop;

    always_comb begin
        if (write_marker) begin
            write_weight = 3'd0;
        end else if (write_entry_q.repeats[13:2] != 12'd0) begin
            write_weight = 3'd5;
        end else begin
            write_weight = 3'd1 + 3'(write_entry_q.last - write_entry_q.first) + 3'(write_entry_q.repeats[1:0]);
        end
    end

    // Storage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled_q <= '0;
            head_q   <= DEPTH'(1);
            tail_q   <= DEPTH'(1);
        end else if (stop) begin
            filled_q <= '0;
            head_q   <= DEPTH'(1);
            tail_q   <= DEPTH'(1);
        end else begin
            if (write_q) begin
                tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
            end
            if (pop) begin
                head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
            end
            if (write_q && !pop) begin
                filled_q <= {filled_q[DEPTH-2:0], 1'b1};
            end else if (pop && !write_q) begin
                filled_q <= {1'b0, filled_q[DEPTH-1:1]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                entry_q[slot]        <= '0;
                data_q[slot]         <= '0;
                weight_q[slot]       <= '0;
                marker_after_q[slot] <= 1'b0;
            end
        end else if (write_q) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (tail_q[slot]) begin
                    entry_q[slot]        <= write_entry_q;
                    weight_q[slot]       <= write_weight;
                    marker_after_q[slot] <= 1'b0;
                    if (!write_marker) begin
                        data_q[slot] <= xbar_data;
                    end
                end else begin
                    weight_q[slot]       <= (4'(weight_q[slot]) + 4'(write_weight) > 4'd5) ? 3'd5 : weight_q[slot] + write_weight;
                    marker_after_q[slot] <= marker_after_q[slot] || write_marker;
                end
            end
        end
    end

    // Head
    assign head_valid        = filled_q[0];
    always_comb begin
        head_entry        = '0;
        head_data         = '0;
        head_five         = 1'b0;
        head_marker_after = 1'b0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_entry        = head_entry | (head_q[slot] ? entry_q[slot] : '0);
            head_data         = head_data | (head_q[slot] ? data_q[slot] : 64'd0);
            head_five         = head_five | (head_q[slot] && weight_q[slot] == 3'd5);
            head_marker_after = head_marker_after | (head_q[slot] && marker_after_q[slot]);
        end
    end

endmodule
