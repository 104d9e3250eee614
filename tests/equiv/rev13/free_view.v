// Free-label SRAM wrapper of revision 1.3 for the mutant proofs, scan off

module free_view (
    input         clk,
    input         rst_n,
    input         men,
    input         wen,
    input         ren,
    input  [8:0]  addr,
    input  [15:0] din,
    input  [15:0] bm,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input  [15:0] bist_din,
    output [15:0] rdata
);

    wire core_rst_n;

    // Release the reset through the core reset synchronizer, as in the chip
    reset_sync u_core_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (core_rst_n)
    );

    // Keep both ports idle in reset
    // The free queue reads only once the labeler's init walk is done, and the
    // labeler resets into its init walk. The BIST controller resets to idle,
    // which holds bist_en low.
    sram_1p_512x16 u_free (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (men & core_rst_n),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .bm        (bm),
        .rdata     (rdata),
        .bist_clk  (clk),
        .bist_en   (bist_en & core_rst_n),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   ({16{1'b1}}),
        .test_en   (1'b0)
    );

endmodule
