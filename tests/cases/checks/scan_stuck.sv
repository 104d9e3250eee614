// Scan flop stuck at one

module scan_fault;

    // Hold the output net of one synchronizer flop high, as a broken chain
    // cell would. The first stage is taken, because synthesis may name the
    // second one after the port that copies it, and the flop's own name
    // carries a suffix that synthesis may change.
    initial begin
        force scan_tb.dut.\u_core.u_clock_reset.u_sync_link_ack.stage1_q = 1'b1;
    end

endmodule
