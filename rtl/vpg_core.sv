// Core of the pattern generator below the pads. The always-on clock runs the
// run and sync control, the registers, the SPI bridge and the synchronizers,
// and root clock gates feed each port, each group of four banks and the BIST
// engine. Every port fetches words through the shared bank arbiters into its
// own prefetch buffer and plays them at its own strobe period.
module vpg_core
    import vpg_pkg::*;
#(
    parameter int FIFO_DEPTH = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic [15:0] port0_data,
    output logic [15:0] port1_data,
    output logic [15:0] port2_data,
    output logic [15:0] port3_data,
    output logic        port0_strobe,
    output logic        port1_strobe,
    output logic        port2_strobe,
    output logic        port3_strobe,
    input  logic        port0_fail,
    input  logic        port1_fail,
    input  logic        port2_fail,
    input  logic        port3_fail
);

    // Resets and clocks
    logic                  core_rst_n;
    logic                  spi_rst_n;
    logic                  sclk;
    logic [PORTS-1:0]      clk_port;
    logic [1:0]            clk_group;
    logic                  clk_mbist;

    // SPI
    logic                  request_toggle_sclk;
    logic                  request_toggle;
    logic                  request_write;
    logic [15:0]           request_addr;
    logic [31:0]           request_wdata;
    logic                  ack_toggle;
    logic                  host_write;
    logic [12:0]           host_addr;
    logic [31:0]           host_wdata;
    logic [31:0]           response;
    logic                  reg_write;
    logic [31:0]           reg_rdata;
    logic [BANKS-1:0]      host_bank_request;
    logic                  host_granted;
    logic [PORTS-1:0]      host_port_request;
    logic [PORTS-1:0]      host_port_busy;
    logic [PORTS-1:0][31:0] host_rdata;

    // Control
    logic [PORTS-1:0]      fail_in;
    logic [PORTS-1:0]      fail_synced;
    logic [PORTS-1:0]      start_request;
    logic [PORTS-1:0]      stop_request;
    logic                  bist_start;
    logic                  bist_busy;
    logic [PORTS-1:0]      running;
    logic [PORTS-1:0]      port_start;
    logic [PORTS-1:0]      port_stop;
    logic [PORTS-1:0]      released;
    logic [PORTS-1:0]      sync_error;
    logic [PORTS-1:0]      port_enable;
    logic [1:0]            group_enable;
    logic                  mbist_gate_enable;
    logic [PORTS-1:0][7:0] period_m1;
    logic [PORTS-1:0][7:0] start_pc;

    // BIST
    logic                  mbist_busy;
    logic                  mbist_done;
    logic                  bist_run;
    logic                  bist_clear;
    logic                  bist_write;
    logic                  bist_read;
    logic [8:0]            bist_addr;
    logic                  bist_data;
    logic [BANKS-1:0]      bank_bist_fail;
    logic [PORTS-1:0]      prog_bist_fail;

    // Ports
    logic [PORTS-1:0][7:0]  bank_request;
    logic [PORTS-1:0][8:0]  request_row;
    logic [PORTS-1:0]       granted;
    logic [PORTS-1:0]       arrive;
    logic [PORTS-1:0][3:0]  arrive_mask;
    logic [PORTS-1:0]       finish;
    logic [PORTS-1:0]       underrun;
    logic [PORTS-1:0]       prog_error;
    logic [PORTS-1:0]       quiet;
    logic [PORTS-1:0]       xbar_load;
    logic [PORTS-1:0][2:0]  xbar_bank;
    logic [PORTS-1:0][63:0] xbar_data;
    logic [PORTS-1:0][15:0] data_pin;
    logic [PORTS-1:0]       strobe_pin;

    // Banks
    logic [BANKS-1:0][4:0]  bank_grant;
    logic [BANKS-1:0][63:0] capture;
    logic [BANKS-1:0]       bank_busy;

    // Reset
    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_pad (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    spi_reset_latch u_spi_reset (
        .core_rst_n_pad (rst_n),
        .core_rst_n     (core_rst_n),
        .spi_cs_n       (spi_cs_n),
        .test_mode      (test_mode),
        .spi_rst_n      (spi_rst_n)
    );

    // Scan shifts the SPI registers on clk
    clock_mux u_sclk_mux (
        .clk_a    (spi_sclk),
        .clk_b    (clk),
        .select_b (test_mode),
        .clk_out  (sclk)
    );

    // Root clock gates
    for (genvar p = 0; p < PORTS; p++) begin : g_port_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (port_enable[p]),
            .test_enable (scan_en),
            .gated_clk   (clk_port[p])
        );
    end

    for (genvar g = 0; g < 2; g++) begin : g_group_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (group_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (clk_group[g])
        );
    end

    clock_gate u_mbist_gate (
        .clk         (clk),
        .enable      (mbist_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_mbist)
    );

    // SPI slave and its crossing
    spi_slave u_spi_slave (
        .sclk       (sclk),
        .spi_rst_n  (spi_rst_n),
        .cs_n       (spi_cs_n),
        .mosi       (spi_mosi),
        .miso       (spi_miso),
        .test_mode  (test_mode),
        .req_toggle (request_toggle_sclk),
        .req_write  (request_write),
        .req_addr   (request_addr),
        .req_wdata  (request_wdata),
        .ack_toggle (ack_toggle),
        .rsp_data   (response)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request_toggle_sclk),
        .q     (request_toggle)
    );

    spi_bridge u_bridge (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .request_toggle (request_toggle),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .ack_toggle     (ack_toggle),
        .response       (response),
        .bist_busy      (bist_busy),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .reg_write      (reg_write),
        .reg_rdata      (reg_rdata),
        .bank_request   (host_bank_request),
        .bank_granted   (host_granted),
        .capture        (capture),
        .prog_request   (host_port_request),
        .prog_busy      (host_port_busy),
        .prog_rdata     (host_rdata)
    );

    // Fail flags
    assign fail_in = {port3_fail, port2_fail, port1_fail, port0_fail};

    for (genvar p = 0; p < PORTS; p++) begin : g_fail_sync
        sync_2ff #(
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (fail_in[p]),
            .q     (fail_synced[p])
        );
    end

    // Registers and run control
    reg_file u_reg_file (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .write         (reg_write),
        .index         (host_addr[2:0]),
        .wdata         (host_wdata),
        .rdata         (reg_rdata),
        .start_request (start_request),
        .stop_request  (stop_request),
        .bist_start    (bist_start),
        .bist_busy     (bist_busy),
        .running       (running),
        .underrun      (underrun),
        .sync_error    (sync_error),
        .fail          (fail_synced),
        .prog_error    (prog_error),
        .bist_done     (mbist_done),
        .bist_result   ({prog_bist_fail, bank_bist_fail}),
        .period_m1     (period_m1),
        .start_pc      (start_pc)
    );

    clock_ctrl u_clock_ctrl (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .start_request     (start_request),
        .stop_request      (stop_request),
        .bist_active       (bist_busy),
        .arrive            (arrive),
        .arrive_mask       (arrive_mask),
        .finish            (finish),
        .quiet             (quiet),
        .host_port_busy    (host_port_busy),
        .bank_request      (bank_request),
        .host_bank_request (host_bank_request),
        .bank_busy         (bank_busy),
        .bist_start        (bist_start),
        .mbist_busy        (mbist_busy),
        .mbist_done        (mbist_done),
        .running           (running),
        .port_start        (port_start),
        .port_stop         (port_stop),
        .released          (released),
        .sync_error        (sync_error),
        .port_enable       (port_enable),
        .group_enable      (group_enable),
        .mbist_gate_enable (mbist_gate_enable)
    );

    // Memory BIST
    mbist u_mbist (
        .clk        (clk_mbist),
        .rst_n      (core_rst_n),
        .start      (bist_start),
        .busy       (mbist_busy),
        .done       (mbist_done),
        .bist_run   (bist_run),
        .bist_clear (bist_clear),
        .bist_write (bist_write),
        .bist_read  (bist_read),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data)
    );

    // Ports
    for (genvar p = 0; p < PORTS; p++) begin : g_port
        entry_t      issue_entry;
        logic [2:0]  issue_bank;
        logic        issue;
        logic        reserve;
        logic        fifo_full;
        logic        pending;
        logic        parked;
        logic        in_flight;
        logic        pop;
        logic        head_valid;
        entry_t      head_entry;
        logic [63:0] head_data;
        logic        head_five;
        logic        head_marker_after;
        logic [15:0] vector;
        logic        launch;
        logic        strobe;

        always_comb begin
            granted[p] = 1'b0;
            for (int b = 0; b < BANKS; b++) begin
                granted[p] = granted[p] | bank_grant[b][p];
            end
        end

        sequencer u_sequencer (
            .clk          (clk_port[p]),
            .rst_n        (core_rst_n),
            .start        (port_start[p]),
            .stop         (port_stop[p]),
            .start_pc     (start_pc[p]),
            .host_request (host_port_request[p]),
            .host_write   (host_write),
            .host_addr    (host_addr[7:0]),
            .host_wdata   (host_wdata),
            .host_rdata   (host_rdata[p]),
            .bist_run     (bist_run),
            .bist_clear   (bist_clear),
            .bist_write   (bist_write),
            .bist_read    (bist_read),
            .bist_addr    (bist_addr),
            .bist_data    (bist_data),
            .bist_fail    (prog_bist_fail[p]),
            .fifo_full    (fifo_full),
            .reserve      (reserve),
            .bank_request (bank_request[p]),
            .request_row  (request_row[p]),
            .granted      (granted[p]),
            .issue        (issue),
            .issue_entry  (issue_entry),
            .issue_bank   (issue_bank),
            .pending      (pending),
            .parked       (parked),
            .prog_error   (prog_error[p])
        );

        prefetch_fifo #(
            .DEPTH (FIFO_DEPTH)
        ) u_fifo (
            .clk               (clk_port[p]),
            .rst_n             (core_rst_n),
            .stop              (port_stop[p]),
            .reserve           (reserve),
            .full              (fifo_full),
            .issue             (issue),
            .issue_entry       (issue_entry),
            .issue_bank        (issue_bank),
            .xbar_load         (xbar_load[p]),
            .xbar_bank         (xbar_bank[p]),
            .xbar_data         (xbar_data[p]),
            .pop               (pop),
            .head_valid        (head_valid),
            .head_entry        (head_entry),
            .head_data         (head_data),
            .head_five         (head_five),
            .head_marker_after (head_marker_after),
            .in_flight         (in_flight)
        );

        port_out u_port_out (
            .clk               (clk_port[p]),
            .rst_n             (core_rst_n),
            .start             (port_start[p]),
            .stop              (port_stop[p]),
            .period_m1         (period_m1[p]),
            .head_valid        (head_valid),
            .head_entry        (head_entry),
            .head_data         (head_data),
            .head_five         (head_five),
            .head_marker_after (head_marker_after),
            .pop               (pop),
            .arrive            (arrive[p]),
            .arrive_mask       (arrive_mask[p]),
            .released          (released[p]),
            .finish            (finish[p]),
            .underrun          (underrun[p]),
            .vector            (vector),
            .launch            (launch),
            .strobe            (strobe)
        );

        port_pins u_port_pins (
            .clk        (clk_port[p]),
            .rst_n      (core_rst_n),
            .stop       (port_stop[p]),
            .vector     (vector),
            .launch     (launch),
            .strobe     (strobe),
            .data_pin   (data_pin[p]),
            .strobe_pin (strobe_pin[p])
        );

        // The gate may close only when nothing in the port can change
        assign quiet[p] = !strobe && !strobe_pin[p] && !pending && !in_flight && (parked || fifo_full);
    end

    assign port0_data   = data_pin[0];
    assign port1_data   = data_pin[1];
    assign port2_data   = data_pin[2];
    assign port3_data   = data_pin[3];
    assign port0_strobe = strobe_pin[0];
    assign port1_strobe = strobe_pin[1];
    assign port2_strobe = strobe_pin[2];
    assign port3_strobe = strobe_pin[3];

    // Vector banks, 0 to 3 and 4 to 7 on their group clocks
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [4:0] bank_requesters;

        assign bank_requesters = {host_bank_request[b], bank_request[3][b], bank_request[2][b],
                                  bank_request[1][b], bank_request[0][b]};

        bank_arbiter u_arbiter (
            .clk     (clk_group[b/4]),
            .rst_n   (core_rst_n),
            .request (bank_requesters),
            .grant   (bank_grant[b])
        );

        vec_bank u_bank (
            .clk          (clk_group[b/4]),
            .rst_n        (core_rst_n),
            .grant        (bank_grant[b]),
            .port_row     (request_row),
            .host_row     (host_addr[12:4]),
            .host_request (host_bank_request[b]),
            .host_write   (host_write),
            .host_half    (host_addr[0]),
            .host_wdata   (host_wdata),
            .capture      (capture[b]),
            .busy         (bank_busy[b]),
            .bist_run     (bist_run),
            .bist_clear   (bist_clear),
            .bist_write   (bist_write),
            .bist_read    (bist_read),
            .bist_addr    (bist_addr),
            .bist_data    (bist_data),
            .bist_fail    (bank_bist_fail[b])
        );
    end

    always_comb begin
        host_granted = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
            host_granted = host_granted | bank_grant[b][4];
        end
    end

    // Crossbar into the ports' word registers
    read_xbar u_xbar (
        .clk_port (clk_port),
        .rst_n    (core_rst_n),
        .capture  (capture),
        .load     (xbar_load),
        .bank     (xbar_bank),
        .data     (xbar_data)
    );

endmodule
