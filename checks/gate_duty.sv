// Clock gate load counter

module gate_duty (
    input logic clk,
    input logic en
);

    longint unsigned cycles = 0;
    longint unsigned loads = 0;

    // Count the edges at the gate and those that it passes
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (en) begin
            loads <= loads + 1;
        end
    end

    final begin
        $display("gate-duty: %m %0d %0d", loads, cycles);
    end

endmodule

bind clock_gate gate_duty u_duty (
    .clk (clk),
    .en  (en)
);
