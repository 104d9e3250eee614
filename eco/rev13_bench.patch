Revision 1.3: the bench expects REVISION 0x0103; its worst_row run also plays the row_pairs scene, whose records check xmax where a single run sets it; merge_free also plays ten frames of 45% speckle at 10 kHz with back-to-back samples and reports each sweep; row_errors also races ERRORS clears against the row-short flag and writes CTRL = 0x0003 while idle, under the scan_out hold check; overflow also overflows the ADC FIFO in the last rows of the last frame, and plays a link soft reset after the last frame's row end with the port held; resets plays five link soft resets through a row's transfer and checks after each that ERRORS reads 0x0004, that the rows follow in order with only the rows in progress at the reset padded, and that the frame's FRAME_END carries flag [2] alone, and checks ERRORS[4] after the core soft reset; bist checks the test's length at scan_out[1]

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -121,10 +121,12 @@
                  last row finished after the sequencer stops), then a 65th sample in one row
                  (row long flagged)
 ``resets``       ``rst_n``, core soft reset and link soft reset each in mid-traffic, with an SPI       6.1 s
-                 access right after each and samples sent in the first link cycle after
-                 ``rst_n``, a core soft reset of a quiet chip with exactly 34 NULL words, the
-                 test-mode episode (see below), and SPI frames cut by ``spi_cs_n`` after 1
-                 to 31 edges during a frame
+                 access right after each and samples sent in the first link cycle after ``rst_n``,
+                 ``ERRORS[4]`` clear after the core soft reset, five link soft resets at points
+                 moving through a row, each followed by a check of ``ERRORS``, the rows and the
+                 frame's flags (see below), a core soft reset of a quiet chip with exactly 34 NULL
+                 words, the test-mode episode (see below), and SPI frames cut by ``spi_cs_n``
+                 after 1 to 31 edges during a frame
 ``reset_sweep``  register map, 40 ns ``rst_n`` after random traffic, then swept over six               5.9 s
                  consecutive core cycles after an SPI write, soft resets alone and together swept
                  over six core cycles after a convert strobe, ``rst_n`` on top of a soft reset,
@@ -138,9 +140,10 @@
                  ``STEP_PERIOD``, ``SETTLE`` and ``FRAME_PERIOD`` written during frame 1 and
                  checked from frame 2 on, and BIST requested while the port holds the last words
                  of the stream (refused)
-``overflow``     worst row at a 100-cycle step with a 40 us pause that fills the output FIFO: ADC      2.1 s
-                 FIFO overflow flagged in FRAME_END and ``ERRORS``, every row packet still sent,
-                 no output FIFO overflow
+``overflow``     worst row at a 100-cycle step with a 40 us pause that fills the output FIFO: ADC FIFO 2.1 s
+                 overflow flagged in FRAME_END and ``ERRORS``, every row packet still sent, no output
+                 FIFO overflow, then the last rows of the last frame lost in the ADC FIFO under a held
+                 port, once alone and once cleared by a link soft reset (see below)
 ================ ===================================================================================== ======
 
 After a reset in mid-traffic the output cannot be predicted word for word, so
@@ -149,6 +152,37 @@
 fail would be listed with its reason in ``signoff/pending``, the project's
 one list of open items. No run is listed.
 
+The link soft resets of the ``resets`` run keep ``seq_run`` set and
+``out_pause`` low. They fall in frames 0, 2, 4, 6 and 8 of the ``slug`` scene
+at a 100-cycle step, 10 to 90 core cycles after the strobe of row 30, so that
+they meet the row at its start, in mid-row and after its last sample, and a
+full frame follows each. At this step the ADC FIFO cannot overflow, and a FIFO
+clear leaves every word free, so no word can wait for room. ``ERRORS`` must
+therefore read exactly 0x0004 after the frame that follows each reset, the
+``row_short`` flag of the rows that the reset cut, and the bench clears it
+after each read.
+
+After the NULL run the row packets must continue in order from row 30 or 31
+of the reset frame, through row 63 and into the next frame. Only rows 30 and
+31 can be in progress at a reset, because row 29 has sent its last sample
+before the strobe of row 30 and the reset ends long before the strobe of row
+32. Any other row that comes out with every void fraction at 255 was padded,
+since no row of the scene's expected stream is all void. The FRAME_END of the
+reset frame must carry flag [2] without flags [0], [1] and [3].
+
+The core soft reset in mid-traffic is checked for ``ERRORS[4]``, with
+``out_pause`` held low from just before the reset to the read.
+
+The last part of the ``overflow`` run stops the sequencer in frame 1 of the
+``slug`` scene at a 139-cycle step and holds ``out_pause`` from the strobe of
+step 40, so that the last rows and the row end wait in the ADC FIFO. A link
+soft reset 10 us after the row-end event clears both FIFOs, and ``out_pause``
+falls 10 us later. After the NULL run the rows of frame 1 must follow in order
+up to row 63, those from row 52 on padded, and then frame 1's FRAME_END with
+flag [2]. ``STATUS[5]`` must not read 1 before that FRAME_END has reached the
+port, and ``FRAME_COUNT`` must read 2, one more than the frame number of the
+last FRAME_END.
+
 The last part of the ``exhaustion`` run plays 400 single crossings and three
 blank frames at a 128-cycle step. Records leave the port only between row
 packets, so the 400 records take longer than a frame, and the labeler must
--- a/tb/tb_adc.sv
+++ b/tb/tb_adc.sv
@@ -29,6 +29,15 @@
   int extra_frame;
   int extra_row;
 
+  // Back-to-back mode sends every row without gaps, starting on the first
+  // link edge at which the first sample changes start_ns after the strobe
+  // rose at the pin. Short-row mode ends each row after short_length
+  // samples, or after 40 to 63 when short_length is 0.
+  bit back_to_back;
+  real start_ns;
+  bit short_rows;
+  int short_length;
+
   // Progress
   int converts;
   int rows_sent;
@@ -36,6 +45,8 @@
   bit busy;
 
   int row_queue[$];
+  realtime rise_queue[$];
+  realtime rise_time;
   bit convert_q;
   int generation;
 
@@ -52,6 +63,10 @@
     drop_rows = '{-1, -1};
     extra_frame = -1;
     extra_row = -1;
+    back_to_back = 1'b0;
+    start_ns = 50.0;
+    short_rows = 1'b0;
+    short_length = 0;
     converts = 0;
     rows_sent = 0;
     errors = 0;
