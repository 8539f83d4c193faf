// Runs one port's program and turns it into prefetch entries. Instructions
// are read ahead in program order into a four-slot queue, decoded as they
// leave it, and executed from a register, one a cycle for straight code. The
// loop stack keeps the first instruction of each body beside its start, so a
// jump executes that copy in the next cycle while fetching resumes at the
// second instruction. Each entry (a vector word, a SYNC marker or an END
// marker) reserves a FIFO slot as it is queued for the banks.
module sequencer
    import vpg_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        stop,
    input  logic [7:0]  start_pc,

    input  logic        host_request,
    input  logic        host_write,
    input  logic [7:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata,

    input  logic        bist_run,
    input  logic        bist_clear,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_fail,

    input  logic        fifo_full,
    output logic        reserve,

    output logic [7:0]  bank_request,
    output logic [8:0]  request_row,
    input  logic        granted,
    output logic        issue,
    output entry_t      issue_entry,
    output logic [2:0]  issue_bank,

    output logic        pending,
    output logic        parked,
    output logic        prog_error
);

    localparam int QUEUE_SLOTS = 4;

    // Instruction as the execute register holds it. A VEC run is kept as its
    // current word, the lane it starts at in that word, the vectors that
    // remain after the first one, and whether the current word is its last.
    typedef struct packed {
        logic [7:0]  pc;
        logic        vector;
        logic        loop;
        logic        sync;
        logic        ends;
        logic        reserved;
        logic        emits;
        logic        loop_end;
        logic        loop_more;
        logic [15:0] count;
        logic [11:0] word;
        logic [1:0]  first;
        logic        last_word;
    } operation_t;

    function automatic operation_t decode(input logic [31:0] instruction, input logic [7:0] pc);
        operation_t op;
        logic [2:0] opcode;
        opcode       = instruction[30:28];
        op.pc        = pc;
        op.vector    = (opcode == OP_VEC);
        op.loop      = (opcode == OP_LOOP);
        op.sync      = (opcode == OP_SYNC);
        op.ends      = opcode[2] && (opcode[1] || opcode[0]);
        op.reserved  = opcode[2] && (opcode[1] ^ opcode[0]);
        op.emits     = op.vector || (opcode == OP_REP) || op.sync || op.ends;
        op.loop_end  = instruction[31] && (opcode != OP_LOOP) && !op.ends;
        op.loop_more = (instruction[15:0] != 16'd0);
        op.count     = instruction[15:0];
        op.word      = instruction[27:16];
        op.first     = instruction[15:14];
        op.last_word = (instruction[13:2] == 12'd0) && ({1'b0, instruction[1:0]} + {1'b0, instruction[15:14]} < 3'd4);
        return op;
    endfunction

    // Program memory port
    logic        mem_enable_q;
    logic        mem_write_q;
    logic        mem_read_q;
    logic [7:0]  mem_addr_q;
    logic [31:0] mem_wdata_q;
    logic        host_addressed_q;
    logic        host_read_q;
    logic [31:0] host_rdata_q;
    logic [31:0] dout;

    // Fetch
    logic        fetching_q;
    logic [7:0]  fetch_pc_q;
    logic [7:0]  fetch_next_q;
    logic        fetch_addressed_q;
    logic        fetch_read_q;
    logic [7:0]  fetch_read_pc_q;
    logic        redirect;
    logic        hold_at_end;
    logic [1:0]  at_known_end;
    logic        hold_in_queue;
    logic        hold_for_loop;
    logic        fetch_issue;
    logic [7:0]  fetch_target;
    logic [2:0]  outstanding;

    // Instruction queue
    logic [31:0] queue_q [QUEUE_SLOTS];
    logic [7:0]  queue_pc_q [QUEUE_SLOTS];
    logic [1:0]  queue_head_q;
    logic [1:0]  queue_tail_q;
    logic [2:0]  queue_count_q;
    logic [QUEUE_SLOTS-1:0] queue_stops_fetch;
    logic [31:0] queue_instruction;
    logic [7:0]  queue_pc;
    logic        queue_valid;
    logic        take;

    // Execute register
    operation_t  exec_q;
    logic        exec_valid_q;
    logic        exec_fresh_q;
    logic        parked_q;
    logic        loop_checked_q;
    logic        loop_full_q;
    operation_t  from_queue;
    operation_t  from_cache;

    // Loop stack, one slot per nesting depth. The top level's count and flag
    // live in their own registers and go to the slot when a loop is nested
    // inside. A slot keeps its contents after its loop ends, so a loop entered
    // again at the same depth finds its end.
    logic [LOOP_DEPTH-1:0] level_used_q;
    logic [LOOP_DEPTH-1:0] top_level_q;
    logic        top_more_q;
    logic [15:0] top_count_q;
    logic [7:0]  level_start_q [LOOP_DEPTH];
    logic [15:0] level_count_q [LOOP_DEPTH];
    logic        level_more_q [LOOP_DEPTH];
    operation_t  level_first_q [LOOP_DEPTH];
    logic        level_end_known_q [LOOP_DEPTH];
    logic [7:0]  level_after_end_q [LOOP_DEPTH];
    logic        fill_pending_q;
    logic        fill_q;
    logic [LOOP_DEPTH-1:0] outer_level;
    logic [LOOP_DEPTH-1:0] new_level;
    logic [7:0]  top_start;
    logic [15:0] outer_count;
    operation_t  top_first;
    logic        top_end_known;
    logic [7:0]  top_after_end;
    logic        outer_more;
    logic        outer_end_known;
    logic [7:0]  outer_after_end;
    logic [15:0] count_less;
    logic        count_last;

    // Execution control
    logic        stack_empty;
    logic        stack_full;
    logic        ends;
    logic        emits;
    logic        emit_ready;
    logic        emit;
    logic        complete;
    logic        advance;
    logic        park;
    logic        loop_end;
    logic        jump;
    logic        leave_loop;
    logic        push_loop;
    logic        single_body;
    request_t    item;
    logic        next_last_word;
    logic [7:0]  item_banks;

    // Bank request queue
    request_t    request_q [2];
    logic [7:0]  request_banks_q [2];
    logic        request_valid_q [2];
    logic        request_head_q;
    logic        request_tail_q;

    sram_prog u_sram (
        .clk        (clk),
        .men        (mem_enable_q),
        .wen        (mem_write_q),
        .ren        (mem_read_q),
        .addr       (mem_addr_q),
        .din        (mem_wdata_q),
        .bit_mask   ({32{1'b1}}),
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

    // Execution decisions, all from registers
    assign stack_empty = !level_used_q[0];
    assign stack_full  = level_used_q[LOOP_DEPTH-1];
    assign ends        = exec_q.ends || loop_full_q;
    assign emits       = exec_q.emits || loop_full_q;
    assign emit_ready  = !(request_valid_q[0] && request_valid_q[1]) && !fifo_full;
    assign emit        = exec_valid_q && emits && emit_ready;
    assign complete    = exec_valid_q && (!emits || emit_ready) && (!exec_q.vector || exec_q.last_word)
                         && (!exec_q.loop || loop_checked_q);
    assign advance     = complete && !ends;
    assign park        = complete && ends;
    assign loop_end    = exec_q.loop_end && !stack_empty;
    assign jump        = advance && loop_end && top_more_q;
    assign leave_loop  = advance && loop_end && !top_more_q;
    assign push_loop   = advance && exec_q.loop;

    assign reserve    = emit;
    assign prog_error = park && (exec_q.reserved || exec_q.loop);

    // The next word of a run is its last when the vectors after this word
    // fit in four lanes
    assign next_last_word = (exec_q.count[13:3] == 11'd0) && ({1'b0, exec_q.count[2:0]} + {2'b00, exec_q.first} < 4'd8);

    // Entry of the current word or marker
    always_comb begin
        item.entry.sync    = exec_q.sync;
        item.entry.stop    = ends;
        item.entry.first   = exec_q.first;
        item.entry.last    = !exec_q.vector ? exec_q.first
                           : (exec_q.last_word ? exec_q.first + exec_q.count[1:0] : 2'd3);
        item.entry.repeats = exec_q.vector ? 14'd0 : exec_q.count[13:0];
        item.bank          = exec_q.word[2:0];
        item.row           = exec_q.word[11:3];
        item_banks         = (exec_q.sync || ends) ? 8'd0 : (8'd1 << exec_q.word[2:0]);
    end

    // Queue head and loop copy, decoded side by side
    assign queue_instruction = queue_q[queue_head_q];
    assign queue_pc          = queue_pc_q[queue_head_q];
    assign queue_valid       = (queue_count_q != 3'd0);
    assign from_queue        = decode(queue_instruction, queue_pc);
    assign from_cache        = fill_q ? exec_q : top_first;
    assign take              = queue_valid && !parked_q && !jump && (!exec_valid_q || advance);

    // A LOOP spends one cycle in the execute register before it completes,
    // which keeps the depth check off the completion path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_checked_q <= 1'b0;
            loop_full_q    <= 1'b0;
        end else begin
            loop_checked_q <= exec_valid_q && exec_q.loop && !complete && !stop;
            loop_full_q    <= exec_valid_q && exec_q.loop && !complete && !stop && stack_full;
        end
    end

    // Execute register, its contents apart from its valid flag so that the
    // stop stays off the data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exec_valid_q <= 1'b0;
            exec_fresh_q <= 1'b0;
            parked_q     <= 1'b0;
        end else if (stop) begin
            exec_valid_q <= 1'b0;
            exec_fresh_q <= 1'b0;
            parked_q     <= 1'b0;
        end else begin
            exec_fresh_q <= take;
            exec_valid_q <= jump || take || (exec_valid_q && !advance && !park);
            if (park) begin
                parked_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exec_q <= '0;
        end else if (jump) begin
            exec_q <= from_cache;
        end else if (take) begin
            exec_q <= from_queue;
        end else if (emit && exec_q.vector && !exec_q.last_word) begin
            exec_q.word        <= exec_q.word + 12'd1;
            exec_q.first       <= 2'd0;
            exec_q.count[13:0] <= exec_q.count[13:0] - {12'd0, ~exec_q.first} - 14'd1;
            exec_q.last_word   <= next_last_word;
        end
    end


    // Loop stack levels, read through the registered depth
    assign outer_level = {1'b0, top_level_q[LOOP_DEPTH-1:1]};
    assign new_level   = ~level_used_q & {level_used_q[LOOP_DEPTH-2:0], 1'b1};

    always_comb begin
        top_start       = '0;
        outer_count     = '0;
        top_first       = '0;
        top_end_known   = 1'b0;
        top_after_end   = '0;
        outer_more      = 1'b0;
        outer_end_known = 1'b0;
        outer_after_end = '0;
        for (int level = 0; level < LOOP_DEPTH; level++) begin
            top_start       = top_start | (top_level_q[level] ? level_start_q[level] : 8'd0);
            outer_count     = outer_count | (outer_level[level] ? level_count_q[level] : 16'd0);
            top_first       = top_first | (top_level_q[level] ? level_first_q[level] : '0);
            top_end_known   = top_end_known | (top_level_q[level] && level_end_known_q[level]);
            top_after_end   = top_after_end | (top_level_q[level] ? level_after_end_q[level] : 8'd0);
            outer_more      = outer_more | (outer_level[level] && level_more_q[level]);
            outer_end_known = outer_end_known | (outer_level[level] && level_end_known_q[level]);
            outer_after_end = outer_after_end | (outer_level[level] ? level_after_end_q[level] : 8'd0);
        end
    end

    assign count_less = top_count_q - 16'd1;
    assign count_last = (top_count_q == 16'd1);

    // A pushed level takes the first instruction of its body from the
    // execute register in the cycle after that instruction arrives there,
    // before it can have changed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_used_q   <= '0;
            top_level_q    <= '0;
            top_more_q     <= 1'b0;
            top_count_q    <= '0;
            fill_pending_q <= 1'b0;
            fill_q         <= 1'b0;
        end else if (stop) begin
            level_used_q   <= '0;
            top_level_q    <= '0;
            top_more_q     <= 1'b0;
            fill_pending_q <= 1'b0;
            fill_q         <= 1'b0;
        end else begin
            fill_q         <= take && (push_loop || fill_pending_q);
            fill_pending_q <= (push_loop || fill_pending_q) && !take;
            if (push_loop) begin
                level_used_q <= {level_used_q[LOOP_DEPTH-2:0], 1'b1};
                top_level_q  <= new_level;
                top_more_q   <= exec_q.loop_more;
                top_count_q  <= exec_q.count;
            end else if (leave_loop) begin
                level_used_q <= {1'b0, level_used_q[LOOP_DEPTH-1:1]};
                top_level_q  <= outer_level;
                top_more_q   <= outer_more;
                top_count_q  <= outer_count;
            end else if (jump) begin
                top_more_q  <= !count_last;
                top_count_q <= count_less;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                level_start_q[level]     <= '0;
                level_end_known_q[level] <= 1'b0;
                level_after_end_q[level] <= '0;
            end
        end else begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                if (stop) begin
                    level_end_known_q[level] <= 1'b0;
                end else if (push_loop && new_level[level]) begin
                    level_start_q[level]     <= exec_q.pc + 8'd1;
                    level_end_known_q[level] <= level_end_known_q[level] && (level_start_q[level] == exec_q.pc + 8'd1);
                end else if (redirect && top_level_q[level]) begin
                    level_end_known_q[level] <= 1'b1;
                    level_after_end_q[level] <= exec_q.pc + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                level_count_q[level] <= '0;
                level_more_q[level]  <= 1'b0;
            end
        end else if (push_loop) begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                if (top_level_q[level]) begin
                    level_count_q[level] <= top_count_q;
                    level_more_q[level]  <= top_more_q;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                level_first_q[level] <= '0;
            end
        end else if (fill_q) begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                if (top_level_q[level]) begin
                    level_first_q[level] <= exec_q;
                end
            end
        end
    end

    // Fetch. A loop-end instruction that was read from the queue into the
    // execute register redirects the fetch to the body's second instruction
    // if its loop jumps, and the reads behind it are dropped. Reading pauses
    // while such an instruction, a LOOP or an END waits in the queue, until a
    // LOOP has pushed its level, and once a loop's end is known, also right
    // after that end, so few reads are spent past an end. A body of one
    // instruction runs from the copy alone.
    assign single_body = (exec_q.pc == top_start);
    assign redirect    = exec_valid_q && exec_fresh_q && exec_q.loop_end && !stack_empty && top_more_q
                         && !single_body;

    always_comb begin
        for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
            queue_stops_fetch[slot] = (3'(2'(slot) - queue_head_q) < queue_count_q)
                                      && (queue_q[slot][31] || queue_q[slot][30:28] == OP_LOOP
                                          || (queue_q[slot][30] && (queue_q[slot][29] || queue_q[slot][28])));
        end
    end

    assign outstanding   = 3'(fetch_addressed_q) + 3'(fetch_read_q) + queue_count_q;
    assign hold_in_queue = (queue_stops_fetch != '0);
    assign hold_for_loop = exec_valid_q && (exec_q.loop || (loop_end && top_more_q && from_cache.loop));
    // The end of the loop around the top one counts as well once the top one
    // runs its last pass
    assign at_known_end[0] = top_end_known && top_more_q && (fetch_pc_q == top_after_end);
    assign at_known_end[1] = outer_end_known && outer_more && (fetch_pc_q == outer_after_end);
    assign hold_at_end     = (at_known_end[0] || (!top_more_q && at_known_end[1])) && (outstanding != 3'd0);
    assign fetch_target  = redirect ? top_start + 8'd1 : fetch_pc_q;
    assign fetch_issue   = fetching_q && !host_request && !(exec_valid_q && ends)
                           && (redirect || ((outstanding != 3'd4) && !hold_in_queue && !hold_for_loop && !hold_at_end));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetching_q        <= 1'b0;
            fetch_pc_q        <= '0;
            fetch_next_q      <= 8'd1;
            fetch_addressed_q <= 1'b0;
            fetch_read_q      <= 1'b0;
            fetch_read_pc_q   <= '0;
        end else begin
            fetching_q        <= start || (fetching_q && !park && !stop);
            fetch_addressed_q <= fetch_issue && !stop;
            fetch_read_q      <= fetch_addressed_q && !redirect && !stop;
            fetch_read_pc_q   <= mem_addr_q;
            if (start) begin
                fetch_pc_q   <= start_pc;
                fetch_next_q <= start_pc + 8'd1;
            end else if (redirect) begin
                fetch_pc_q   <= fetch_issue ? top_start + 8'd2 : top_start + 8'd1;
                fetch_next_q <= fetch_issue ? top_start + 8'd3 : top_start + 8'd2;
            end else if (fetch_issue) begin
                fetch_pc_q   <= fetch_next_q;
                fetch_next_q <= fetch_next_q + 8'd1;
            end
        end
    end

    // Memory port, the host first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable_q     <= 1'b0;
            mem_write_q      <= 1'b0;
            mem_read_q       <= 1'b0;
            mem_addr_q       <= '0;
            mem_wdata_q      <= '0;
            host_addressed_q <= 1'b0;
            host_read_q      <= 1'b0;
        end else begin
            mem_enable_q     <= host_request || (fetch_issue && !stop);
            mem_write_q      <= host_request && host_write;
            mem_read_q       <= (host_request && !host_write) || (fetch_issue && !stop);
            host_addressed_q <= host_request && !host_write;
            host_read_q      <= host_addressed_q;
            if (host_request) begin
                mem_addr_q  <= host_addr;
                mem_wdata_q <= host_wdata;
            end else if (fetch_issue) begin
                mem_addr_q <= fetch_target;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata_q <= '0;
        end else if (host_read_q) begin
            host_rdata_q <= dout;
        end
    end

    assign host_rdata = host_rdata_q;

    // Instruction queue, flushed on a redirect
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
                queue_q[slot]    <= '0;
                queue_pc_q[slot] <= '0;
            end
            queue_head_q  <= '0;
            queue_tail_q  <= '0;
            queue_count_q <= '0;
        end else begin
            if (fetch_read_q) begin
                queue_q[queue_tail_q]    <= dout;
                queue_pc_q[queue_tail_q] <= fetch_read_pc_q;
            end
            if (stop || redirect) begin
                queue_head_q  <= '0;
                queue_tail_q  <= '0;
                queue_count_q <= '0;
            end else begin
                queue_tail_q  <= queue_tail_q + 2'(fetch_read_q);
                queue_head_q  <= queue_head_q + 2'(take);
                queue_count_q <= queue_count_q + 3'(fetch_read_q) - 3'(take);
            end
        end
    end

    // Bank request queue. Slots are written in turn and issued in turn, so
    // a grant moves only the head pointer and the valid bits.
    assign issue        = request_valid_q[request_head_q]
                          && (request_q[request_head_q].entry.sync || request_q[request_head_q].entry.stop || granted);
    assign bank_request = request_valid_q[request_head_q] ? request_banks_q[request_head_q] : 8'd0;
    assign request_row  = request_q[request_head_q].row;
    assign issue_entry  = request_q[request_head_q].entry;
    assign issue_bank   = request_q[request_head_q].bank;
    assign pending      = request_valid_q[0] || request_valid_q[1];
    assign parked       = parked_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < 2; slot++) begin
                request_q[slot]       <= '0;
                request_banks_q[slot] <= '0;
            end
        end else if (emit) begin
            request_q[request_tail_q]       <= item;
            request_banks_q[request_tail_q] <= item_banks;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid_q[0] <= 1'b0;
            request_valid_q[1] <= 1'b0;
            request_head_q     <= 1'b0;
            request_tail_q     <= 1'b0;
        end else if (stop) begin
            request_valid_q[0] <= 1'b0;
            request_valid_q[1] <= 1'b0;
            request_head_q     <= 1'b0;
            request_tail_q     <= 1'b0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (emit && request_tail_q == 1'(slot)) begin
                    request_valid_q[slot] <= 1'b1;
                end else if (issue && request_head_q == 1'(slot)) begin
                    request_valid_q[slot] <= 1'b0;
                end
            end
            request_tail_q <= request_tail_q ^ emit;
            request_head_q <= request_head_q ^ issue;
        end
    end

endmodule
