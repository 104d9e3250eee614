// BIST controller and output FIFO wrapper of revision 1.3 for the mutant
// proofs, scan off. The output unit's port B reads are held off while BIST
// runs, and port B's read data is shown only as the output unit takes it.

module bist_fifo_view (
    input          clk,
    input          rst_n,
    input          start,
    input          pipeline_idle,
    input          inject_en,
    input  [3:0]   inject_macro,
    input  [8:0]   inject_addr,
    input          core_soft_done,
    input          link_soft_done,
    input          a_men,
    input          a_wen,
    input  [7:0]   a_addr,
    input  [31:0]  a_din,
    input  [31:0]  a_bm,
    input          b_men,
    input          b_wen,
    input          b_ren,
    input  [7:0]   b_addr,
    input  [31:0]  b_din,
    input  [31:0]  b_bm,
    input  [447:0] wide_rdata,
    input  [95:0]  lmap_a_rdata,
    input  [95:0]  lmap_b_rdata,
    input  [31:0]  small_rdata,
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
    output         bist_ofifo_b_men,
    output [31:0]  b_taken
);

    wire        core_rst_n;
    wire [31:0] a_rdata;
    wire [31:0] b_rdata;
    wire        b_read;
    reg  [1:0]  b_read_pipe;

    // Release the reset through the core reset synchronizer, as in the chip
    reset_sync u_core_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (core_rst_n)
    );

    // Clock port B from the core clock, as the clock mux does during BIST
    // The output unit never reads port A, so its read enable is tied low.
    sram_2p_256x32 u_ofifo (
        .a_clk       (clk),
        .a_rst_n     (core_rst_n),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (1'b0),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (a_bm),
        .a_rdata     (a_rdata),
        .a_bist_clk  (clk),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men[3]),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr[7:0]),
        .a_bist_din  (bist_din[31:0]),
        .a_bist_bm   ({32{1'b1}}),
        .b_clk       (clk),
        .b_rst_n     (core_rst_n),
        .b_men       (b_read),
        .b_wen       (b_wen),
        .b_ren       (b_read),
        .b_addr      (b_addr),
        .b_din       (b_din),
        .b_bm        (b_bm),
        .b_rdata     (b_rdata),
        .b_bist_clk  (clk),
        .b_bist_en   (bist_en),
        .b_bist_men  (bist_ofifo_b_men),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr[7:0]),
        .b_bist_din  (bist_din[31:0]),
        .b_bist_bm   ({32{1'b1}}),
        .test_en     (1'b0)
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
        .small_rdata      (small_rdata),
        .ofifo_a_rdata    (a_rdata),
        .ofifo_b_rdata    (b_rdata),
        .test_en          (1'b0)
    );

    // The output unit reads port B only while its FIFO holds words, and BIST
    // starts only with the output unit idle and its FIFO empty and writes
    // the FIFO through the macro's BIST port alone, so the output unit
    // issues no read while BIST runs. Its reads read and enable together.
    assign b_read = b_men & b_ren & ~bist_en;

    // The output unit takes port B's data into its prefetch queue two
    // cycles after the read (out_tx.sv, read_pipe and queue_write), and
    // reads it at no other time.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            b_read_pipe <= 2'b00;
        end else begin
            b_read_pipe <= {b_read_pipe[0], b_read};
        end
    end

    assign b_taken = b_read_pipe[1] ? b_rdata : 32'd0;

endmodule
