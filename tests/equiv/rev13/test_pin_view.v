// Clocks, resets and test controls of revision 1.3 for the mutant proofs,
// showing the gates' test pins alone. Every bank gate's test pin is one bit
// of scan_en_g, so a proof that scan_en_g stays low shows every test pin low.

module test_pin_view (
    input  core_clk,
    input  link_clk,
    input  spi_sclk,
    input  spi_cs_n,
    input  rst_n,
    input  test_mode,
    input  scan_en,
    input  [3:0] scan_in,
    input  core_soft_req,
    input  link_soft_req,
    input  frame_active,
    input  bist_done,
    input  bist_fail,
    input  error,
    output [3:0] scan_en_g
);

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .link_clk        (link_clk),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (),
        .core_clk_g      (),
        .link_clk_g      (),
        .spi_clk_g       (),
        .core_rst_n      (),
        .link_rst_n      (),
        .spi_rst_n       (),
        .spi_frame_rst_n (),
        .core_soft_req   (core_soft_req),
        .link_soft_req   (link_soft_req),
        .pipe_clear      (),
        .fifo_clear      (),
        .link_clear      (),
        .soft_busy       (),
        .core_soft_done  (),
        .link_soft_done  (),
        .scan_en_g       (scan_en_g),
        .frame_active    (frame_active),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .error           (error)
    );

endmodule
