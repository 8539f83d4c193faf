// Runs one port's program and turns it into prefetch entries. Instructions
// are read ahead in program order into a four-slot queue and the one at its
// head executes, so straight code runs at one instruction a cycle. Fetching
// pauses behind a queued loop-end instruction, and a loop jump refetches from
// the loop start in three cycles. Each entry (a vector word, a SYNC marker or
// an END marker) reserves a FIFO slot as it is queued for the banks, and the
// sequencer stops fetching once it has queued the END marker.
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

    // Fetch and memory port state
    logic        fetching_q;
    logic [7:0]  fetch_pc_q;
    logic        mem_enable_q;
    logic        mem_write_q;
    logic        mem_read_q;
    logic [7:0]  mem_addr_q;
    logic [31:0] mem_wdata_q;
    logic        redirect_q;
    logic [7:0]  redirect_pc_q;
    logic        fetch_addressed_q;
    logic        fetch_read_q;
    logic        host_addressed_q;
    logic        host_read_q;
    logic [31:0] host_rdata_q;
    logic [31:0] dout;

    // Instruction queue
    logic [31:0] queue_q [QUEUE_SLOTS];
    logic [1:0]  queue_head_q;
    logic [1:0]  queue_tail_q;
    logic [2:0]  queue_count_q;

    // Execution state
    logic [7:0]  pc_q;
    logic        parked_q;
    logic        in_vector_q;
    logic [13:0] cursor_q;
    logic [13:0] left_q;
    logic [2:0]  depth_q;
    logic [7:0]  loop_start_q [LOOP_DEPTH];
    logic [15:0] loop_count_q [LOOP_DEPTH];
    logic        loop_more_q [LOOP_DEPTH];

    // Bank request queue, two entries
    request_t    request_q [2];
    logic        request_head_q;
    logic        request_tail_q;
    logic [1:0]  request_count_q;

    logic [31:0] instruction;
    logic        valid;
    logic [2:0]  opcode;
    logic        loop_end;
    logic        is_vector;
    logic        is_repeat;
    logic        is_loop;
    logic        is_sync;
    logic        is_end;
    logic        reserved_opcode;
    logic        loop_full;
    logic        ends;
    logic        emits;
    logic        emit_ready;
    logic        emit;
    logic        complete;
    logic        advance;
    logic        park;
    logic [1:0]  top;
    logic        loop_taken;
    logic        jump;
    logic        leave_loop;
    logic        push_loop;
    logic        pop_instruction;
    logic        flush;

    logic [13:0] address;
    logic [13:0] remaining;
    logic [1:0]  lane;
    logic [1:0]  room_m1;
    logic        last_word;
    logic [1:0]  last_lane;
    request_t    item;

    logic [2:0]  outstanding;
    logic [QUEUE_SLOTS-1:0] queued_loop_end;
    logic        fetch_issue;
    logic [7:0]  fetch_target;

    request_t    head;
    logic        head_valid;

    // Program memory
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

    // Decode
    assign instruction     = queue_q[queue_head_q];
    assign valid           = (queue_count_q != 3'd0) && !parked_q;
    assign opcode          = instruction[30:28];
    assign loop_end        = instruction[31];
    assign is_vector       = (opcode == OP_VEC);
    assign is_repeat       = (opcode == OP_REP);
    assign is_loop         = (opcode == OP_LOOP);
    assign is_sync         = (opcode == OP_SYNC);
    assign is_end          = opcode[2] && (opcode[1] || opcode[0]);
    assign reserved_opcode = is_end && !(opcode[1] && opcode[0]);
    assign loop_full       = depth_q[2];
    assign ends            = is_end || (is_loop && loop_full);
    assign emits           = is_vector || is_repeat || is_sync || ends;

    // Vector run, one word per entry
    assign address   = in_vector_q ? cursor_q : instruction[27:14];
    assign remaining = in_vector_q ? left_q : instruction[13:0];
    assign lane      = address[1:0];
    assign room_m1   = ~lane;
    assign last_word = (remaining[13:2] == 12'd0) && (remaining[1:0] <= room_m1);
    assign last_lane = last_word ? lane + remaining[1:0] : 2'd3;

    always_comb begin
        item.entry.sync    = is_sync;
        item.entry.stop    = ends;
        item.entry.first   = lane;
        item.entry.last    = is_vector ? last_lane : lane;
        item.entry.repeats = is_vector ? 14'd0 : instruction[13:0];
        item.bank          = address[4:2];
        item.row           = address[13:5];
    end

    // Completion and loop control
    assign emit_ready      = !request_count_q[1] && !fifo_full;
    assign emit            = valid && emits && emit_ready;
    assign complete        = valid && (!emits || emit_ready) && (!is_vector || last_word);
    assign advance         = complete && !ends;
    assign park            = complete && ends;
    assign top             = depth_q[1:0] - 2'd1;
    assign loop_taken      = loop_end && (depth_q != 3'd0) && !is_loop;
    assign jump            = advance && loop_taken && loop_more_q[top];
    assign leave_loop      = advance && loop_taken && !loop_more_q[top];
    assign push_loop       = advance && is_loop;
    assign pop_instruction = advance && !jump;
    assign flush           = jump || stop;

    assign reserve    = emit;
    assign prog_error = park && (reserved_opcode || is_loop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pc_q        <= '0;
            parked_q    <= 1'b0;
            in_vector_q <= 1'b0;
            cursor_q    <= '0;
            left_q      <= '0;
            depth_q     <= '0;
        end else if (stop) begin
            parked_q    <= 1'b0;
            in_vector_q <= 1'b0;
            depth_q     <= '0;
        end else if (start) begin
            pc_q <= start_pc;
        end else begin
            if (park) begin
                parked_q <= 1'b1;
            end

            if (emit && is_vector) begin
                in_vector_q <= !last_word;
                cursor_q    <= {address[13:2] + 12'd1, 2'b00};
                left_q      <= remaining - {12'd0, room_m1} - 14'd1;
            end

            if (jump) begin
                pc_q <= loop_start_q[top];
            end else if (pop_instruction) begin
                pc_q <= pc_q + 8'd1;
            end

            if (push_loop) begin
                depth_q <= depth_q + 3'd1;
            end else if (leave_loop) begin
                depth_q <= depth_q - 3'd1;
            end
        end
    end

    // Loop stack, with a flag per level that iterations remain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int level = 0; level < LOOP_DEPTH; level++) begin
                loop_start_q[level] <= '0;
                loop_count_q[level] <= '0;
                loop_more_q[level]  <= 1'b0;
            end
        end else if (push_loop) begin
            loop_start_q[depth_q[1:0]] <= pc_q + 8'd1;
            loop_count_q[depth_q[1:0]] <= instruction[15:0];
            loop_more_q[depth_q[1:0]]  <= (instruction[15:0] != 16'd0);
        end else if (jump) begin
            loop_count_q[top] <= loop_count_q[top] - 16'd1;
            loop_more_q[top]  <= (loop_count_q[top] != 16'd1);
        end
    end

    // A queued instruction whose L bit may jump back
    always_comb begin
        for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
            queued_loop_end[slot] = (3'(2'(slot) - queue_head_q) < queue_count_q) && queue_q[slot][31]
                                    && (queue_q[slot][30:28] != OP_LOOP) && !(queue_q[slot][30] && queue_q[slot][29])
                                    && !(queue_q[slot][30] && queue_q[slot][28]);
        end
    end

    // Fetch, behind a host access. The jump target is registered first, so the
    // fetch side never waits on the execution decision, and the one fetch issued
    // meanwhile is dropped.
    assign outstanding  = 3'(fetch_addressed_q) + 3'(fetch_read_q) + queue_count_q;
    assign fetch_target = redirect_q ? redirect_pc_q : fetch_pc_q;
    assign fetch_issue  = fetching_q && !stop && !host_request && (outstanding != 3'd4)
                          && (redirect_q || queued_loop_end == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetching_q        <= 1'b0;
            fetch_pc_q        <= '0;
            redirect_q        <= 1'b0;
            redirect_pc_q     <= '0;
            mem_enable_q      <= 1'b0;
            mem_write_q       <= 1'b0;
            mem_read_q        <= 1'b0;
            mem_addr_q        <= '0;
            mem_wdata_q       <= '0;
            fetch_addressed_q <= 1'b0;
            fetch_read_q      <= 1'b0;
            host_addressed_q  <= 1'b0;
            host_read_q       <= 1'b0;
        end else begin
            fetching_q        <= start || (fetching_q && !park && !stop);
            fetch_pc_q        <= start ? start_pc : (fetch_issue ? fetch_target + 8'd1 : fetch_target);
            redirect_q        <= jump && !stop;
            redirect_pc_q     <= loop_start_q[top];
            mem_enable_q      <= host_request || fetch_issue;
            mem_write_q       <= host_request && host_write;
            mem_read_q        <= (host_request && !host_write) || fetch_issue;
            fetch_addressed_q <= fetch_issue;
            fetch_read_q      <= fetch_addressed_q && !flush && !redirect_q;
            host_addressed_q  <= host_request && !host_write;
            host_read_q       <= host_addressed_q;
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

    // Instruction queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
                queue_q[slot] <= '0;
            end
            queue_head_q  <= '0;
            queue_tail_q  <= '0;
            queue_count_q <= '0;
        end else begin
            if (fetch_read_q) begin
                queue_q[queue_tail_q] <= dout;
            end
            if (flush) begin
                queue_head_q  <= '0;
                queue_tail_q  <= '0;
                queue_count_q <= '0;
            end else begin
                queue_tail_q  <= queue_tail_q + 2'(fetch_read_q);
                queue_head_q  <= queue_head_q + 2'(pop_instruction);
                queue_count_q <= queue_count_q + 3'(fetch_read_q) - 3'(pop_instruction);
            end
        end
    end

    // Bank request queue
    assign head         = request_q[request_head_q];
    assign head_valid   = (request_count_q != 2'd0);
    assign issue        = head_valid && (head.entry.sync || head.entry.stop || granted);
    assign bank_request = (head_valid && !head.entry.sync && !head.entry.stop) ? (8'd1 << head.bank) : 8'd0;
    assign request_row  = head.row;
    assign issue_entry  = head.entry;
    assign issue_bank   = head.bank;
    assign pending      = head_valid;
    assign parked       = parked_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q[0]    <= '0;
            request_q[1]    <= '0;
            request_head_q  <= 1'b0;
            request_tail_q  <= 1'b0;
            request_count_q <= '0;
        end else if (stop) begin
            request_head_q  <= 1'b0;
            request_tail_q  <= 1'b0;
            request_count_q <= '0;
        end else begin
            if (emit) begin
                request_q[request_tail_q] <= item;
                request_tail_q            <= !request_tail_q;
            end
            if (issue) begin
                request_head_q <= !request_head_q;
            end
            request_count_q <= request_count_q + 2'(emit) - 2'(issue);
        end
    end

endmodule
