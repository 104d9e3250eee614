// Clock gate of ADC FIFO entry 5 stuck open

module scan_fault;

    // Pass every edge of the gate's clock, as a latch stuck open would, so
    // that the entry loads in the capture cycle although its write select
    // is off
    initial begin
        force scan_capture_tb.dut.\u_core.u_adc_rx.gen_fifo_entry[5].u_fifo_entry_gate.u_cell .GCLK =
            scan_capture_tb.dut.\u_core.u_adc_rx.gen_fifo_entry[5].u_fifo_entry_gate.u_cell .CLK;
    end

endmodule
