// SPI domain reset, released only between frames
module spi_reset_latch (
    input  logic core_rst_n_pad,
    input  logic core_rst_n,
    input  logic spi_cs_n,
    input  logic test_mode,
    output logic spi_rst_n
);

    logic latched_rst_n;

    // The latch is transparent while spi_cs_n is high, so the release of the
    // synchronized core reset passes only between frames. A frame that began
    // during reset therefore stays ignored until spi_cs_n rises.
    sg13g2_dlhrq_1 u_cell (
        .D       (core_rst_n),
        .GATE    (spi_cs_n),
        .RESET_B (core_rst_n_pad),
        .Q       (latched_rst_n)
    );

    // Scan drives the SPI domain's reset straight from the pad
    reset_mux u_bypass (
        .rst_a    (latched_rst_n),
        .rst_b    (core_rst_n_pad),
        .select_b (test_mode),
        .rst_out  (spi_rst_n)
    );

endmodule
