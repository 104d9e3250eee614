// ADC receiver and calibration unit of revision 1.3 joined as in the core,
// scan off, for the mutant proofs of the calibration queue's row flags.
// The row-short flag is shown as the labeler reads it.

module row_view (
    input  link_clk,
    input  link_rst_n,
    input  link_clear,
    input  [11:0] adc_data,
    input  adc_valid,
    input  core_clk,
    input  core_rst_n,
    input  core_clear,
    input  soft_clear,
    input  convert_event,
    input  [5:0] convert_row,
    input  row_end_event,
    input  [7:0] cfg_thresh,
    output adc_overflow,
    output row_short_pulse,
    output row_long_pulse,
    output adc_idle,
    output cal_valid,
    input  cal_ready,
    output [5:0] cal_row,
    output [5:0] cal_col,
    output [7:0] cal_vf,
    output cal_fg,
    output cal_lane_valid,
    output cal_frame_start,
    output cal_frame_end,
    output cal_row_end,
    output cal_row_short_at_end,
    output cal_row_long,
    input  ref_req,
    input  ref_write,
    input  ref_fill,
    input  [10:0] ref_addr,
    input  [63:0] ref_wdata,
    output ref_ack,
    output [63:0] ref_rdata,
    output ref_busy,
    output [3:0] ref_men,
    output [3:0] ref_wen,
    output [3:0] ref_ren,
    output [35:0] ref_addr_o,
    output [255:0] ref_din,
    input  [255:0] ref_rdata_i
);

    wire        ready;
    wire        valid;
    wire [11:0] samples;
    wire [5:0]  row;
    wire [5:0]  col;
    wire        row_start;
    wire        row_end;
    wire        pad_mask;
    wire        row_short;
    wire        row_long;
    wire        ack;
    wire        cal_row_short;
    wire [63:0] bm [4];

    // The core raises the pipeline clear only with the FIFO clear, as in
    // the receiver's own view
    wire pipe_clear = soft_clear & core_clear;

    adc_rx #(.LANES(1)) u_adc_rx (
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .link_clear      (link_clear),
        .adc_data        (adc_data),
        .adc_valid       (adc_valid),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_clear      (core_clear),
        .soft_clear      (pipe_clear),
        .convert_event   (convert_event),
        .convert_row     (convert_row),
        .row_end_event   (row_end_event),
        .adc_ready       (ready),
        .adc_valid_o     (valid),
        .adc_samples     (samples),
        .adc_row         (row),
        .adc_col         (col),
        .adc_row_start   (row_start),
        .adc_row_end     (row_end),
        .adc_pad_mask    (pad_mask),
        .adc_row_short   (row_short),
        .adc_row_long    (row_long),
        .adc_overflow    (adc_overflow),
        .row_short_pulse (row_short_pulse),
        .row_long_pulse  (row_long_pulse),
        .adc_idle        (adc_idle),
        .test_en         (1'b0)
    );

    // The register requests come from flops in the same core reset
    calib #(.LANES(1)) u_calib (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .soft_clear      (pipe_clear),
        .adc_ready       (ready),
        .adc_valid       (valid),
        .adc_samples     (samples),
        .adc_row         (row),
        .adc_col         (col),
        .adc_row_start   (row_start),
        .adc_row_end     (row_end),
        .adc_pad_mask    (pad_mask),
        .adc_row_short   (row_short),
        .adc_row_long    (row_long),
        .cfg_thresh      (cfg_thresh),
        .cal_valid       (cal_valid),
        .cal_ready       (cal_ready),
        .cal_row         (cal_row),
        .cal_col         (cal_col),
        .cal_vf          (cal_vf),
        .cal_fg          (cal_fg),
        .cal_lane_valid  (cal_lane_valid),
        .cal_frame_start (cal_frame_start),
        .cal_frame_end   (cal_frame_end),
        .cal_row_end     (cal_row_end),
        .cal_row_short   (cal_row_short),
        .cal_row_long    (cal_row_long),
        .ref_req         (ref_req & core_rst_n),
        .ref_write       (ref_write & core_rst_n),
        .ref_fill        (ref_fill & core_rst_n),
        .ref_addr        (ref_addr),
        .ref_wdata       (ref_wdata),
        .ref_ack         (ack),
        .ref_rdata       (ref_rdata),
        .ref_busy        (ref_busy),
        .ref0_men        (ref_men[0]),
        .ref0_wen        (ref_wen[0]),
        .ref0_ren        (ref_ren[0]),
        .ref0_addr       (ref_addr_o[8:0]),
        .ref0_din        (ref_din[63:0]),
        .ref0_bm         (bm[0]),
        .ref0_rdata      (ref_rdata_i[63:0]),
        .ref1_men        (ref_men[1]),
        .ref1_wen        (ref_wen[1]),
        .ref1_ren        (ref_ren[1]),
        .ref1_addr       (ref_addr_o[17:9]),
        .ref1_din        (ref_din[127:64]),
        .ref1_bm         (bm[1]),
        .ref1_rdata      (ref_rdata_i[127:64]),
        .ref2_men        (ref_men[2]),
        .ref2_wen        (ref_wen[2]),
        .ref2_ren        (ref_ren[2]),
        .ref2_addr       (ref_addr_o[26:18]),
        .ref2_din        (ref_din[191:128]),
        .ref2_bm         (bm[2]),
        .ref2_rdata      (ref_rdata_i[191:128]),
        .ref3_men        (ref_men[3]),
        .ref3_wen        (ref_wen[3]),
        .ref3_ren        (ref_ren[3]),
        .ref3_addr       (ref_addr_o[35:27]),
        .ref3_din        (ref_din[255:192]),
        .ref3_bm         (bm[3]),
        .ref3_rdata      (ref_rdata_i[255:192]),
        .test_en         (1'b0)
    );

    assign ref_ack = ack & core_rst_n;

    // The labeler reads the row-short flag only with a row end
    // (labeler.sv, the flags pending for the frame end)
    assign cal_row_short_at_end = cal_row_short & cal_row_end;

endmodule
