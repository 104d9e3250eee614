// Scan enable of group 2 stuck at one

module scan_fault;

    // Hold the staged enable of group 2 high, as a broken staging flop would,
    // so that group 2 shifts through the capture cycle
    initial begin
        force scan_capture_tb.dut.\u_core.u_clock_reset.scan_en_group2 = 1'b1;
    end

endmodule
