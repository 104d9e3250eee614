// Closer ports for the mutant proofs

module closer_view (
    input          clk,
    input          rst_n,
    input          soft_clear,
    input          frame_done,
    input  [15:0]  done_frame,
    input  [31:0]  done_cycles,
    input  [4:0]   done_flags,
    input  [15:0]  done_allocations,
    input          sweep_parent_gnt,
    input  [15:0]  sweep_parent_rdata,
    input          sweep_free_gnt,
    input          sweep_feat_gnt,
    input  [191:0] sweep_feat_rdata,
    input          rec_ready,
    output         sweep_hold,
    output         sweep_parent_req,
    output         sweep_parent_wen,
    output [8:0]   sweep_parent_addr,
    output [15:0]  sweep_parent_din,
    output         sweep_free_req,
    output [8:0]   sweep_free_label,
    output         sweep_free_parity,
    output         sweep_feat_req,
    output [8:0]   sweep_feat_addr,
    output         rec_valid,
    output [15:0]  rec_word,
    output         rec_last,
    output         idle
);

    wire [15:0] word;
    wire        last;

    closer u_closer (
        .clk                (clk),
        .rst_n              (rst_n),
        .soft_clear         (soft_clear),
        .frame_done         (frame_done),
        .done_frame         (done_frame),
        .done_cycles        (done_cycles),
        .done_flags         (done_flags),
        .done_allocations   (done_allocations),
        .sweep_hold         (sweep_hold),
        .sweep_parent_req   (sweep_parent_req),
        .sweep_parent_wen   (sweep_parent_wen),
        .sweep_parent_addr  (sweep_parent_addr),
        .sweep_parent_din   (sweep_parent_din),
        .sweep_parent_gnt   (sweep_parent_gnt),
        .sweep_parent_rdata (sweep_parent_rdata),
        .sweep_free_req     (sweep_free_req),
        .sweep_free_label   (sweep_free_label),
        .sweep_free_parity  (sweep_free_parity),
        .sweep_free_gnt     (sweep_free_gnt),
        .sweep_feat_req     (sweep_feat_req),
        .sweep_feat_addr    (sweep_feat_addr),
        .sweep_feat_gnt     (sweep_feat_gnt),
        .sweep_feat_rdata   (sweep_feat_rdata),
        .rec_valid          (rec_valid),
        .rec_ready          (rec_ready),
        .rec_word           (word),
        .rec_last           (last),
        .idle               (idle)
    );

    // Show the packet word only while it is valid
    // The output unit takes rec_word and rec_last only with rec_valid. It
    // also stages rec_word in cycles without a record, but writes the staged
    // word into the output FIFO only after a record was taken.
    assign rec_word = word & {16{rec_valid}};
    assign rec_last = last & rec_valid;

endmodule
