// March C- engine for all twelve SRAMs. A start raises bist_run and pulses
// bist_clear, and two cycles later the engine broadcasts one operation a cycle:
// six march elements over 512 rows, ten operations a row. Each macro's own BIST
// site compares its reads. bist_run stays high for one more cycle after the
// last operation, because the macros allow no access next to a change of their
// BIST enable, and done pulses once the last compare has landed.
module mbist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    output logic       busy,
    output logic       done,
    output logic       bist_run,
    output logic       bist_clear,
    output logic       bist_write,
    output logic       bist_read,
    output logic [8:0] bist_addr,
    output logic       bist_data
);

    typedef enum logic [1:0] {
        IDLE,
        LEAD,
        MARCH,
        TAIL
    } state_t;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [8:0] LAST_ROW     = 9'd511;

    state_t     state;
    logic [2:0] element;
    logic       second_op;
    logic [8:0] row;
    logic [2:0] tail_count;

    logic       two_ops;
    logic       descending;
    logic       read_op;
    logic       data_op;
    logic       row_done;
    logic       last_row;

    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    assign two_ops    = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending = (element >= 3'd3);
    assign read_op    = !second_op && (element != 3'd0);
    assign data_op    = ((element == 3'd2) || (element == 3'd4)) ^ second_op;
    assign row_done   = !two_ops || second_op;
    assign last_row   = (row == LAST_ROW);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            element    <= '0;
            second_op  <= 1'b0;
            row        <= '0;
            tail_count <= '0;
            busy       <= 1'b0;
            done       <= 1'b0;
            bist_run   <= 1'b0;
            bist_clear <= 1'b0;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
            bist_addr  <= '0;
            bist_data  <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
            done       <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= LEAD;
                        busy       <= 1'b1;
                        bist_run   <= 1'b1;
                        bist_clear <= 1'b1;
                    end
                end

                // Macros see bist_run one cycle before the first access
                LEAD: begin
                    state <= MARCH;
                end

                MARCH: begin
                    bist_write <= !read_op;
                    bist_read  <= read_op;
                    bist_addr  <= descending ? ~row : row;
                    bist_data  <= data_op;
                    if (row_done) begin
                        second_op <= 1'b0;
                        row       <= row + 9'd1;
                    end else begin
                        second_op <= 1'b1;
                    end
                    if (row_done && last_row) begin
                        element <= element + 3'd1;
                    end
                    if (row_done && last_row && element == LAST_ELEMENT) begin
                        state   <= TAIL;
                        element <= '0;
                    end
                end

                // bist_run drops after one idle cycle. The last read reaches the
                // fail bits four cycles after it is sent, and done follows.
                TAIL: begin
                    tail_count <= tail_count + 3'd1;
                    if (tail_count == 3'd1) begin
                        bist_run <= 1'b0;
                    end
                    if (tail_count == 3'd4) begin
                        state      <= IDLE;
                        tail_count <= '0;
                        busy       <= 1'b0;
                        done       <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
