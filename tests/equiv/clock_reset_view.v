// Soft reset clears for the mutant proofs

module clock_reset_view (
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
    input  error
,
    output clear_seen
);

    wire pipe_clear;
    wire fifo_clear;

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
        .pipe_clear      (pipe_clear),
        .fifo_clear      (fifo_clear),
        .link_clear      (),
        .soft_busy       (),
        .core_soft_done  (),
        .link_soft_done  (),
        .scan_en_g       (),
        .frame_active    (frame_active),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .error           (error)
    );

    // Show the pipeline clear alone
    // The proof compares this with the pipeline clear masked by the FIFO
    // clear, so it holds exactly when the first never rises without the second.
    assign clear_seen = pipe_clear;

endmodule
