// Scan capture bench

`timescale 1ns/1ps

module scan_capture_tb;

    localparam int GROUPS = 4;
    localparam int MAX_EDGES = 8192;
    localparam real SCAN_PERIOD = 40.0;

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

    bit          watching = 1'b0;
    int          seed = 1;
    int          capture_cycles = 1;
    real         cycle_start;
    int          longest;

    // Chain traffic by group and edge
    logic        applied [GROUPS][MAX_EDGES];
    logic        observed [GROUPS][MAX_EDGES];
    int          edges [GROUPS];
    int          capture_edges [GROUPS];
    int          capture_edge [GROUPS];
    real         capture_time [GROUPS];

    // Group enable changes
    int          falls [GROUPS];
    int          rises [GROUPS];
    real         fall_time [GROUPS];
    real         rise_time [GROUPS];

    // Flop samples at every edge with the scan enable low
    int          flop_captures [];
    real         flop_time [];
    logic        captured [];
    logic        held [];
    logic        loaded [];
    int          known_flop [];
    logic        known_value [];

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

    // Record a flop edge that sees its scan enable low
    function automatic void sample_flop(int index, logic enable, logic d, logic q);
        if (!watching || enable === 1'b1) begin
            return;
        end
        flop_captures[index]++;
        flop_time[index] = $realtime;
        captured[index] = d;
        held[index] = q;
    endfunction

    // Record the edge at a gated flop's clock gate: the flop takes its data
    // input where the gate is open and keeps its value where it is closed
    function automatic void sample_gated_flop(int index, logic enable, logic open, logic d, logic q);
        sample_flop(index, enable, (open === 1'b1) ? d : (open === 1'b0) ? q : 1'bx, q);
    endfunction

    // Chain map: MAP_LENGTH, MAP_OFFSET, group_enable, a monitor on every
    // chain flop and expect_known, the capture value of the flops whose data
    // input depends on their own chain alone
    `include "capture_map.svh"

    // Tester clock, 100 MHz
    always #5 core_clk = ~core_clk;

    wire [3:0] group_clock = {
        dut.\u_core.u_clock_reset.u_core_mux3.u_cell .X,
        dut.\u_core.u_clock_reset.u_core_mux2.u_cell .X,
        dut.\u_core.u_clock_reset.u_core_mux1.u_cell .X,
        dut.\u_core.u_clock_reset.u_core_mux0.u_cell .X
    };

    // Note every change of a group enable
    for (genvar g = 0; g < GROUPS; g++) begin : enable_watch
        always @(group_enable[g]) begin
            if (watching) begin
                if (group_enable[g] === 1'b0) begin
                    falls[g]++;
                    fall_time[g] = $realtime;
                end else begin
                    rises[g]++;
                    rise_time[g] = $realtime;
                end
            end
        end
    end

    // Shift random bits through one chain for good. A bit is applied and the
    // chain end read at the falling edge of the group clock, and the enable is
    // taken at the rising edge, before the staging flop of the group moves.
    task automatic run_group(int g);
        logic [31:0] state;

        state = 32'(seed) * 32'd7919 + 32'(g) + 32'd1;
        forever begin
            @(negedge group_clock[g]);
            observed[g][edges[g]] = scan_out[g];
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            applied[g][edges[g]] = state[0];
            scan_in[g] = state[0];

            @(posedge group_clock[g]);
            if (group_enable[g] !== 1'b1) begin
                capture_edges[g]++;
                if (capture_edges[g] == 1) begin
                    capture_edge[g] = edges[g];
                    capture_time[g] = $realtime;
                end
            end
            if (edges[g] < MAX_EDGES - 1) begin
                edges[g]++;
            end
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("capture_cycles=%d", capture_cycles));
        flop_captures = new[FLOPS];
        flop_time = new[FLOPS];
        captured = new[FLOPS];
        held = new[FLOPS];
        loaded = new[FLOPS];
        known_flop = new[KNOWN];
        known_value = new[KNOWN];
        longest = 0;
        for (int g = 0; g < GROUPS; g++) begin
            edges[g] = 0;
            capture_edges[g] = 0;
            capture_edge[g] = -1;
            falls[g] = 0;
            rises[g] = 0;
            longest = MAP_LENGTH[g] > longest ? MAP_LENGTH[g] : longest;
        end
        if (2 * longest + capture_cycles + 32 > MAX_EDGES) begin
            $display("scan-capture: FAIL, chains of %0d flops do not fit the bench", longest);
            $fatal(1);
        end

        // Clear the phase divider in functional mode, then enter test mode
        // with every flop reset by the pin
        #1;
        rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        test_mode = 1'b1;
        repeat (4) @(negedge core_clk);
        rst_n = 1'b1;

        // Stage the scan enable through all four groups
        scan_en = 1'b1;
        repeat (16) @(negedge core_clk);
        watching = 1'b1;
        $display("scan-capture: test mode set, loading chains of %0d, %0d, %0d and %0d flops (seed %0d)",
                 MAP_LENGTH[0], MAP_LENGTH[1], MAP_LENGTH[2], MAP_LENGTH[3], seed);
        fork
            run_group(0);
            run_group(1);
            run_group(2);
            run_group(3);
        join_none

        // Load, then drop scan_en for the capture cycles, 10 ns into the scan
        // cycle, which is inside the tester input window of scan_clk0
        repeat (longest + 8) @(posedge group_clock[0]);
        cycle_start = $realtime;
        #10;
        scan_en = 1'b0;
        $display("scan-capture: scan_en low at %0.1f ns for %0d scan cycle(s)", $realtime, capture_cycles);
        repeat (capture_cycles) @(posedge group_clock[0]);
        #10;
        scan_en = 1'b1;

        // Unload and stop
        $display("scan-capture: unloading");
        repeat (longest + 8) @(posedge group_clock[0]);
        @(posedge core_clk);
        watching = 1'b0;
        disable fork;

        report();
        $finish;
    end

    // Check every group and print the verdict
    task automatic report();
        int failures = 0;
        int known_count [GROUPS];
        int known_errors [GROUPS];
        int known_changed [GROUPS];

        // Load values from the applied bits, then the known capture values
        for (int g = 0; g < GROUPS; g++) begin
            known_count[g] = 0;
            known_errors[g] = 0;
            known_changed[g] = 0;
            for (int i = 0; i < MAP_LENGTH[g]; i++) begin
                int e = capture_edge[g] - 1 - i;
                loaded[MAP_OFFSET[g] + i] = (e >= 0) ? applied[g][e] : 1'bx;
            end
        end
        expect_known();
        for (int j = 0; j < KNOWN; j++) begin
            int k = known_flop[j];
            int g = 0;
            while (g < GROUPS - 1 && k >= MAP_OFFSET[g + 1]) begin
                g++;
            end
            if (capture_edges[g] == 0) begin
                continue;
            end
            known_count[g]++;
            if (known_value[j] !== captured[k]) begin
                if (known_errors[g] < 3) begin
                    $display("scan-capture: chain %0d order %0d captured %b, its own chain gives %b",
                             g, k - MAP_OFFSET[g], captured[k], known_value[j]);
                end
                known_errors[g]++;
            end
            if (known_value[j] !== loaded[k]) begin
                known_changed[g]++;
            end
        end

        for (int g = 0; g < GROUPS; g++) begin
            int length = MAP_LENGTH[g];
            int offset = MAP_OFFSET[g];
            int once = 0;
            int load_errors = 0;
            int unload_errors = 0;
            int unknown = 0;
            real low = rise_time[g] - fall_time[g];
            int cycle = -1;
            int plan_cycle = (g == 0) ? 3 : 2;
            string verdict = "pass";

            if (capture_edges[g] > 0) begin
                cycle = int'($floor((capture_time[g] - cycle_start) / SCAN_PERIOD + 0.001));
            end
            for (int i = 0; i < length; i++) begin
                int k = offset + i;
                if (flop_captures[k] == 1 && capture_edges[g] > 0 && flop_time[k] == capture_time[g]) begin
                    once++;
                end
                if (held[k] !== loaded[k]) begin
                    load_errors++;
                end
                if (captured[k] === 1'bx) begin
                    unknown++;
                end
            end
            for (int j = 0; j < length; j++) begin
                int e = capture_edge[g] + 1 + j;
                if (capture_edges[g] == 0 || e >= edges[g] || observed[g][e] !== captured[offset + length - 1 - j]) begin
                    if (unload_errors < 3) begin
                        $display("scan-capture: chain %0d unload bit %0d reads %b, order %0d captured %b",
                                 g, j, (e < edges[g]) ? observed[g][e] : 1'bz, length - 1 - j,
                                 captured[offset + length - 1 - j]);
                    end
                    unload_errors++;
                end
            end

            if (capture_edges[g] != 1 || falls[g] != 1 || rises[g] != 1 ||
                low < SCAN_PERIOD - 0.01 || low > SCAN_PERIOD + 0.01 || cycle != plan_cycle ||
                once != length || load_errors != 0 || unload_errors != 0 || known_errors[g] != 0 ||
                known_count[g] == 0) begin
                verdict = "FAIL";
                failures++;
            end
            if (capture_edges[g] > 0) begin
                $display("scan-capture: group %0d enable falls %0d, rises %0d, low %0.1f ns, capture edges %0d, the first in cycle n+%0d (plan n+%0d)",
                         g, falls[g], rises[g], low, capture_edges[g], cycle, plan_cycle);
            end else begin
                $display("scan-capture: group %0d enable falls %0d, rises %0d, no capture edge (plan n+%0d)",
                         g, falls[g], rises[g], plan_cycle);
            end
            $display("scan-capture: group %0d %0d of %0d flops captured once, %0d unknown, errors %0d load, %0d unload, known %0d of %0d (%0d changed), %s",
                     g, once, length, unknown, load_errors, unload_errors, known_count[g] - known_errors[g],
                     known_count[g], known_changed[g], verdict);
        end
        if (failures == 0) begin
            $display("scan-capture: PASS, every group captured exactly once and unloaded its captured values");
        end else begin
            $display("scan-capture: FAIL, %0d of %0d groups miss", failures, GROUPS);
            $error("scan capture miss");
        end
    endtask

    // Watch progress
    initial begin
        $timeformat(-6, 0, " us", 1);
        forever begin
            #100us;
            $display("scan-capture: %t", $realtime);
        end
    end

endmodule
