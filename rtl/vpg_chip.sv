// Chip top: pad ring and core
module vpg_chip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic [15:0] port0_data,
    output logic        port0_strobe,
    input  logic        port0_fail,
    output logic [15:0] port1_data,
    output logic        port1_strobe,
    input  logic        port1_fail,
    output logic [15:0] port2_data,
    output logic        port2_strobe,
    input  logic        port2_fail,
    output logic [15:0] port3_data,
    output logic        port3_strobe,
    input  logic        port3_fail,
    input  logic        scan_en,
    input  logic        test_mode
);

    logic        clk_core;
    logic        rst_n_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        spi_miso_core;
    logic [15:0] port0_data_core;
    logic        port0_strobe_core;
    logic        port0_fail_core;
    logic [15:0] port1_data_core;
    logic        port1_strobe_core;
    logic        port1_fail_core;
    logic [15:0] port2_data_core;
    logic        port2_strobe_core;
    logic        port2_fail_core;
    logic [15:0] port3_data_core;
    logic        port3_strobe_core;
    logic        port3_fail_core;
    logic        scan_en_core;
    logic        test_mode_core;

    // North side, port 0
    pad_out u_pad_port0_data_15 (.pad(port0_data[15]), .core(port0_data_core[15]));
    pad_out u_pad_port0_data_14 (.pad(port0_data[14]), .core(port0_data_core[14]));
    pad_out u_pad_port0_data_13 (.pad(port0_data[13]), .core(port0_data_core[13]));
    pad_out u_pad_port0_data_12 (.pad(port0_data[12]), .core(port0_data_core[12]));
    (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();
    pad_out u_pad_port0_data_11 (.pad(port0_data[11]), .core(port0_data_core[11]));
    pad_out u_pad_port0_data_10 (.pad(port0_data[10]), .core(port0_data_core[10]));
    pad_out u_pad_port0_data_9 (.pad(port0_data[9]), .core(port0_data_core[9]));
    pad_out u_pad_port0_data_8 (.pad(port0_data[8]), .core(port0_data_core[8]));
    (* keep *) sg13g2_IOPadVss u_pad_north_vss ();
    pad_in u_pad_clk (.pad(clk), .core(clk_core));
    pad_out u_pad_port0_strobe (.pad(port0_strobe), .core(port0_strobe_core));
    pad_in u_pad_port0_fail (.pad(port0_fail), .core(port0_fail_core));
    pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_core));
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd ();
    pad_out u_pad_port0_data_7 (.pad(port0_data[7]), .core(port0_data_core[7]));
    pad_out u_pad_port0_data_6 (.pad(port0_data[6]), .core(port0_data_core[6]));
    pad_out u_pad_port0_data_5 (.pad(port0_data[5]), .core(port0_data_core[5]));
    pad_out u_pad_port0_data_4 (.pad(port0_data[4]), .core(port0_data_core[4]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();
    pad_out u_pad_port0_data_3 (.pad(port0_data[3]), .core(port0_data_core[3]));
    pad_out u_pad_port0_data_2 (.pad(port0_data[2]), .core(port0_data_core[2]));
    pad_out u_pad_port0_data_1 (.pad(port0_data[1]), .core(port0_data_core[1]));
    pad_out u_pad_port0_data_0 (.pad(port0_data[0]), .core(port0_data_core[0]));

    // East side, port 1
    pad_out u_pad_port1_data_15 (.pad(port1_data[15]), .core(port1_data_core[15]));
    pad_out u_pad_port1_data_14 (.pad(port1_data[14]), .core(port1_data_core[14]));
    pad_out u_pad_port1_data_13 (.pad(port1_data[13]), .core(port1_data_core[13]));
    pad_out u_pad_port1_data_12 (.pad(port1_data[12]), .core(port1_data_core[12]));
    (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss ();
    pad_out u_pad_port1_data_11 (.pad(port1_data[11]), .core(port1_data_core[11]));
    pad_out u_pad_port1_data_10 (.pad(port1_data[10]), .core(port1_data_core[10]));
    pad_out u_pad_port1_data_9 (.pad(port1_data[9]), .core(port1_data_core[9]));
    pad_out u_pad_port1_data_8 (.pad(port1_data[8]), .core(port1_data_core[8]));
    (* keep *) sg13g2_IOPadVss u_pad_east_vss ();
    pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_core));
    pad_out u_pad_port1_strobe (.pad(port1_strobe), .core(port1_strobe_core));
    pad_in u_pad_port1_fail (.pad(port1_fail), .core(port1_fail_core));
    pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_core));
    (* keep *) sg13g2_IOPadVdd u_pad_east_vdd ();
    pad_out u_pad_port1_data_7 (.pad(port1_data[7]), .core(port1_data_core[7]));
    pad_out u_pad_port1_data_6 (.pad(port1_data[6]), .core(port1_data_core[6]));
    pad_out u_pad_port1_data_5 (.pad(port1_data[5]), .core(port1_data_core[5]));
    pad_out u_pad_port1_data_4 (.pad(port1_data[4]), .core(port1_data_core[4]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd ();
    pad_out u_pad_port1_data_3 (.pad(port1_data[3]), .core(port1_data_core[3]));
    pad_out u_pad_port1_data_2 (.pad(port1_data[2]), .core(port1_data_core[2]));
    pad_out u_pad_port1_data_1 (.pad(port1_data[1]), .core(port1_data_core[1]));
    pad_out u_pad_port1_data_0 (.pad(port1_data[0]), .core(port1_data_core[0]));

    // South side, port 2
    pad_out u_pad_port2_data_15 (.pad(port2_data[15]), .core(port2_data_core[15]));
    pad_out u_pad_port2_data_14 (.pad(port2_data[14]), .core(port2_data_core[14]));
    pad_out u_pad_port2_data_13 (.pad(port2_data[13]), .core(port2_data_core[13]));
    pad_out u_pad_port2_data_12 (.pad(port2_data[12]), .core(port2_data_core[12]));
    (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss ();
    pad_out u_pad_port2_data_11 (.pad(port2_data[11]), .core(port2_data_core[11]));
    pad_out u_pad_port2_data_10 (.pad(port2_data[10]), .core(port2_data_core[10]));
    pad_out u_pad_port2_data_9 (.pad(port2_data[9]), .core(port2_data_core[9]));
    pad_out u_pad_port2_data_8 (.pad(port2_data[8]), .core(port2_data_core[8]));
    (* keep *) sg13g2_IOPadVss u_pad_south_vss ();
    pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_core));
    pad_out u_pad_port2_strobe (.pad(port2_strobe), .core(port2_strobe_core));
    pad_in u_pad_port2_fail (.pad(port2_fail), .core(port2_fail_core));
    pad_out u_pad_spi_miso (.pad(spi_miso), .core(spi_miso_core));
    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd ();
    pad_out u_pad_port2_data_7 (.pad(port2_data[7]), .core(port2_data_core[7]));
    pad_out u_pad_port2_data_6 (.pad(port2_data[6]), .core(port2_data_core[6]));
    pad_out u_pad_port2_data_5 (.pad(port2_data[5]), .core(port2_data_core[5]));
    pad_out u_pad_port2_data_4 (.pad(port2_data[4]), .core(port2_data_core[4]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd ();
    pad_out u_pad_port2_data_3 (.pad(port2_data[3]), .core(port2_data_core[3]));
    pad_out u_pad_port2_data_2 (.pad(port2_data[2]), .core(port2_data_core[2]));
    pad_out u_pad_port2_data_1 (.pad(port2_data[1]), .core(port2_data_core[1]));
    pad_out u_pad_port2_data_0 (.pad(port2_data[0]), .core(port2_data_core[0]));

    // West side, port 3
    pad_out u_pad_port3_data_15 (.pad(port3_data[15]), .core(port3_data_core[15]));
    pad_out u_pad_port3_data_14 (.pad(port3_data[14]), .core(port3_data_core[14]));
    pad_out u_pad_port3_data_13 (.pad(port3_data[13]), .core(port3_data_core[13]));
    pad_out u_pad_port3_data_12 (.pad(port3_data[12]), .core(port3_data_core[12]));
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss ();
    pad_out u_pad_port3_data_11 (.pad(port3_data[11]), .core(port3_data_core[11]));
    pad_out u_pad_port3_data_10 (.pad(port3_data[10]), .core(port3_data_core[10]));
    pad_out u_pad_port3_data_9 (.pad(port3_data[9]), .core(port3_data_core[9]));
    pad_out u_pad_port3_data_8 (.pad(port3_data[8]), .core(port3_data_core[8]));
    (* keep *) sg13g2_IOPadVss u_pad_west_vss ();
    pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_core));
    pad_out u_pad_port3_strobe (.pad(port3_strobe), .core(port3_strobe_core));
    pad_in u_pad_port3_fail (.pad(port3_fail), .core(port3_fail_core));
    pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
    (* keep *) sg13g2_IOPadVdd u_pad_west_vdd ();
    pad_out u_pad_port3_data_7 (.pad(port3_data[7]), .core(port3_data_core[7]));
    pad_out u_pad_port3_data_6 (.pad(port3_data[6]), .core(port3_data_core[6]));
    pad_out u_pad_port3_data_5 (.pad(port3_data[5]), .core(port3_data_core[5]));
    pad_out u_pad_port3_data_4 (.pad(port3_data[4]), .core(port3_data_core[4]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd ();
    pad_out u_pad_port3_data_3 (.pad(port3_data[3]), .core(port3_data_core[3]));
    pad_out u_pad_port3_data_2 (.pad(port3_data[2]), .core(port3_data_core[2]));
    pad_out u_pad_port3_data_1 (.pad(port3_data[1]), .core(port3_data_core[1]));
    pad_out u_pad_port3_data_0 (.pad(port3_data[0]), .core(port3_data_core[0]));

    vpg_core u_core (
        .clk          (clk_core),
        .rst_n        (rst_n_core),
        .scan_en      (scan_en_core),
        .test_mode    (test_mode_core),
        .spi_sclk     (spi_sclk_core),
        .spi_cs_n     (spi_cs_n_core),
        .spi_mosi     (spi_mosi_core),
        .spi_miso     (spi_miso_core),
        .port0_data   (port0_data_core),
        .port1_data   (port1_data_core),
        .port2_data   (port2_data_core),
        .port3_data   (port3_data_core),
        .port0_strobe (port0_strobe_core),
        .port1_strobe (port1_strobe_core),
        .port2_strobe (port2_strobe_core),
        .port3_strobe (port3_strobe_core),
        .port0_fail   (port0_fail_core),
        .port1_fail   (port1_fail_core),
        .port2_fail   (port2_fail_core),
        .port3_fail   (port3_fail_core)
    );

endmodule
