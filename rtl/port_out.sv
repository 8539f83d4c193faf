// Output stage of one port. It takes one vector from the head of the prefetch
// buffer every strobe period, replays repeated vectors itself, and drives the
// strobe register one cycle behind the data. A SYNC marker at the head is
// signalled as an arrival in the cycle before the next vector would load, so
// a release that follows at once costs no output cycle.
module port_out
    import vpg_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        stop,
    input  logic [7:0]  period_m1,

    input  logic        head_valid,
    input  entry_t      head_entry,
    input  logic [63:0] head_data,
    input  logic        head_five,
    input  logic        head_marker_after,
    output logic        pop,

    output logic        arrive,
    output logic [3:0]  arrive_mask,
    input  logic        released,
    output logic        finish,
    output logic        underrun,

    output logic [15:0] vector,
    output logic        launch,
    output logic        strobe
);

    logic        active_q;
    logic        started_q;
    logic        waiting_q;
    logic [7:0]  period_q;
    logic [7:0]  count_q;
    logic        due_q;
    logic        near_q;
    logic        loaded_q;
    logic        strobe_q;
    logic [15:0] vector_q;
    logic [13:0] repeats_q;
    logic        repeating_q;
    logic [1:0]  lane_q;
    logic        in_entry_q;

    logic        head_word;
    logic        head_sync;
    logic        head_end;
    logic        lead;
    logic        go;
    logic        near;
    logic        fetch;
    logic        replay;
    logic        load;
    logic [1:0]  lane;
    logic        last_lane;

    assign head_word = head_valid && !head_entry.sync && !head_entry.stop;
    assign head_sync = head_valid && head_entry.sync;
    assign head_end  = head_valid && head_entry.stop;
    assign lead      = head_five || head_marker_after;

    // A vector is due when its period has run out, or at once on a release
    assign go   = active_q && (waiting_q ? released : due_q);
    assign near = active_q && !waiting_q && near_q && !repeating_q;

    assign lane      = in_entry_q ? lane_q : head_entry.first;
    assign last_lane = (lane == head_entry.last);

    assign replay   = go && repeating_q;
    assign fetch    = go && !repeating_q && head_word && (started_q || lead);
    assign load     = replay || fetch;
    assign arrive   = near && head_sync && lead;

    // At P = 2 the last strobe is still high when its period runs out, so the
    // stop after an END waits one cycle for it to fall
    assign finish   = go && !repeating_q && head_end && !strobe_q;
    assign underrun = go && !repeating_q && !head_valid && started_q;
    assign pop      = (fetch && last_lane) || arrive;

    assign arrive_mask = head_entry.repeats[3:0];

    // Playback state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q    <= 1'b0;
            started_q   <= 1'b0;
            waiting_q   <= 1'b0;
            period_q    <= 8'd1;
            count_q     <= '0;
            due_q       <= 1'b1;
            near_q      <= 1'b1;
            loaded_q    <= 1'b0;
            repeats_q   <= '0;
            repeating_q <= 1'b0;
            lane_q      <= '0;
            in_entry_q  <= 1'b0;
        end else if (stop) begin
            active_q    <= 1'b0;
            started_q   <= 1'b0;
            waiting_q   <= 1'b0;
            count_q     <= '0;
            due_q       <= 1'b1;
            near_q      <= 1'b1;
            loaded_q    <= 1'b0;
            repeats_q   <= '0;
            repeating_q <= 1'b0;
            in_entry_q  <= 1'b0;
        end else if (start) begin
            active_q <= 1'b1;
            period_q <= (period_m1 == 8'd0) ? 8'd1 : period_m1;
        end else begin
            loaded_q  <= load;
            started_q <= started_q || fetch || arrive;
            waiting_q <= arrive || (waiting_q && !released);

            // The count runs down to zero, and flags of zero and of one or
            // less are kept beside it for the load decision
            if (load) begin
                count_q <= period_q;
                due_q   <= 1'b0;
                near_q  <= (period_q == 8'd1);
            end else begin
                if (count_q != 8'd0) begin
                    count_q <= count_q - 8'd1;
                end
                due_q  <= (count_q[7:1] == 7'd0);
                near_q <= (count_q[7:2] == 6'd0) && !(count_q[1] && count_q[0]);
            end

            // Repeats left after the current vector, and a flag of it
            if (fetch) begin
                repeats_q   <= head_entry.repeats;
                repeating_q <= (head_entry.repeats != 14'd0);
                lane_q     <= lane + 2'd1;
                in_entry_q <= !last_lane;
            end else if (replay) begin
                repeats_q   <= repeats_q - 14'd1;
                repeating_q <= (repeats_q != 14'd1);
            end
        end
    end

    // Vector and strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_q <= '0;
        end else if (fetch) begin
            vector_q <= head_data[16*lane +: 16];
        end
    end

    // The strobe rises the cycle after a load and falls floor(P/2) cycles later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
        end else if (stop) begin
            strobe_q <= 1'b0;
        end else if (loaded_q) begin
            strobe_q <= 1'b1;
        end else if (count_q == {1'b0, period_q[7:1]}) begin
            strobe_q <= 1'b0;
        end
    end

    assign vector = vector_q;
    assign launch = loaded_q;
    assign strobe = strobe_q;

endmodule
