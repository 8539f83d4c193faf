// Vector bank SRAM, 512x64, with its BIST site. The broadcast BIST controls
// are registered once beside the macro and expanded onto its BIST port. A BIST
// read is compared with the background in the next cycle, when A_DOUT is
// valid, and a mismatch sets the sticky bist_fail one cycle later. bist_fail
// stays set until bist_clear.
module sram_vec (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bit_mask,
    output logic [63:0] dout,
    input  logic        rst_n,
    input  logic        bist_run,
    input  logic        bist_clear,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    output logic        bist_fail
);

    logic       bist_enable;
    logic       clear_local;
    logic       write_local;
    logic       read_local;
    logic [8:0] addr_local;
    logic       data_local;
    logic       men_local;
    logic       compare;
    logic       expected;
    logic [15:0] nibble_differs;
    logic [15:0] nibble_mismatch;
    logic       reduce;

    // Broadcast register, driving the BIST pins directly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            clear_local <= 1'b0;
            men_local   <= 1'b0;
            write_local <= 1'b0;
            read_local  <= 1'b0;
            addr_local  <= '0;
            data_local  <= 1'b0;
        end else begin
            bist_enable <= bist_run;
            clear_local <= bist_clear;
            men_local   <= bist_write || bist_read;
            write_local <= bist_write;
            read_local  <= bist_read;
            addr_local  <= bist_addr;
            data_local  <= bist_data;
        end
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_BM        (bit_mask),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (men_local),
        .A_BIST_WEN  (write_local),
        .A_BIST_REN  (read_local),
        .A_BIST_ADDR (addr_local),
        .A_BIST_DIN  ({64{data_local}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Expected value, aligned with A_DOUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare  <= 1'b0;
            expected <= 1'b0;
        end else begin
            compare  <= read_local;
            expected <= data_local;
        end
    end

    // A_DOUT arrives late in the cycle, so only a four-bit compare fits
    // behind it. The partial results are registered and reduced a cycle later.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            nibble_differs[i] = (dout[4*i +: 4] != {4{expected}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble_mismatch <= '0;
            reduce          <= 1'b0;
        end else begin
            if (compare) begin
                nibble_mismatch <= nibble_differs;
            end
            reduce <= compare;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (clear_local) begin
            bist_fail <= 1'b0;
        end else if (reduce && |nibble_mismatch) begin
            bist_fail <= 1'b1;
        end
    end

    // Enables only with an access, and an access either reads or writes
    assert property (@(posedge clk) disable iff (!rst_n)
                     (!men || wen || ren) && (!men_local || write_local || read_local));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(men && wen && ren) && !(men_local && write_local && read_local));

    // No functional access in BIST mode, and none in the cycles around a
    // change of A_BIST_EN. The history registers start from reset, since a
    // gated clock may tick here for the first time long after it.
    logic [1:0] enable_history;
    logic       access_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_history <= '0;
            access_before  <= 1'b0;
        end else begin
            enable_history <= {enable_history[0], bist_enable};
            access_before  <= men || men_local;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(bist_enable && men));
    assert property (@(posedge clk) disable iff (!rst_n)
                     (bist_enable == enable_history[0]) || !(men || men_local || access_before));
    assert property (@(posedge clk) disable iff (!rst_n)
                     (enable_history[0] == enable_history[1]) || !(men || men_local));

endmodule
