// ADC receiver ports for the mutant proofs

module adc_rx_view (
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
    input  adc_ready,
    output adc_valid_o,
    output [11:0] adc_samples,
    output [5:0] adc_row,
    output [5:0] adc_col,
    output adc_row_start,
    output adc_row_end,
    output adc_pad_mask,
    output adc_row_short,
    output adc_row_long,
    output adc_overflow,
    output row_short_pulse,
    output row_long_pulse,
    output adc_idle
);

    // Raise the pipeline clear only with the FIFO clear
    // The soft reset handshake never raises pipe_clear without fifo_clear,
    // which the clock_reset proof of this folder shows.
    adc_rx #(.LANES(1)) u_adc_rx (
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .link_clear      (link_clear),
        .adc_data        (adc_data),
        .adc_valid       (adc_valid),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_clear      (core_clear),
        .soft_clear      (soft_clear & core_clear),
        .convert_event   (convert_event),
        .convert_row     (convert_row),
        .row_end_event   (row_end_event),
        .adc_ready       (adc_ready),
        .adc_valid_o     (adc_valid_o),
        .adc_samples     (adc_samples),
        .adc_row         (adc_row),
        .adc_col         (adc_col),
        .adc_row_start   (adc_row_start),
        .adc_row_end     (adc_row_end),
        .adc_pad_mask    (adc_pad_mask),
        .adc_row_short   (adc_row_short),
        .adc_row_long    (adc_row_long),
        .adc_overflow    (adc_overflow),
        .row_short_pulse (row_short_pulse),
        .row_long_pulse  (row_long_pulse),
        .adc_idle        (adc_idle)
    );

endmodule
