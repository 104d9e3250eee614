// BIST controller, free-label queue and its SRAM wrapper for the mutant proofs

module bist_free_view (
    input          clk,
    input          rst_n,
    input          start,
    input          pipeline_idle,
    input          inject_en,
    input  [3:0]   inject_macro,
    input  [8:0]   inject_addr,
    input          core_soft_done,
    input          link_soft_done,
    input          soft_clear,
    input          initializing,
    input  [8:0]   init_addr,
    input          take,
    input          release_now,
    input          release_parity,
    input          push_req,
    input  [8:0]   push_label,
    input          push_parity,
    input  [447:0] wide_rdata,
    input  [95:0]  lmap_a_rdata,
    input  [95:0]  lmap_b_rdata,
    input  [15:0]  parent_rdata,
    input  [31:0]  ofifo_a_rdata,
    input  [31:0]  ofifo_b_rdata,
    output         available,
    output         prefetched,
    output [8:0]   label,
    output         push_gnt,
    output         busy,
    output         done,
    output         fail,
    output [3:0]   fail_macro,
    output [8:0]   fail_addr,
    output         refused,
    output [207:0] signatures,
    output         clk_sel,
    output         soft_req,
    output         bist_en,
    output [8:0]   bist_addr,
    output [63:0]  bist_din,
    output         bist_wen,
    output         bist_ren,
    output [3:0]   bist_men,
    output         bist_lmap_b_men,
    output         bist_ofifo_b_men
);

    wire        core_rst_n;
    wire        free_men;
    wire        free_wen;
    wire        free_ren;
    wire [8:0]  free_addr;
    wire [15:0] free_din;
    wire [15:0] free_bm;
    wire [15:0] free_rdata;

    // Release the reset through the core reset synchronizer, as in the chip
    reset_sync u_core_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (core_rst_n)
    );

    // Drive the walk and the ready flag from one labeler state
    // The labeler writes during its init walk and reports the walk done in
    // every other state, and a soft clear suppresses both.
    labeler_free u_queue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .clear          (soft_clear),
        .init_write     (initializing && !soft_clear),
        .init_addr      (init_addr),
        .init_done      (!initializing && !soft_clear),
        .take           (take),
        .available      (available),
        .prefetched     (prefetched),
        .label          (label),
        .release_now    (release_now),
        .release_parity (release_parity),
        .push_req       (push_req),
        .push_label     (push_label),
        .push_parity    (push_parity),
        .push_gnt       (push_gnt),
        .free_men       (free_men),
        .free_wen       (free_wen),
        .free_ren       (free_ren),
        .free_addr      (free_addr),
        .free_din       (free_din),
        .free_bm        (free_bm),
        .free_rdata     (free_rdata)
    );

    sram_1p_512x16 u_free (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (free_men),
        .wen       (free_wen),
        .ren       (free_ren),
        .addr      (free_addr),
        .din       (free_din),
        .bm        (free_bm),
        .rdata     (free_rdata),
        .bist_clk  (clk),
        .bist_en   (bist_en),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0]),
        .bist_bm   ({16{1'b1}})
    );

    // Leave every other macro's read data free
    mbist u_mbist (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .start            (start),
        .pipeline_idle    (pipeline_idle),
        .inject_en        (inject_en),
        .inject_macro     (inject_macro),
        .inject_addr      (inject_addr),
        .busy             (busy),
        .done             (done),
        .fail             (fail),
        .fail_macro       (fail_macro),
        .fail_addr        (fail_addr),
        .refused          (refused),
        .signatures       (signatures),
        .clk_sel          (clk_sel),
        .soft_req         (soft_req),
        .core_soft_done   (core_soft_done),
        .link_soft_done   (link_soft_done),
        .bist_en          (bist_en),
        .bist_addr        (bist_addr),
        .bist_din         (bist_din),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_men         (bist_men),
        .bist_lmap_b_men  (bist_lmap_b_men),
        .bist_ofifo_b_men (bist_ofifo_b_men),
        .wide_rdata       (wide_rdata),
        .lmap_a_rdata     (lmap_a_rdata),
        .lmap_b_rdata     (lmap_b_rdata),
        .small_rdata      ({free_rdata, parent_rdata}),
        .ofifo_a_rdata    (ofifo_a_rdata),
        .ofifo_b_rdata    (ofifo_b_rdata)
    );

endmodule