@@ -74,6 +89,7 @@
   task automatic restart();
     generation++;
     row_queue.delete();
+    rise_queue.delete();
     converts = 0;
     rows_sent = 0;
   endtask
@@ -95,6 +111,9 @@
     return samples[frame * FRAME_SAMPLES + row * 64 + column];
   endfunction
 
+  always @(posedge tx_convert)
+    rise_time = $realtime;
+
   // Detect convert strobes
   always @(posedge link_clk) begin
     convert_q <= tx_convert;
@@ -102,6 +121,7 @@
       if (check_address && tx_addr !== 6'(converts % 64))
         fail($sformatf("strobe %0d came with tx_addr %0d, expected %0d", converts, tx_addr, converts % 64));
       row_queue.push_back(converts);
+      rise_queue.push_back(rise_time);
       converts++;
     end
   end
@@ -116,24 +136,38 @@
         int row;
         int gaps_left;
         int column;
+        int row_length;
         int row_generation;
+        realtime rise;
         row_generation = generation;
         strobe = row_queue.pop_front();
+        rise = rise_queue.pop_front();
         frame = strobe / 64;
         row = strobe % 64;
+        row_length = 64;
+        if (short_rows)
+          row_length = short_length > 0 ? short_length : $urandom_range(63, 40);
         busy = 1'b1;
 
-        repeat (latency - 1) @(posedge link_clk);
+        // Start the row after the latency, or start_ns after the strobe
+        if (back_to_back) begin
+          while ($realtime + 2.0 < rise + start_ns)
+            @(posedge link_clk);
+        end
+        else begin
+          repeat (latency - 1) @(posedge link_clk);
+        end
 
         // Send the last row of a frame late and without gaps, so that it
         // ends close to the row-end event
-        gaps_left = gap_budget;
-        if (row == 63) begin
+        gaps_left = back_to_back ? 0 : gap_budget;
+        if (row == 63 && !back_to_back) begin
           repeat (last_row_delay) @(posedge link_clk);
           gaps_left = 0;
         end
         column = 0;
-        while (generation == row_generation && (column < 64 || (frame == extra_frame && row == extra_row && column == 64))) begin
+        while (generation == row_generation
+               && (column < row_length || (frame == extra_frame && row == extra_row && column == 64))) begin
           if (gaps_left > 0 && $urandom_range(gap_chance - 1) == 0) begin
             gaps_left--;
             #2;
--- a/tb/tb_checker.sv
+++ b/tb/tb_checker.sv
@@ -17,6 +17,7 @@
   localparam int VOID_LENGTH = 33;
   localparam int FRAME_END_LENGTH = 6;
   localparam int BUBBLE_LENGTH = 14;
+  localparam int MAX_ROW_PACKETS = 64 * MAX_FRAMES;
 
 
   logic [15:0] expect_void [0:MAX_VOID_WORDS-1];
@@ -51,11 +52,24 @@
   logic [15:0] frame_flags [0:MAX_FRAMES-1];
   logic [15:0] frame_closed [0:MAX_FRAMES-1];
   logic [15:0] frame_live [0:MAX_FRAMES-1];
+  logic [15:0] frame_numbers [0:MAX_FRAMES-1];
   logic [15:0] last_row_word;
   logic [15:0] frame_end_words [0:FRAME_END_LENGTH-1];
   logic [15:0] bubble_words [0:BUBBLE_LENGTH-1];
   logic [15:0] first_bubble_words [0:BUBBLE_LENGTH-1];
 
+  // Row word of each VOID_ROW packet since the rewind, whether all its void
+  // fractions were 255, and the VOID_ROW packets before each FRAME_END
+  logic [15:0] row_words [0:MAX_ROW_PACKETS-1];
+  bit row_void [0:MAX_ROW_PACKETS-1];
+  int frame_end_rows [0:MAX_FRAMES-1];
+  bit all_void;
+
+  // Times at which the last VOID_ROW packet and the FRAME_END of each frame
+  // ended
+  realtime last_row_time [0:MAX_FRAMES-1];
+  realtime frame_end_time [0:MAX_FRAMES-1];
+
   initial begin
     mode = PORT_IDLE;
     mode_after_nulls = PORT_IDLE;
@@ -83,7 +97,16 @@
       frame_flags[frame] = '0;
       frame_closed[frame] = '0;
       frame_live[frame] = '0;
+      frame_numbers[frame] = '0;
+      frame_end_rows[frame] = 0;
+      last_row_time[frame] = 0.0;
+      frame_end_time[frame] = 0.0;
+    end
+    for (int index = 0; index < MAX_ROW_PACKETS; index++) begin
+      row_words[index] = '0;
+      row_void[index] = 1'b0;
     end
+    all_void = 1'b0;
     for (int index = 0; index < FRAME_END_LENGTH; index++)
       frame_end_words[index] = '0;
     for (int index = 0; index < BUBBLE_LENGTH; index++) begin
@@ -176,9 +199,30 @@
     void_position++;
   endtask
 
+  // Look up a row in the expected void stream: 1 when all its void
+  // fractions are 255, 0 when not, and -1 when the stream has no such row
+  function automatic int expected_row_void(input int frame, input int row);
+    int base;
+    base = (64 * frame + row) * (VOID_LENGTH + 1);
+    if (frame < 0 || row < 0 || row > 63 || base + VOID_LENGTH >= void_total)
+      return -1;
+    if (expect_void[base + 1] !== 16'((frame << 8) | row))
+      return -1;
+    for (int index = 2; index <= VOID_LENGTH; index++)
+      if (expect_void[base + index] !== 16'hFFFF)
+        return 0;
+    return 1;
+  endfunction
+
   // Collect the fields of a finished packet
   task automatic close_packet();
     if (packet_type == 1) begin
+      if (void_packets < MAX_ROW_PACKETS) begin
+        row_words[void_packets] = last_row_word;
+        row_void[void_packets] = all_void;
+      end
+      if (last_row_word[5:0] == 6'd63 && last_row_word[15:8] < MAX_FRAMES)
+        last_row_time[last_row_word[15:8]] = $realtime;
       void_packets++;
     end
     else if (packet_type == 2) begin
@@ -192,6 +236,9 @@
         frame_flags[frame_end_packets] = frame_end_words[3];
         frame_closed[frame_end_packets] = frame_end_words[4];
         frame_live[frame_end_packets] = frame_end_words[5];
+        frame_numbers[frame_end_packets] = frame_end_words[0];
+        frame_end_rows[frame_end_packets] = void_packets;
+        frame_end_time[frame_end_packets] = $realtime;
       end
       frame_end_packets++;
     end
@@ -229,8 +276,12 @@
       else
         compare_record_word(value);
     end
-    if (packet_type == 1 && packet_word == 1)
+    if (packet_type == 1 && packet_word == 1) begin
       last_row_word = value;
+      all_void = 1'b1;
+    end
+    if (packet_type == 1 && packet_word > 1 && value !== 16'hFFFF)
+      all_void = 1'b0;
     if (packet_type == 3 && packet_word <= FRAME_END_LENGTH)
       frame_end_words[packet_word - 1] = value;
     if (packet_type == 2 && packet_word <= BUBBLE_LENGTH)
--- a/tb/tb_hold_check.sv
+++ b/tb/tb_hold_check.sv
@@ -18,6 +18,7 @@
   int errors;
   int changes;
   int reset_changes;
+  int bit_changes [WIDTH];
 
   bit armed;
   longint edges;
@@ -39,8 +40,10 @@
     reset_fall_time = -1.0;
     test_exit_time = -1.0;
     reset_level_q = 1'b1;
-    foreach (changed_at[bit_index])
+    foreach (changed_at[bit_index]) begin
       changed_at[bit_index] = 0;
+      bit_changes[bit_index] = 0;
+    end
   end
 
   function automatic string bit_name(input int bit_index);
@@ -103,6 +106,7 @@
       for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
         if (now[bit_index] !== value_q[bit_index]) begin
           changes++;
+          bit_changes[bit_index]++;
           if (rst_n === 1'b0 && ($realtime == reset_fall_time || reset_level_q === 1'b1) && now[bit_index] === 1'b0) begin
             reset_changes++;
           end
--- a/tb/wmsp_tb.sv
+++ b/tb/wmsp_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [6:0] REG_BIST_SIG0 = 7'h20;
 
   localparam logic [15:0] CHIP_ID = 16'h574D;
-  localparam logic [15:0] REVISION = 16'h0102;
+  localparam logic [15:0] REVISION = 16'h0103;
   localparam int FRAME_BUDGET = 11800;
 
   localparam logic [15:0] CTRL_RUN = 16'h0001;
@@ -56,6 +56,9 @@
   localparam real RESET_NS = 40.0;
   localparam real SPI_GAP_NS = 1000.0;
 
+  // Time from the start of an SPI transfer to its edge 32
+  localparam real SPI_EDGE_NS = 1260.0;
+
   // Pins
   logic        core_clk;
   logic        link_clk;
@@ -700,6 +703,16 @@
     u_adc.extra_frame = -1;
   endtask
 
+  // The worst row, then two-row bubbles whose last column comes from the
+  // upper row in some and from the lower row in others, so that every
+  // record's xmax is checked where a single run sets it
+  task automatic run_worst_row();
+    run_scene_test("worst_row");
+    note("two-row bubbles");
+    restart_chip();
+    play_scene("row_pairs", 16'h0000);
+  endtask
+
   // SPI frames cut short by spi_cs_n must leave no trace
   task automatic abort_transfers();
     int cuts [9] = '{1, 7, 8, 9, 15, 16, 17, 24, 31};
@@ -761,6 +774,155 @@
     reg_write(REG_BIST_CTRL, 16'h0000);
   endtask
 
+  // Link soft resets in mid-traffic with seq_run kept and out_pause low.
+  // Frames follow back to back, and every second frame takes a reset in
+  // row 30, each later in the row's transfer than the last, so the resets
+  // find the row at its start, in mid-row and after its last sample.
+  localparam int LINK_RESETS = 5;
+  localparam int LINK_RESET_ROW = 30;
+  localparam int LINK_RESET_STEP = 100;
+  localparam int LINK_RESET_THRESH = 128;
+
+  // Only rows 30 and 31 can be in progress at a reset, since row 29 has
+  // sent its last sample before the strobe of row 30 and the reset ends
+  // before the strobe of row 32. Any other row must carry the scene's
+  // samples. No row of the expected stream is all void, so a row that
+  // comes out all void where the stream has samples was padded.
+  task automatic check_link_reset_rows(input int reset, input int first_packet, input int first_end);
+    int frame;
+    int packets;
+    int first_row;
+    int position;
+    int cut;
+    int padded;
+    int first_padded;
+    logic [15:0] word;
+    logic [15:0] expected;
+    logic [15:0] flags;
+    bit found;
+    frame = 2 * reset;
+    packets = u_checker.void_packets - first_packet;
+    if (first_packet + packets > 64 * MAX_FRAMES)
+      packets = 64 * MAX_FRAMES - first_packet;
+    if (packets <= 0) begin
+      fail($sformatf("no VOID_ROW packet after link soft reset %0d", reset));
+      return;
+    end
+
+    // Expect rows in order from a row in progress at the reset
+    word = u_checker.row_words[first_packet];
+    first_row = word[5:0];
+    if (word[15:8] != 8'(frame) || first_row > LINK_RESET_ROW + 1)
+      fail($sformatf("first VOID_ROW packet after link soft reset %0d has row word %04h, expected frame %0d and a row up to %0d",
+                     reset, word, frame, LINK_RESET_ROW + 1));
+    for (int index = 0; index < packets; index++) begin
+      position = 64 * frame + first_row + index;
+      expected = 16'((position / 64) << 8 | position % 64);
+      if (u_checker.row_words[first_packet + index] !== expected) begin
+        fail($sformatf("VOID_ROW packet %0d after link soft reset %0d has row word %04h, expected %04h",
+                       index, reset, u_checker.row_words[first_packet + index], expected));
+        break;
+      end
+    end
+    if (first_row + packets < 64)
+      fail($sformatf("frame %0d ends at row %0d after link soft reset %0d, expected rows up to 63",
+                     frame, first_row + packets - 1, reset));
+
+    // Count padded rows against the expected stream
+    cut = 0;
+    padded = 0;
+    first_padded = -1;
+    for (int index = 0; index < packets; index++) begin
+      word = u_checker.row_words[first_packet + index];
+      if (u_checker.row_void[first_packet + index] && u_checker.expected_row_void(word[15:8], word[5:0]) == 0) begin
+        if (word[15:8] == 8'(frame) && word[5:0] >= LINK_RESET_ROW && word[5:0] <= LINK_RESET_ROW + 1) begin
+          cut++;
+        end
+        else begin
+          if (padded == 0)
+            first_padded = index;
+          padded++;
+        end
+      end
+    end
+    if (padded > 0)
+      fail($sformatf("%0d rows padded after link soft reset %0d, the first row %0d of frame %0d, although only rows %0d and %0d of frame %0d were in progress",
+                     padded, reset, u_checker.row_words[first_packet + first_padded][5:0],
+                     u_checker.row_words[first_packet + first_padded][15:8], LINK_RESET_ROW, LINK_RESET_ROW + 1, frame));
+    note($sformatf("%0d VOID_ROW packets after link soft reset %0d from row %0d of frame %0d, %0d of rows %0d and %0d all void",
+                   packets, reset, first_row, frame, cut, LINK_RESET_ROW, LINK_RESET_ROW + 1));
+
+    // Expect the frame's FRAME_END with flag [2] and no other row or FIFO flag
+    found = 1'b0;
+    flags = '0;
+    for (int index = first_end; index < u_checker.frame_end_packets && index < MAX_FRAMES; index++) begin
+      if (u_checker.frame_numbers[index] == 16'(frame)) begin
+        found = 1'b1;
+        flags = u_checker.frame_flags[index];
+      end
+    end
+    if (!found)
+      fail($sformatf("no FRAME_END of frame %0d after link soft reset %0d", frame, reset));
+    else if ((flags & 16'h000F) != ERROR_ROW_SHORT)
+      fail($sformatf("FRAME_END flags %04h in frame %0d after link soft reset %0d, expected flag [2] without flags [0], [1] and [3]",
+                     flags, frame, reset));
+  endtask
+
+  task automatic run_link_resets();
+    realtime step_ns;
+    realtime target;
+    int offset;
+    int first_packet;
+    int first_end;
+    logic [15:0] value;
+    step_ns = real'(LINK_RESET_STEP) * core_period;
+    u_port.pause_mode = 0;
+    u_adc.back_to_back = 1'b1;
+    start_loose_scene("slug", LINK_RESET_THRESH, LINK_RESET_STEP, 64 * LINK_RESET_STEP, 32);
+    reg_write(REG_ERRORS, 16'h003F);
+
+    for (int reset = 0; reset < LINK_RESETS; reset++) begin
+      // Aim edge 32 of the CTRL write at the offset after the row's strobe
+      offset = (2 * reset + 1) * LINK_RESET_STEP / 10;
+      wait (u_adc.converts >= 128 * reset + LINK_RESET_ROW - 1);
+      target = u_adc.rise_time + 2.0 * step_ns + real'(offset) * core_period;
+      wait_ns(target - SPI_EDGE_NS - $realtime);
+      first_packet = u_checker.void_packets;
+      first_end = u_checker.frame_end_packets;
+      u_checker.resync(PORT_STRUCTURE);
+      set_control(CTRL_RUN | CTRL_LINK_RESET);
+      reg_poll(REG_CTRL, CTRL_LINK_RESET, 16'h0000, 100.0, "CTRL link soft reset");
+      if (reset == 0) begin
+        reg_expect(REG_CTRL, CTRL_RUN, 16'h000F, "CTRL after the link soft reset");
+        reg_expect(REG_THRESH, 16'(LINK_RESET_THRESH), 16'h00FF, "THRESH after the link soft reset");
+      end
+
+      // Read ERRORS after the full frame that follows, and stop after the last
+      if (reset == LINK_RESETS - 1) begin
+        wait (u_adc.converts > 128 * reset + 64);
+        set_control(16'h0000);
+        wait_quiet();
+      end
+      else begin
+        wait (u_adc.converts >= 128 * reset + 128);
+      end
+      u_checker.check_resync_done("link soft reset");
+      reg_read(REG_ERRORS, value);
+      note($sformatf("link soft reset %0d in frame %0d, %0d core cycles after the strobe of row %0d: ERRORS %04h",
+                     reset, 2 * reset, offset, LINK_RESET_ROW, value));
+
+      // Expect row_short from the cut rows alone, since at this step the
+      // ADC FIFO cannot overflow and no word can wait for room
+      if (value !== ERROR_ROW_SHORT)
+        fail($sformatf("ERRORS %04h after link soft reset %0d in frame %0d, expected 0004 (row_short only)",
+                       value, reset, 2 * reset));
+      reg_write(REG_ERRORS, 16'h003F);
+      check_link_reset_rows(reset, first_packet, first_end);
+    end
+    u_adc.back_to_back = 1'b0;
+    u_port.pause_mode = 1;
+  endtask
+
   // Each reset alone in mid-traffic
   task automatic run_resets();
     watchdog(3000.0);
@@ -792,6 +954,12 @@
     wait_rows(20);
     u_sequencer_check.armed = 1'b0;
     u_adc.check_address = 1'b0;
+
+    // Keep out_pause low from before the reset to the ERRORS read, so that
+    // no word can wait for room in the output FIFO
+    u_port.pause_mode = 0;
+    wait (out_pause === 1'b0);
+    reg_write(REG_ERRORS, ERROR_OUT_STALL);
     u_checker.resync(PORT_STRUCTURE);
     set_control(CTRL_RUN | CTRL_CORE_RESET);
     reg_poll(REG_CTRL, CTRL_CORE_RESET, 16'h0000, 100.0, "CTRL core soft reset");
@@ -803,22 +971,15 @@
     u_sequencer_check.run_on = 1'b0;
     wait_quiet();
     u_checker.check_resync_done("core soft reset");
+    reg_expect(REG_ERRORS, 16'h0000, ERROR_OUT_STALL, "out_stall after a core soft reset in mid-traffic with out_pause low");
+    u_port.pause_mode = 1;
     u_adc.enable = 1'b0;
     reg_write(REG_ERRORS, 16'h003F);
     play_scene("empty", 16'h0000);
 
     note("link soft reset in mid-traffic");
     core_reset_quiet();
-    start_scene("thin");
-    wait_rows(20);
-    u_checker.resync(PORT_STRUCTURE);
-    set_control(CTRL_RUN | CTRL_LINK_RESET);
-    reg_poll(REG_CTRL, CTRL_LINK_RESET, 16'h0000, 100.0, "CTRL link soft reset");
-    reg_expect(REG_CTRL, CTRL_RUN, 16'h000F, "CTRL after the link soft reset");
-    reg_expect(REG_THRESH, 16'(scene_params[1]), 16'h00FF, "THRESH after the link soft reset");
-    set_control(16'h0000);
-    wait_quiet();
-    u_checker.check_resync_done("link soft reset");
+    run_link_resets();
     u_adc.enable = 1'b0;
     reg_write(REG_ERRORS, 16'h003F);
 
@@ -1103,11 +1264,40 @@
   // Memory BIST
   logic [15:0] pass_signatures [13];
 
+  // BIST length from edge 32 of the CTRL write to the rise of scan_out[1],
+  // one core cycle after STATUS[3]. The core edges are counted from just
+  // after edge 32, so that a core edge at the same time is not counted.
+  localparam longint BIST_FIRST_CYCLES = 17963;
+  localparam longint BIST_LAST_CYCLES = 17965;
+  longint bist_cycles;
+  longint bist_start;
+  int bist_edges_before;
+
+  task automatic time_bist();
+    bist_edges_before = u_spi.rising_edges;
+    bist_cycles = -1;
+    fork
+      begin
+        wait (u_spi.rising_edges == bist_edges_before + 32);
+        #0.001;
+        bist_start = u_hold_check.edges;
+        wait (scan_out[1] === 1'b0);
+        @(posedge scan_out[1]);
+        bist_cycles = u_hold_check.edges - bist_start;
+      end
+    join_none
+  endtask
+
   task automatic run_bist_once(input bit expect_fail);
+    time_bist();
     set_control(CTRL_BIST);
     control = 16'h0000;
     reg_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE, "STATUS while BIST runs");
     reg_poll(REG_STATUS, STATUS_BIST_BUSY, 16'h0000, 1000.0, "STATUS bist_busy");
+    if (bist_cycles < BIST_FIRST_CYCLES || bist_cycles > BIST_LAST_CYCLES)
+      fail($sformatf("scan_out[1] rose %0d core cycles after edge 32 of the BIST request, expected %0d to %0d",
+                     bist_cycles, BIST_FIRST_CYCLES, BIST_LAST_CYCLES));
+    note($sformatf("BIST done at scan_out[1] %0d core cycles after edge 32 of the request", bist_cycles));
     reg_expect(REG_STATUS, STATUS_BIST_DONE | (expect_fail ? STATUS_BIST_FAIL : 16'h0000),
                STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS after BIST");
     reg_expect(REG_CTRL, 16'h0000, 16'h000F, "CTRL after BIST");
@@ -1641,6 +1831,447 @@
     play_held_frames();
   endtask
 
+  // Start a scene under uniform references, with only the headers and
+  // lengths of the packets checked
+  task automatic start_loose_scene(input string name, input int thresh, input int step_period,
+                                   input int frame_period, input int settle);
+    load_scene(name);
+    scene_params[8] = 0;
+    configure(thresh, step_period, frame_period, settle);
+    load_references();
+    u_adc.restart();
+    u_adc.check_address = 1'b1;
+    u_adc.enable = 1'b1;
+    u_checker.rewind();
+    u_checker.mode = PORT_STRUCTURE;
+    u_sequencer_check.armed = 1'b1;
+    u_sequencer_check.frames_started = 0;
+    note($sformatf("starting %s, step %0d, frame %0d, THRESH %0d", name, step_period, frame_period, thresh));
+    set_control(CTRL_RUN);
+  endtask
+
+  // ADC FIFO overflow in the last rows of the last frame. Frames of 64
+  // steps of 140 cycles leave just room for 64 samples. The sequencer is
+  // stopped after the strobe of step 40 of frame 1, and out_pause is held
+  // from then until 20 us after the row-end event of step 63, so the rows
+  // after the two that the ADC FIFO holds lose every sample.
+  localparam int END_THRESH = 87;
+  localparam int END_STEP = 140;
+  localparam int END_FRAME_PERIOD = 9560;
+  localparam int END_SETTLE = 32;
+  localparam int END_STOP_STEP = 40;
+  localparam int END_PADDED_ROW = 52;
+  localparam real END_RELEASE_NS = 20000.0;
+  localparam real END_WAIT_NS = 100000.0;
+
+  task automatic run_overflow_end();
+    realtime row_end;
+    realtime released;
+    logic [15:0] flags;
+    watchdog(1000.0);
+    u_port.pause_mode = 2;
+    u_port.hold_pause = 1'b0;
+    restart_chip();
+    u_adc.back_to_back = 1'b1;
+    start_loose_scene("slug", END_THRESH, END_STEP, END_FRAME_PERIOD, END_SETTLE);
+
+    // Make frame 1 the last and hold the port from its step 40 on
+    wait (u_adc.converts > 64 + END_STOP_STEP);
+    note($sformatf("strobe of step %0d in frame 1: out_pause raised, seq_run cleared", END_STOP_STEP));
+    u_port.hold_pause = 1'b1;
+    set_control(16'h0000);
+
+    // Release the port 20 us after the row-end event of step 63
+    wait (u_adc.converts == 128);
+    row_end = u_adc.rise_time + real'(END_STEP) * core_period;
+    wait_ns(row_end + END_RELEASE_NS - $realtime);
+    u_port.hold_pause = 1'b0;
+    released = $realtime;
+    note($sformatf("out_pause lowered 20 us after the row-end event, %0d VOID_ROW packets so far", u_checker.void_packets));
+
+    // Expect the rest of frame 1, its sweep and its FRAME_END
+    while (u_checker.frame_end_packets < 2 && $realtime - released < END_WAIT_NS)
+      wait_ns(1000.0);
+    if (u_checker.frame_end_packets < 2)
+      fail($sformatf("no FRAME_END of frame 1 %0.0f us after out_pause fell: %0d of 128 VOID_ROW packets, the last for row %0d, %0d words of a packet missing",
+                     END_WAIT_NS / 1000.0, u_checker.void_packets, u_checker.last_row_word[5:0], u_checker.remaining));
+    reg_poll(REG_STATUS, STATUS_FRAME_ACTIVE | STATUS_IDLE, STATUS_IDLE, 50.0, "STATUS pipeline idle after the last frame");
+    note($sformatf("%0d VOID_ROW, %0d BUBBLE and %0d FRAME_END packets", u_checker.void_packets,
+                   u_checker.bubble_packets, u_checker.frame_end_packets));
+
+    // Every row of both frames in order, and the padded rows all void
+    if (u_checker.void_packets != 128)
+      fail($sformatf("%0d VOID_ROW packets, expected 128", u_checker.void_packets));
+    for (int index = 0; index < u_checker.void_packets && index < 128; index++)
+      if (u_checker.row_words[index] !== 16'((index / 64) << 8 | index % 64)) begin
+        fail($sformatf("VOID_ROW packet %0d has row word %04h, expected %04h", index, u_checker.row_words[index],
+                       16'((index / 64) << 8 | index % 64)));
+        break;
+      end
+    for (int row = END_PADDED_ROW; row < 64 && 64 + row < u_checker.void_packets; row++)
+      if (!u_checker.row_void[64 + row])
+        fail($sformatf("row %0d of frame 1 is not padded, although the ADC FIFO was full", row));
+    if (u_checker.void_packets == 128) begin
+      int first_padded;
+      first_padded = 64;
+      while (first_padded > 0 && u_checker.row_void[63 + first_padded])
+        first_padded--;
+      note($sformatf("rows %0d to 63 of frame 1 read as void throughout", first_padded));
+    end
+
+    // FRAME_END of frame 1 after its last row, with flags [0] and [2]
+    if (u_checker.frame_end_packets >= 2) begin
+      flags = u_checker.frame_flags[1];
+      if ((flags & (ERROR_OVERFLOW | ERROR_ROW_SHORT)) !== (ERROR_OVERFLOW | ERROR_ROW_SHORT))
+        fail($sformatf("FRAME_END flags %04h in frame 1, expected flags [0] and [2]", flags));
+      if (u_checker.frame_end_rows[1] != 128)
+        fail($sformatf("FRAME_END of frame 1 after %0d VOID_ROW packets, expected 128", u_checker.frame_end_rows[1]));
+      note($sformatf("frame 1 ended with flags %04h and %0d bubbles closed", flags, u_checker.frame_closed[1]));
+    end
+    reg_expect(REG_ERRORS, ERROR_OVERFLOW | ERROR_ROW_SHORT, ERROR_OVERFLOW | ERROR_ROW_SHORT, "ERRORS after the overflow");
+    reg_expect(REG_FRAME_COUNT, 16'd2, 16'hFFFF, "FRAME_COUNT after the last frame");
+    u_adc.back_to_back = 1'b0;
+  endtask
+
+  // The same end of the last frame at a 139-cycle step, with a link soft
+  // reset 10 us after the row-end event while out_pause still holds the
+  // port. The reset clears both FIFOs with the last rows and the row end
+  // still in the ADC FIFO. The rows it cut must come out padded and
+  // flagged, and frame 1 must end with its sweep and FRAME_END before
+  // STATUS shows the pipeline idle.
+  localparam int CUT_STEP = 139;
+  localparam int CUT_FRAME_PERIOD = 64 * CUT_STEP + 600;
+  localparam real CUT_RESET_NS = 10000.0;
+  localparam real CUT_RELEASE_NS = 10000.0;
+  localparam real CUT_WAIT_NS = 200000.0;
+
+  task automatic run_overflow_link_reset();
+    realtime row_end;
+    realtime reset_time;
+    realtime released;
+    int rows_before;
+    int ends_before;
+    int first_row;
+    int rows_after;
+    logic [15:0] value;
+    logic [15:0] flags;
+    watchdog(1000.0);
+    u_port.pause_mode = 2;
+    u_port.hold_pause = 1'b0;
+    restart_chip();
+    u_adc.back_to_back = 1'b1;
+    start_loose_scene("slug", END_THRESH, CUT_STEP, CUT_FRAME_PERIOD, END_SETTLE);
+
+    // Make frame 1 the last and hold the port from its step 40 on
+    wait (u_adc.converts > 64 + END_STOP_STEP);
+    note($sformatf("strobe of step %0d in frame 1: out_pause raised, seq_run cleared", END_STOP_STEP));
+    u_port.hold_pause = 1'b1;
+    set_control(16'h0000);
+
+    // Reset the link domain after the row-end event of step 63
+    wait (u_adc.converts == 128);
+    row_end = u_adc.rise_time + real'(CUT_STEP) * core_period;
+    wait_ns(row_end + CUT_RESET_NS - $realtime);
+    rows_before = u_checker.void_packets;
+    ends_before = u_checker.frame_end_packets;
+    note($sformatf("link soft reset %0.0f us after the row-end event with out_pause high, %0d VOID_ROW packets so far",
+                   CUT_RESET_NS / 1000.0, rows_before));
+    u_checker.resync(PORT_STRUCTURE);
+    set_control(CTRL_LINK_RESET);
+    reset_time = $realtime;
+    reg_poll(REG_CTRL, CTRL_LINK_RESET, 16'h0000, 100.0, "CTRL link soft reset");
+    control = 16'h0000;
+
+    // Release the port after the reset
+    wait_ns(reset_time + CUT_RELEASE_NS - $realtime);
+    u_port.hold_pause = 1'b0;
+    released = $realtime;
+    note($sformatf("out_pause lowered %0.0f us after the link soft reset", CUT_RELEASE_NS / 1000.0));
+
+    // Poll STATUS until the pipeline is idle, which frame 1's FRAME_END must precede
+    forever begin
+      reg_read(REG_STATUS, value);
+      if (value[5] && u_checker.frame_end_packets == ends_before) begin
+        fail($sformatf("STATUS reads %04h, pipeline idle, %0.1f us after out_pause fell, with no FRAME_END of frame 1: %0d VOID_ROW packets since the reset, the last for row %0d",
+                       value, ($realtime - released) / 1000.0, u_checker.void_packets - rows_before,
+                       u_checker.last_row_word[5:0]));
+        break;
+      end
+      if (value[5])
+        break;
+      if ($realtime - released > CUT_WAIT_NS) begin
+        fail($sformatf("STATUS still %04h %0.0f us after out_pause fell", value, CUT_WAIT_NS / 1000.0));
+        break;
+      end
+      wait_ns(2000.0);
+    end
+    wait_quiet();
+    u_checker.check_resync_done("link soft reset with the port held");
+
+    // Rows of frame 1 in order up to row 63, those from row 52 on padded
+    rows_after = u_checker.void_packets - rows_before;
+    first_row = rows_after > 0 ? int'(u_checker.row_words[rows_before][5:0]) : 64;
+    note($sformatf("%0d VOID_ROW packets after the reset, from row %0d", rows_after, first_row));
+    for (int index = 0; index < rows_after; index++)
+      if (u_checker.row_words[rows_before + index] !== 16'(16'h0100 | (first_row + index))) begin
+        fail($sformatf("VOID_ROW packet %0d after the reset has row word %04h, expected %04h", index,
+                       u_checker.row_words[rows_before + index], 16'(16'h0100 | (first_row + index))));
+        break;
+      end
+    if (first_row + rows_after != 64)
+      fail($sformatf("frame 1 ends at row %0d after the link soft reset, expected rows up to 63 padded",
+                     first_row + rows_after - 1));
+    for (int index = 0; index < rows_after; index++)
+      if (first_row + index >= END_PADDED_ROW && !u_checker.row_void[rows_before + index])
+        fail($sformatf("row %0d of frame 1 is not padded, although its samples were lost", first_row + index));
+
+    // FRAME_END of frame 1 after row 63, with flag [2]
+    if (u_checker.frame_end_packets != ends_before + 1) begin
+      fail($sformatf("%0d FRAME_END packets after the link soft reset, expected 1 for frame 1",
+                     u_checker.frame_end_packets - ends_before));
+    end
+    else begin
+      flags = u_checker.frame_flags[ends_before];
+      if (u_checker.frame_end_words[0] !== 16'd1)
+        fail($sformatf("FRAME_END after the reset is for frame %0d, expected 1", u_checker.frame_end_words[0]));
+      if (!flags[2] || (flags & (ERROR_EXHAUSTED | ERROR_ROW_LONG | FLAG_HELD)) != 0)
+        fail($sformatf("FRAME_END flags %04h in frame 1, expected flag [2], and [0] allowed", flags));
+      if (u_checker.frame_end_rows[ends_before] != u_checker.void_packets)
+        fail("FRAME_END of frame 1 came before its last VOID_ROW packet");
+      note($sformatf("frame 1 ended with flags %04h, %0d bubbles closed and %0d live labels", flags,
+                     u_checker.frame_closed[ends_before], u_checker.frame_live[ends_before]));
+    end
+
+    // FRAME_COUNT against the last FRAME_END seen
+    reg_read(REG_FRAME_COUNT, value);
+    if (u_checker.frame_end_packets == 0 || value !== u_checker.frame_end_words[0] + 16'd1 || value !== 16'd2)
+      fail($sformatf("FRAME_COUNT reads %0d, with %0d FRAME_END packets, the last for frame %0d, expected 2",
+                     value, u_checker.frame_end_packets, u_checker.frame_end_words[0]));
+    reg_expect(REG_ERRORS, ERROR_ROW_SHORT, ERROR_ROW_SHORT, "ERRORS row_short after the cut rows");
+    u_adc.back_to_back = 1'b0;
+  endtask
+
+  // Ten frames of new 45% speckle at the default registers, with every
+  // row sent back to back from 50 ns after its strobe and no pause. The
+  // sweeps must keep pace with the frames, so no sample may be lost.
+  bit watch_overflow;
+
+  // Read ERRORS back to back, since a lost sample reaches the port only
+  // after the held rows
+  task automatic watch_errors();
+    logic [15:0] value;
+    watch_overflow = 1'b1;
+    fork
+      begin
+        while (watch_overflow) begin
+          u_spi.read(REG_ERRORS, value);
+          if (value[0] && watch_overflow) begin
+            fail($sformatf("ERRORS[0] set in frame %0d: the ADC FIFO dropped samples at 10 kHz",
+                           u_sequencer_check.frames_started - 1));
+            break;
+          end
+        end
+      end
+    join_none
+  endtask
+
+  task automatic run_sweep_pace();
+    watchdog(2000.0);
+    u_port.pause_mode = 0;
+    restart_chip();
+    u_adc.back_to_back = 1'b1;
+    start_scene("speckle");
+    watch_errors();
+    finish_scene(16'h0000);
+    watch_overflow = 1'b0;
+    for (int frame = 0; frame < scene_frames; frame++)
+      if (u_checker.frame_flags[frame][0] || u_checker.frame_flags[frame][4])
+        fail($sformatf("FRAME_END flags %04h in frame %0d, with a sample lost or a hold for a sweep",
+                       u_checker.frame_flags[frame], frame));
+    report_sweeps();
+    u_adc.back_to_back = 1'b0;
+  endtask
+
+  // Report each sweep as the core cycles from the last VOID_ROW packet of
+  // its frame to its FRAME_END, both at the port
+  task automatic report_sweeps();
+    int longest;
+    int cycles;
+    longest = 0;
+    for (int frame = 0; frame < scene_frames; frame++) begin
+      cycles = int'((u_checker.frame_end_time[frame] - u_checker.last_row_time[frame]) / core_period);
+      note($sformatf("sweep of frame %0d: %0d bubbles closed, FRAME_END %0d core cycles after the frame's last VOID_ROW packet",
+                     frame, u_checker.frame_closed[frame], cycles));
+      longest = cycles > longest ? cycles : longest;
+    end
+    note($sformatf("longest sweep %0d core cycles at the port", longest));
+  endtask
+
+  // A scene without merges, then ten frames of speckle at 10 kHz
+  task automatic run_merge_free();
+    run_scene_test("merge_free");
+    note("ten frames of 45% speckle at the default registers");
+    run_sweep_pace();
+  endtask
+
+  // Row errors, then the status levels on scan_out
+  task automatic run_flags();
+    run_row_errors();
+    note("status levels on scan_out");
+    run_scan_out_levels();
+  endtask
+
+  // ADC FIFO overflow in a frame, then in the last rows of the last frame
+  task automatic run_overflows();
+    run_overflow();
+    note("ADC FIFO overflow in the last rows of the last frame");
+    run_overflow_end();
+    note("link soft reset after the row-end event of the last frame, with the port held");
+    run_overflow_link_reset();
+  endtask
+
+  // Status levels on scan_out against ERRORS clears and a soft reset.
+  // Every row has the same short length, drawn from 40 to 63, so ERRORS[2]
+  // rises at the same point of every step. Each clear is aimed at a random
+  // point within four core cycles of that rise, where a clear and a set
+  // one or two cycles apart leave a level of one or two cycles.
+  localparam int RACE_CLEARS = 30;
+  localparam int RACE_WINDOW = 4;
+  localparam int THRESH_DEFAULT = 128;
+  localparam int STEP_PERIOD_DEFAULT = 176;
+  localparam int SETTLE_DEFAULT = 32;
+
+  realtime error_rise;
+  realtime error_rise_strobe;
+  realtime error_fall;
+  int frame_level_rises;
+  int address_changes;
+
+  initial begin
+    watch_overflow = 1'b0;
+    error_rise = 0.0;
+    error_rise_strobe = 0.0;
+    error_fall = 0.0;
+    frame_level_rises = 0;
+    address_changes = 0;
+  end
+
+  // Note each rise of the error level and the strobe before it
+  always @(posedge scan_out[3]) begin
+    error_rise = $realtime;
+    error_rise_strobe = u_adc.rise_time;
+  end
+
+  always @(negedge scan_out[3])
+    error_fall = $realtime;
+
+  always @(posedge scan_out[0])
+    frame_level_rises++;
+
+  always @(tx_addr)
+    address_changes++;
+
+  task automatic race_errors_clear();
+    realtime step_ns;
+    realtime delay;
+    realtime target;
+    realtime start;
+    realtime edge_32;
+    real latency;
+    int edges_before;
+    int hold_errors;
+    int clears;
+    step_ns = real'(STEP_PERIOD_DEFAULT) * core_period;
+    latency = 5.0 * core_period;
+    hold_errors = u_hold_check.errors;
+
+    // Only the row-short flag may drive scan_out[3]
+    reg_write(REG_ERRORS, 16'h003F);
+    wait_ns(3.0 * step_ns);
+    reg_expect(REG_ERRORS, ERROR_ROW_SHORT, 16'h003F, "ERRORS with every row short");
+
+    for (clears = 0; clears < RACE_CLEARS && u_hold_check.errors == hold_errors; clears++) begin
+      // Aim the clear at a random point near a coming rise, which follows
+      // its strobe as the last one did
+      delay = error_rise - error_rise_strobe;
+      target = u_adc.rise_time + delay + real'($urandom_range(20 * RACE_WINDOW)) * core_period / 10.0
+               - real'(RACE_WINDOW) * core_period;
+      while (target - latency - SPI_EDGE_NS < $realtime)
+        target += step_ns;
+      start = target - latency - SPI_EDGE_NS;
+      wait_ns(start - $realtime);
+      edges_before = u_spi.rising_edges;
+      fork
+        reg_write(REG_ERRORS, ERROR_ROW_SHORT);
+        begin
+          wait (u_spi.rising_edges == edges_before + 32);
+          edge_32 = $realtime;
+        end
+      join
+
+      // Learn the latency from edge 32 to the fall of scan_out[3]
+      if (error_fall > edge_32 && error_fall - edge_32 < 10.0 * core_period)
+        latency = error_fall - edge_32;
+      if (clears < 3)
+        note($sformatf("clear %0d: flag rise %0.1f ns after its strobe, clear %0.1f ns after edge 32",
+                       clears, delay, latency));
+    end
+    note($sformatf("%0d clears of the row-short flag, latency to scan_out %0.1f ns, %0d changes of scan_out[3] checked, %0d too short",
+                   clears, latency, u_hold_check.bit_changes[11], u_hold_check.errors - hold_errors));
+    if (u_hold_check.bit_changes[11] < clears)
+      fail($sformatf("scan_out[3] changed %0d times in %0d clears", u_hold_check.bit_changes[11], clears));
+  endtask
+
+  // seq_run and a core soft reset in one write with the sequencer idle
+  task automatic run_and_reset_idle();
+    logic [5:0] address;
+    int rises;
+    int changes;
+    address = tx_addr;
+    rises = frame_level_rises;
+    changes = address_changes;
+    note($sformatf("CTRL = 0x0003 with the sequencer idle and tx_addr %0d", address));
+    u_checker.expect_nulls(PORT_IDLE);
+    u_sequencer_check.armed = 1'b0;
+    reg_write(REG_CTRL, CTRL_RUN | CTRL_CORE_RESET);
+    reg_poll(REG_CTRL, CTRL_CORE_RESET, 16'h0000, 100.0, "CTRL core soft reset");
+    reg_expect(REG_CTRL, 16'h0000, CTRL_RUN | CTRL_CORE_RESET, "CTRL seq_run after seq_run and a core soft reset");
+    wait_init();
+    u_checker.check_nulls_done();
+    if (frame_level_rises != rises)
+      fail($sformatf("scan_out[0] rose %0d times after seq_run and a core soft reset in one write",
+                     frame_level_rises - rises));
+    if (address_changes != changes || tx_addr !== address)
+      fail($sformatf("tx_addr moved from %0d to %0d after seq_run and a core soft reset in one write", address, tx_addr));
+    expect_scan_out(4'b0000, "after seq_run and a core soft reset in one write");
+  endtask
+
+  task automatic run_scan_out_levels();
+    watchdog(1000.0);
+    u_port.pause_mode = 0;
+    restart_chip();
+    if (u_hold_check.armed !== 1'b1)
+      fail("hold check not armed");
+
+    note("every row short, the row-short flag cleared at random times near its rise");
+    u_adc.short_rows = 1'b1;
+    u_adc.short_length = $urandom_range(63, 40);
+    u_adc.back_to_back = 1'b1;
+    note($sformatf("rows of %0d samples", u_adc.short_length));
+    start_loose_scene("merge_free", THRESH_DEFAULT, STEP_PERIOD_DEFAULT, FRAME_PERIOD_DEFAULT, SETTLE_DEFAULT);
+    race_errors_clear();
+    set_control(16'h0000);
+    wait_quiet();
+    u_adc.short_rows = 1'b0;
+    u_adc.enable = 1'b0;
+    reg_write(REG_ERRORS, 16'h003F);
+    expect_scan_out(4'b0000, "after clearing ERRORS");
+
+    run_and_reset_idle();
+    note($sformatf("scan_out changes checked: %0d, %0d, %0d, %0d", u_hold_check.bit_changes[8],
+                   u_hold_check.bit_changes[9], u_hold_check.bit_changes[10], u_hold_check.bit_changes[11]));
+  endtask
+
   initial begin : main
     // Let every bench model set up its variables first
     #1;
@@ -1653,17 +2284,17 @@
     note($sformatf("run %s", test_name));
     case (test_name)
       "workload":     run_workload();
-      "merge_free":   run_scene_test("merge_free");
+      "merge_free":   run_merge_free();
       "thin":         run_scene_test("thin");
       "slug":         run_scene_test("slug");
-      "worst_row":    run_scene_test("worst_row");
+      "worst_row":    run_worst_row();
       "exhaustion":   run_exhaustion();
-      "row_errors":   run_row_errors();
+      "row_errors":   run_flags();
       "resets":       run_resets();
       "reset_sweep":  run_reset_sweep();
       "bist":         run_bist();
       "pause":        run_pause();
-      "overflow":     run_overflow();
+      "overflow":     run_overflows();
       "scene": begin
         string name;
         if (!$value$plusargs("scene=%s", name))
