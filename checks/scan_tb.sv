// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

    localparam int GROUPS = 4;
    localparam int FLUSH_BITS = 64;

    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = 4'b0000;
    wire  [3:0]  scan_out;

    wire         out_clk;
    wire  [15:0] out_data;
    wire  [5:0]  tx_addr;
    wire         tx_drive;
    wire         tx_convert;
    wire         spi_miso;

    int          length [GROUPS];
    int          measured [GROUPS];
    int          flush_errors [GROUPS];
    int          random_errors [GROUPS];
    int          order_errors [GROUPS];
    int          pad_errors [GROUPS];
    int          seed = 1;

    wmsp_chip dut (
        .core_clk   (core_clk),
        .link_clk   (1'b0),
        .spi_sclk   (1'b0),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .adc_data   (12'h000),
        .adc_valid  (1'b0),
        .spi_cs_n   (1'b1),
        .spi_mosi   (1'b0),
        .out_pause  (1'b0),
        .out_clk    (out_clk),
        .out_data   (out_data),
        .tx_addr    (tx_addr),
        .tx_drive   (tx_drive),
        .tx_convert (tx_convert),
        .spi_miso   (spi_miso)
    );

    // Chain map: MAP_LENGTH, MAP_OFFSET and map_q, the Q pin of every flop
    // in map order, with the stated length and the pins of the map's pads
    `include "scan_map.svh"

    // Tester clock, 100 MHz
    always #5 core_clk = ~core_clk;

    // Group clocks at the outputs of the group clock muxes
    wire [3:0] group_clock = {
        dut.\u_core.u_clock_reset.u_core_mux3.u_cell .X,
        dut.\u_core.u_clock_reset.u_core_mux2.u_cell .X,
        dut.\u_core.u_clock_reset.u_core_mux1.u_cell .X,
        dut.\u_core.u_clock_reset.u_core_mux0.u_cell .X
    };

    // Flush bit k: zeros for the lead, a single one that marks the start,
    // then pairs of ones and zeros
    function automatic logic flush_bit(int k, int lead);
        if (k < lead) begin
            return 1'b0;
        end
        if (k == lead) begin
            return 1'b1;
        end
        if (k == lead + 1) begin
            return 1'b0;
        end
        return ((k - lead - 2) % 4) < 2;
    endfunction

    // Shift the flush and then a random pattern through one chain. A bit is
    // applied at the falling edge of the group clock, and the chain end is
    // read there too, so both are stable around the rising edge. The lead of
    // zeros is twice the map length, so the reset contents have left any chain
    // up to that length before the marker is looked for.
    task automatic run_chain(int g);
        int   lead;
        int   flush_edges;
        int   random_edges;
        logic [31:0] state;
        logic applied [$];
        logic bit_in;
        logic bit_out;

        lead = 2 * length[g] + 16;
        flush_edges = lead + length[g] + FLUSH_BITS;
        random_edges = 2 * length[g] + FLUSH_BITS;
        state = 32'(seed) * 32'd7919 + 32'(g) + 32'd1;
        measured[g] = -1;

        for (int e = 0; e < flush_edges + random_edges; e++) begin
            @(negedge group_clock[g]);

            // See the map's pads at both chain ends
            if (map_in_port[g] !== scan_in[g] || map_in_core[g] !== scan_in[g] ||
                map_first_scan_d[g] !== scan_in[g] || map_out_port[g] !== scan_out[g] ||
                map_out_core[g] !== map_q[MAP_OFFSET[g] + length[g] - 1]) begin
                if (pad_errors[g] == 0) begin
                    $display("scan: chain %0d pads %s and %s do not carry the chain ends at %t",
                             g, MAP_IN_PAD[g], MAP_OUT_PAD[g], $realtime);
                end
                pad_errors[g]++;
            end

            // Read the chain end after edge e - 1
            if (e > 0) begin
                bit_out = scan_out[g];
                if (e - 1 >= lead - 1 && e - 1 < flush_edges) begin
                    if (measured[g] < 0 && bit_out === 1'b1) begin
                        measured[g] = e - 1 - lead + 1;
                    end
                end
                if (e >= length[g]) begin
                    if (bit_out !== applied[e - 1 - length[g] + 1]) begin
                        if (e - 1 < flush_edges) begin
                            flush_errors[g]++;
                        end else begin
                            random_errors[g]++;
                        end
                    end
                end
            end

            // Apply the bit for edge e
            if (e < flush_edges) begin
                bit_in = flush_bit(e, lead);
            end else begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                bit_in = state[0];
            end
            applied.push_back(bit_in);
            scan_in[g] = bit_in;
        end

        // Compare every flop with the bit that the map puts there
        @(negedge group_clock[g]);
        for (int i = 0; i < length[g]; i++) begin
            if (map_q[MAP_OFFSET[g] + i] !== applied[applied.size() - 1 - i]) begin
                if (order_errors[g] < 5) begin
                    $display("scan: chain %0d order %0d holds %b, the map expects %b",
                             g, i, map_q[MAP_OFFSET[g] + i], applied[applied.size() - 1 - i]);
                end
                order_errors[g]++;
            end
        end
    endtask

    initial begin
        for (int g = 0; g < GROUPS; g++) begin
            length[g] = MAP_LENGTH[g];
            flush_errors[g] = 0;
            random_errors[g] = 0;
            order_errors[g] = 0;
            pad_errors[g] = 0;
        end
        void'($value$plusargs("seed=%d", seed));

        // Clear the phase divider in functional mode, then enter test mode
        // with every flop reset by the pin. The reset pin falls after time 0,
        // so that every flop model sees the edge.
        #1;
        rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        test_mode = 1'b1;
        repeat (4) @(negedge core_clk);
        rst_n = 1'b1;

        // Stage the scan enable through all four groups
        scan_en = 1'b1;
        repeat (16) @(negedge core_clk);
        $display("scan: test mode set, shifting chains of %0d, %0d, %0d and %0d flops (seed %0d)",
                 length[0], length[1], length[2], length[3], seed);

        fork
            run_chain(0);
            run_chain(1);
            run_chain(2);
            run_chain(3);
        join

        report();
        $finish;
    end

    // Print each chain and the verdict
    task automatic report();
        int failures = 0;

        for (int g = 0; g < GROUPS; g++) begin
            string verdict = "pass";
            if (length[g] == 0 || measured[g] != length[g] || measured[g] != MAP_STATED_LENGTH[g] ||
                flush_errors[g] != 0 || random_errors[g] != 0 || order_errors[g] != 0 || pad_errors[g] != 0) begin
                verdict = "FAIL";
                failures++;
            end
            $display("scan: chain %0d map length %0d (stated %0d), measured %0d, %s to %s, errors %0d pad, %0d flush, %0d random, %0d order, %s",
                     g, length[g], MAP_STATED_LENGTH[g], measured[g], MAP_IN_PAD[g], MAP_OUT_PAD[g], pad_errors[g],
                     flush_errors[g], random_errors[g], order_errors[g], verdict);
        end
        if (failures == 0) begin
            $display("scan: PASS, every chain shifts its map length");
        end else begin
            $display("scan: FAIL, %0d of %0d chains miss", failures, GROUPS);
            $error("scan chain miss");
        end
    endtask

    // Watch progress
    initial begin
        $timeformat(-6, 0, " us", 1);
        forever begin
            #100us;
            $display("scan: %t", $realtime);
        end
    end

endmodule
