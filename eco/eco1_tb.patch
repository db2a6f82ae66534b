diff -ruN a/tb/teak_ct_tb.sv b/tb/teak_ct_tb.sv
--- a/tb/teak_ct_tb.sv
+++ b/tb/teak_ct_tb.sv
@@ -227,8 +227,13 @@
       last_payload_time[item.frame] = $realtime;
       if (col_lockstep)
         for (int link = 0; link < 3; link++)
-          if (!dead[link + 3] && !silent(link + 3, item.frame))
-            feed_column(link, item.frame, cycle + col_delay);
+          if (!dead[link + 3] && !silent(link + 3, item.frame)) begin
+            int key = item.frame * 8 + link;
+            if (!col_send_as.exists(key))
+              feed_column(link, item.frame, cycle + col_delay);
+            else if (col_send_as[key] != NO_FRAME)
+              feed_column(link, col_send_as[key], cycle + col_delay);
+          end
     end
   endfunction
 
@@ -724,7 +729,7 @@
     wait_cycles(100);
 
     // reset values
-    expect_register(8'h00, 32'h5443_0105, "reset value");
+    expect_register(8'h00, 32'h5443_0106, "reset value");
     expect_register(8'h01, 32'(chip_row * 4 + chip_col), "position");
     expect_register(8'h02, 0, "reset value");
     expect_register(8'h03, 0, "reset value");
@@ -734,7 +739,7 @@
     expect_register(8'h07, 256, "reset value");
     expect_register(8'h08, 0, "reset value");
     expect_register(8'h09, 32'h2, "reset value");
-    for (int address = 8'h0A; address <= 8'h0D; address++)
+    for (int address = 8'h0A; address <= 8'h0E; address++)
       expect_register(8'(address), 0, "reset value");
     for (int link = 0; link < 6; link++)
       expect_register(8'h10 + 8'(link), POOL, "initial credits");
@@ -765,11 +770,11 @@
     config_write(8'h12, 32'h0);
     config_write(8'h0E, 32'hFFFF_FFFF);
     config_write(8'hFF, 32'hFFFF_FFFF);
-    expect_register(8'h00, 32'h5443_0105, "write to RO");
+    expect_register(8'h00, 32'h5443_0106, "write to RO");
     expect_register(8'h03, 0, "write to RO");
     expect_register(8'h09, 32'h2, "write to RO");
     expect_register(8'h12, POOL, "write to RO");
-    expect_register(8'h0E, 0, "unmapped");
+    expect_register(8'h0E, 0, "write to RO");
     expect_register(8'h0F, 0, "unmapped");
     expect_register(8'h16, 0, "unmapped");
     expect_register(8'h80, 0, "unmapped");
@@ -825,7 +830,7 @@
 
   function automatic logic [31:0] steady_value(logic [7:0] address);
     case (address)
-      8'h00:   return 32'h5443_0105;
+      8'h00:   return 32'h5443_0106;
       8'h01:   return 32'(chip_row * 4 + chip_col);
       8'h04:   return 1028;
       8'h05:   return 256;
@@ -969,7 +974,7 @@
     // first, so that frame is kept whole.
     config_read(8'h02, 0);
     config_read(8'h03, 0);
-    config_read(8'h00, 32'h5443_0105);
+    config_read(8'h00, 32'h5443_0106);
     config_read(8'h01, 32'(chip_row * 4 + chip_col));
     config_write(8'h02, 32'h2);
     send_frames(7, 2);
@@ -1089,97 +1094,414 @@
   // Silent column neighbour
   // ===========================================================================
 
-  localparam int SILENT_FRAMES = 10;
-
-  int  col_flits_out;
-  real col_frame_end [int];
+  localparam int SILENT_FRAMES    = 10;
+  localparam int BANK0_FRAMES     = 6;
+  localparam int COLLISION_TRIALS = 11;
+  localparam int COLLISION_FIRST  = -16;
+
+  int     col_flits_out;
+  real    col_frame_end [int];
+  longint col_frame_end_cycle [int];
+  int     col_flits_in;
+  real    col_rx_frame_end [int];
 
   always @(negedge clk_root)
     if (!in_reset && col_tx_valid[0]) begin
       col_flits_out++;
-      if (col_flits_out % FRAME_FLITS == 0)
+      if (col_flits_out % FRAME_FLITS == 0) begin
         col_frame_end[col_flits_out / FRAME_FLITS - 1] = $realtime;
+        col_frame_end_cycle[col_flits_out / FRAME_FLITS - 1] = cycle;
+      end
     end
 
-  // A half dropped by the hold limit closes when its writer takes the header
-  // of the next frame, 3 or 4 cycles after the credit of that header's last
-  // flit. The last flit of bank 0's frame on column link 0 trails bank 0's
-  // own close by 12 cycles, so the dropped half is placed 15 cycles after
-  // the credit on the same scale.
-  localparam int DROPPED_CLOSE = 15;
-
-  // Column neighbour 1 keeps its link up and returns every credit, but never
-  // sends a frame. Its column bank closes late in every frame, and no link
-  // goes down. The live column writers wait at the half of the frame two
-  // back, and the hold limit drops the frame they wait with in some frames.
-  task automatic test_silent_neighbour();
-    int  silent_link = 1;
-    int  longest_wait = 0;
-    real timed_from;
-    real dropped_close;
+  always @(negedge clk_root)
+    if (!in_reset && col_rx_valid[0]) begin
+      col_flits_in++;
+      if (col_flits_in % FRAME_FLITS == 0)
+        col_rx_frame_end[col_flits_in / FRAME_FLITS - 1] = $realtime;
+    end
+
+  function automatic void mute_column(int link, int first, int last);
+    for (int frame = first; frame <= last; frame++) begin
+      col_send_as[frame * 8 + link] = NO_FRAME;
+      column_kept[frame * 8 + link] = 0;
+    end
+  endfunction
+
+  function automatic void clear_waits();
+    for (int link = 0; link < 6; link++)
+      neighbour_wait_max[link] = 0;
+  endfunction
+
+  function automatic int longest_wait();
+    int longest = 0;
+    for (int link = 0; link < 6; link++)
+      if (!dead[link] && neighbour_wait_max[link] > longest)
+        longest = neighbour_wait_max[link];
+    return longest;
+  endfunction
+
+  // The group times a frame from its first close, or from the output header
+  // of the frame before if that comes later. A bank closed at COL_DEADLINE
+  // holds the header until then, and one closed at once does not.
+  task automatic expect_close(int frame, real first_close, bit at_deadline, int slack, string what);
+    real timed_from = first_close;
     real delay;
-    real in_rate;
+    if (!header_time.exists(frame)) begin
+      fail($sformatf("%s: frame %0d never reached the output", what, frame));
+      return;
+    end
+    if (header_time.exists(frame - 1) && header_time[frame - 1] > timed_from)
+      timed_from = header_time[frame - 1];
+    delay = (header_time[frame] - timed_from) / period_ns;
+    $display("%s: frame %0d output header %0.1f cycles after the column group began to time it",
+             what, frame, delay);
+    if (at_deadline && (delay < real'(COL_DEADLINE) || delay > real'(COL_DEADLINE + slack)))
+      fail($sformatf("%s: frame %0d output header %0.1f cycles after its timing start, %0d to %0d expected",
+                     what, frame, delay, COL_DEADLINE, COL_DEADLINE + slack));
+    if (!at_deadline && delay >= real'(COL_DEADLINE))
+      fail($sformatf("%s: frame %0d output header %0.1f cycles after its timing start, closed at once expected",
+                     what, frame, delay));
+  endtask
+
+  // A read response takes the slot after the last word of a frame, so its
+  // slot is not counted as idle.
+  task automatic expect_back_to_back(int first, int last, string what);
     real out_rate;
+    if (!header_slot.exists(first) || !header_slot.exists(last)) begin
+      fail($sformatf("%s: frames %0d to %0d were not all seen at the output", what, first, last));
+      return;
+    end
+    out_rate = real'((last - first) * (FRAME_WORDS + 1)) /
+               real'(header_slot[last] - header_slot[first] -
+                     responses_between(header_slot[first], header_slot[last]));
+    $display("%s: frames %0d to %0d, %0.4f words out per clk_quarter cycle", what, first, last, out_rate);
+    if (out_rate < 0.9999)
+      fail($sformatf("%s: output rate %0.4f words per clk_quarter cycle over frames %0d to %0d",
+                     what, out_rate, first, last));
+  endtask
+
+  task automatic wait_reads(string what);
+    longint stop = cycle + 4 * FRAME_PERIOD;
+    while (response_expect.size() > 0 && cycle < stop)
+      @(posedge clk_root);
+    #1;
+    if (response_expect.size() > 0)
+      fail($sformatf("%s: %0d read responses outstanding", what, response_expect.size()));
+  endtask
+
+  int hold_drops_counted;
+
+  // Counters of one step, cleared for the next. Every frame that the hold
+  // limit dropped in the step adds a late half and its words.
+  task automatic expect_counts(int late, int dropped, string what);
+    int drops = hold_drops - hold_drops_counted;
+    hold_drops_counted = hold_drops;
+    expect_register(8'h0C, late + drops, $sformatf("%s, LATE_COUNT", what));
+    expect_register(8'h0B, dropped + FRAME_WORDS * drops, $sformatf("%s, DROP_COUNT", what));
+    config_write(8'h0B, 0);
+    config_write(8'h0C, 0);
+  endtask
+
+  // one frame of a column neighbour with the block otherwise quiet
+  task automatic column_frame_alone(int link, int frame, string what);
+    int flits = flits_to_dut[link + 3];
+    longint stop = cycle + 4 * FRAME_PERIOD;
+    feed_column(link, frame, cycle + 1);
+    while (flits_to_dut[link + 3] < flits + FRAME_FLITS && cycle < stop)
+      wait_cycles(1);
+    if (flits_to_dut[link + 3] < flits + FRAME_FLITS)
+      fail($sformatf("%s: frame %0d of column link %0d not taken", what, frame, link));
+    wait_cycles(60);
+  endtask
+
+  // Column neighbour 1 keeps its link up and returns every credit, but sends
+  // no frame. Its bank is silent after two closes at COL_DEADLINE.
+  task automatic test_silent_neighbour();
+    int silent_link = 1;
+    int silent_bit  = 32'h10;
+    int frame;
+    int late_link = 2;
+    real earliest;
+    real latest;
 
     start();
+    hold_drops_counted = 0;
     col_flits_out = 0;
     col_frame_end.delete();
-    silent_first[silent_link + 3] = 0;
-    silent_last[silent_link + 3] = SILENT_FRAMES;
-    dead_col_link = silent_link;
-    dead_col_frame = 0;
-
-    send_frames(0, SILENT_FRAMES);
-    wait_ingress_empty(2 * SILENT_FRAMES * FRAME_PERIOD + 4000, "silent column neighbour");
-    wait_output(SILENT_FRAMES, 4 * FRAME_PERIOD + 2000, "silent column neighbour");
-    wait_cycles(2 * round_trip + 60);
-    expect_tx_frames(SILENT_FRAMES, "silent column neighbour");
+    col_frame_end_cycle.delete();
 
-    // Column bank 0 closes with the last column flit of the scheduler, and a
-    // dropped half with the next header of its link. The group times a frame
-    // from the first of these closes, or from the output header of the frame
-    // before if that comes later, and the silent bank is closed COL_DEADLINE
-    // after it. The header follows within four clk_quarter slots.
-    for (int frame = 0; frame < SILENT_FRAMES; frame++) begin
-      if (!col_frame_end.exists(frame) || !header_time.exists(frame)) begin
-        fail($sformatf("silent column neighbour: frame %0d not seen on the column link and the output", frame));
-        continue;
+    // silent from reset
+    clear_waits();
+    mute_column(silent_link, 0, SILENT_FRAMES - 1);
+    send_frames(0, 3);
+    config_read(8'h0E, 0);
+    send_frames(3, 2);
+    config_read(8'h0E, silent_bit);
+    send_frames(5, SILENT_FRAMES - 5);
+    drain(SILENT_FRAMES, "silent from reset");
+    wait_reads("silent from reset");
+    for (frame = 0; frame < SILENT_FRAMES; frame++)
+      expect_close(frame, col_frame_end[frame], frame < 2, 16, "silent from reset");
+    expect_back_to_back(2, SILENT_FRAMES - 1, "silent from reset");
+    $display("WAIT silent_from_reset %0d", longest_wait());
+    expect_no_timeout("silent from reset");
+    expect_register(8'h0E, silent_bit, "LINK_SILENT after two closes at COL_DEADLINE");
+    expect_register(8'h0A, SILENT_FRAMES, "FRAME_COUNT");
+    expect_counts(SILENT_FRAMES, 0, "silent from reset");
+
+    // Headers out of step while quiet, frames E + 2 and E - 4, are dropped
+    // and leave the link silent.
+    column_frame_alone(silent_link, SILENT_FRAMES + 2, "header of frame E + 2");
+    column_frame_alone(silent_link, SILENT_FRAMES - 4, "header of frame E - 4");
+    expect_register(8'h0E, silent_bit, "LINK_SILENT after headers out of step");
+    expect_counts(0, 2 * FRAME_WORDS, "headers out of step while quiet");
+
+    // a neighbour four frames behind in traffic
+    for (frame = 10; frame < 14; frame++) begin
+      col_send_as[frame * 8 + silent_link] = frame - 4;
+      column_kept[frame * 8 + silent_link] = 0;
+    end
+    send_frames(10, 4);
+    drain(14, "four frames behind");
+    for (frame = 10; frame < 14; frame++)
+      expect_close(frame, col_frame_end[frame], 0, 0, "four frames behind");
+    expect_back_to_back(10, 13, "four frames behind");
+    expect_register(8'h0E, silent_bit, "LINK_SILENT with headers four frames behind");
+    expect_counts(4, 4 * FRAME_WORDS, "four frames behind");
+
+    // headers in step end the silence
+    send_frames(14, 3);
+    drain(17, "headers in step");
+    expect_back_to_back(14, 16, "headers in step");
+    expect_register(8'h0E, 0, "LINK_SILENT after headers in step");
+    expect_counts(0, 0, "headers in step");
+
+    // silent again after a quiet time
+    clear_waits();
+    mute_column(silent_link, 17, 19);
+    send_frames(17, 3);
+    drain(20, "silent after a quiet time");
+    for (frame = 17; frame < 20; frame++)
+      expect_close(frame, col_frame_end[frame], frame < 19, 16, "silent after a quiet time");
+    $display("WAIT silent_after_quiet_time %0d", longest_wait());
+    expect_register(8'h0E, silent_bit, "LINK_SILENT after two more closes at COL_DEADLINE");
+    expect_counts(3, 0, "silent after a quiet time");
+
+    // LINK_DISABLE set and cleared with no header leaves the link silent
+    disable_first[silent_link + 3] = 19;
+    disable_last[silent_link + 3] = 21;
+    config_write(8'h02, silent_bit);
+    expect_register(8'h02, silent_bit, "LINK_DISABLE of the silent link");
+    mute_column(silent_link, 20, 20);
+    send_frame(20);
+    drain(21, "disabled silent link");
+    expect_close(20, col_frame_end[20], 0, 0, "disabled silent link");
+    config_write(8'h02, 0);
+    expect_register(8'h0E, silent_bit, "LINK_SILENT after LINK_DISABLE cleared with no header");
+
+    // a header of frame E - 1 while the bit is set ends the silence
+    config_write(8'h02, silent_bit);
+    column_frame_alone(silent_link, 20, "header of frame E - 1 while disabled");
+    expect_register(8'h0E, 0, "LINK_SILENT after a header while LINK_DISABLE is set");
+    config_write(8'h02, 0);
+    expect_register(8'h02, 0, "LINK_DISABLE cleared");
+    send_frames(21, 2);
+    drain(23, "after LINK_DISABLE");
+    expect_back_to_back(21, 22, "after LINK_DISABLE");
+    expect_counts(1, FRAME_WORDS, "LINK_DISABLE on the silent link");
+
+    // A header of frame E + 1 swept across the close of frame E by
+    // COL_DEADLINE, one clk_half cycle a step. Every order writes the frame,
+    // and the count stays below 2. A header ahead of the close closes frame
+    // E itself, so its output header comes earlier, and the sweep must show
+    // both orders to have passed the same clk_half cycle.
+    frame = 23;
+    earliest = 1.0e9;
+    latest = 0.0;
+    for (int trial = 0; trial < COLLISION_TRIALS; trial++) begin
+      int offset = COLLISION_FIRST + 2 * trial;
+      real delay;
+      mute_column(silent_link, frame, frame);
+      col_send_as[(frame + 1) * 8 + silent_link] = NO_FRAME;
+      send_frames(frame, 3);
+      while (!col_frame_end_cycle.exists(frame))
+        wait_cycles(1);
+      feed_column(silent_link, frame + 1, col_frame_end_cycle[frame] + COL_DEADLINE + offset);
+      drain(frame + 3, "header at the close");
+      if (header_time.exists(frame) && col_frame_end.exists(frame)) begin
+        delay = (header_time[frame] - col_frame_end[frame]) / period_ns;
+        $display("header at the close: offset %0d, frame %0d output header %0.1f cycles after its first close",
+                 offset, frame, delay);
+        if (delay < real'(COL_DEADLINE + offset) || delay > real'(COL_DEADLINE + 16))
+          fail($sformatf("header at the close: offset %0d, frame %0d output header %0.1f cycles after its first close",
+                         offset, frame, delay));
+        if (delay < earliest)
+          earliest = delay;
+        if (delay > latest)
+          latest = delay;
       end
-      timed_from = col_frame_end[frame];
-      for (int link = 0; link < 3; link++)
-        if (hold_dropped.exists(frame * 8 + link) && header_credit.exists((frame + 1) * 8 + link)) begin
-          dropped_close = header_credit[(frame + 1) * 8 + link] + real'(DROPPED_CLOSE) * period_ns;
-          if (dropped_close < timed_from)
-            timed_from = dropped_close;
-        end
-      if (frame > 0 && header_time.exists(frame - 1) && header_time[frame - 1] > timed_from)
-        timed_from = header_time[frame - 1];
-      delay = (header_time[frame] - timed_from) / period_ns;
-      $display("frame %0d: output header %0.1f cycles after the column group began to time it",
-               frame, delay);
-      if (delay < real'(COL_DEADLINE) || delay > real'(COL_DEADLINE + 16))
-        fail($sformatf("frame %0d: output header %0.1f cycles after the column group began to time it, %0d to %0d expected",
-                       frame, delay, COL_DEADLINE, COL_DEADLINE + 16));
+      expect_register(8'h0E, 0, $sformatf("LINK_SILENT after a header at the close, offset %0d", offset));
+      frame += 3;
     end
+    if (latest - earliest < 2.0)
+      fail($sformatf("header at the close: output headers %0.1f to %0.1f cycles after the first close, the sweep missed the close",
+                     earliest, latest));
+    expect_counts(COLLISION_TRIALS, 0, "headers at the close");
+
+    // Silent after an earlier close at COL_DEADLINE in the same traffic. The
+    // live column writers then wait longer than the hold limit, which drops
+    // the frames they wait with, so no live neighbour waits LINK_TIMEOUT.
+    clear_waits();
+    col_pause_frame[late_link] = frame;
+    col_pause_kept[late_link] = 200;
+    col_pause_cycles[late_link] = 2050;
+    column_kept[frame * 8 + late_link] = 200;
+    mute_column(silent_link, frame + 2, frame + 6);
+    send_frames(frame, 7);
+    drain(frame + 7, "silent after a late frame");
+    expect_back_to_back(frame + 4, frame + 6, "silent after a late frame");
+    $display("WAIT silent_after_late_close %0d", longest_wait());
+    expect_no_timeout("silent after a late frame");
+    expect_register(8'h0E, silent_bit, "LINK_SILENT after a late frame");
+    expect_counts(6, FRAME_WORDS - 200, "silent after a late frame");
+    col_pause_frame[late_link] = -1;
 
-    rates(2, SILENT_FRAMES - 1, in_rate, out_rate);
-    $display("silent column neighbour: frames 2 to %0d, %0.4f words out per clk_quarter cycle",
-             SILENT_FRAMES - 1, out_rate);
+    frame += 7;
     for (int link = 0; link < 6; link++)
-      if (neighbour_wait_max[link] > longest_wait)
-        longest_wait = neighbour_wait_max[link];
-    $display("silent column neighbour: live neighbours waited at most %0d cycles for credit",
-             longest_wait);
-    if (longest_wait >= LINK_TIMEOUT)
-      fail($sformatf("silent column neighbour: a live neighbour waited %0d cycles for credit, under %0d expected",
-                     longest_wait, LINK_TIMEOUT));
+      if (tx_frames_seen[link] != frame - (link == silent_link + 3))
+        fail($sformatf("silent column neighbour: %0d frames on transmit link %0d, %0d expected",
+                       tx_frames_seen[link], link, frame - (link == silent_link + 3)));
+    expect_register(8'h0A, frame, "FRAME_COUNT");
+    expect_register(8'h03, 0, "LINK_DOWN with a silent column neighbour");
+    expect_credits("silent column neighbour");
     $display("hold drops %0d", hold_drops);
+  endtask
 
-    expect_register(8'h0C, SILENT_FRAMES + hold_drops, "LATE_COUNT, the silent half and the dropped halves");
+  // No ingress and no row traffic, so the chip's own scheduler sends
+  // nothing and column bank 0 is silent after two closes at COL_DEADLINE.
+  task automatic test_silent_bank0();
+    start();
+    col_flits_in = 0;
+    col_rx_frame_end.delete();
+    clear_waits();
+    for (int column = 0; column < 4; column++)
+      dead_row_source[column] = 1;
+    dead_row_frame = 0;
+    schedule_columns(0, BANK0_FRAMES, cycle);
+    wait_output(BANK0_FRAMES, (BANK0_FRAMES + 1) * FRAME_PERIOD + 2 * COL_DEADLINE + 2000,
+                "silent column bank 0");
+    wait_cycles(2 * round_trip + 60);
+    for (int frame = 0; frame < BANK0_FRAMES; frame++)
+      expect_close(frame, col_rx_frame_end[frame], frame < 2, 32, "silent column bank 0");
+    expect_back_to_back(2, BANK0_FRAMES - 1, "silent column bank 0");
+    $display("WAIT silent_column_bank0 %0d", longest_wait());
+    expect_no_timeout("silent column bank 0");
+    for (int link = 0; link < 6; link++)
+      if (tx_frames_seen[link] != 0)
+        fail($sformatf("silent column bank 0: %0d frames on transmit link %0d with no ingress",
+                       tx_frames_seen[link], link));
+    $display("hold drops %0d", hold_drops);
+    expect_register(8'h0E, 32'h40, "LINK_SILENT of column bank 0");
+    expect_register(8'h0C, BANK0_FRAMES + hold_drops, "LATE_COUNT, column bank 0 in each frame");
     expect_register(8'h0B, FRAME_WORDS * hold_drops, "DROP_COUNT of the frames dropped by the hold limit");
-    expect_register(8'h0A, SILENT_FRAMES, "FRAME_COUNT");
-    expect_register(8'h03, 0, "LINK_DOWN with a silent column neighbour");
-    expect_credits("silent column neighbour");
+    expect_register(8'h0A, BANK0_FRAMES, "FRAME_COUNT");
+    expect_register(8'h03, 0, "LINK_DOWN with no ingress");
+    expect_credits("silent column bank 0");
+  endtask
+
+  // ===========================================================================
+  // Closes at once of silent and disabled column banks
+  // ===========================================================================
+
+  localparam int AT_ONCE_TRIALS  = 6;
+  localparam int AT_ONCE_FIRST   = 1418;
+  localparam int DISABLED_FRAMES = 2;
+
+  // Column links 1 and 2 are silent, and in frame F column link 1 sends a
+  // header for frame F - 1 and column link 2 one for frame F, in the same
+  // cycle. The bank of column link 0 closes F about 1,426 cycles after the
+  // ingress took its last word, because its writer waits for the half that
+  // the packer holds, and that close has both silent banks closed at once.
+  // The sweep moves the two headers across it one cycle a step. The frame
+  // check of column link 2 shows whether the headers came before the close
+  // or after it, and the count of column link 1 must follow the same order.
+  task automatic test_silent_at_once();
+    int          frame = 0;
+    logic [31:0] dropped;
+    bit          before_seen = 0;
+    bit          after_seen = 0;
+
+    start();
+    hold_drops_counted = 0;
+
+    // headers of frames E - 1 and E at a close at once
+    for (int trial = 0; trial < AT_ONCE_TRIALS; trial++) begin
+      int offset = AT_ONCE_FIRST + trial;
+      int target = frame + 2;
+      bit after;
+      string side;
+      mute_column(1, frame, target);
+      mute_column(2, frame, target);
+      lenient_first = target;
+      lenient_last = target;
+      send_frames(frame, 3);
+      while (!last_payload_cycle.exists(target))
+        wait_cycles(1);
+      feed_column(1, target - 1, last_payload_cycle[target] + offset);
+      feed_column(2, target, last_payload_cycle[target] + offset);
+      drain(target + 1, "headers at a close at once");
+
+      read_register(8'h0B, dropped);
+      after = dropped == 2 * FRAME_WORDS;
+      side = after ? "after" : "before";
+      $display("headers at a close at once: offset %0d, frame %0d of column link 2 %s, so the headers came %s the close",
+               offset, target, after ? "dropped" : "written", side);
+      if (!after && dropped != FRAME_WORDS)
+        fail($sformatf("headers at a close at once: offset %0d, DROP_COUNT %0d, %0d or %0d expected",
+                       offset, dropped, FRAME_WORDS, 2 * FRAME_WORDS));
+      before_seen |= !after;
+      after_seen |= after;
+      expect_register(8'h0E, after ? 32'h10 : 32'h0,
+                      $sformatf("LINK_SILENT after headers %s the close at once, offset %0d", side, offset));
+
+      // both silent banks late in the two quiet frames, then one or both in frame F
+      expect_counts(after ? 6 : 5, int'(dropped), "headers at a close at once");
+      frame += 3;
+    end
+    if (!before_seen || !after_seen)
+      fail("headers at a close at once: every header came on one side of the close, the sweep missed it");
+
+    // A COL_DEADLINE of 0 has the counter reach it in the cycle in which the
+    // down banks are closed at once. Every column link is disabled and sends
+    // nothing, so column bank 0 alone starts the group, and no count moves.
+    // No column source is live, so the usual lower bound on COL_DEADLINE
+    // does not matter here.
+    for (int link = 0; link < 3; link++) begin
+      mute_column(link, frame, frame + DISABLED_FRAMES - 1);
+      disable_first[link + 3] = frame - 1;
+      disable_last[link + 3] = frame + DISABLED_FRAMES;
+    end
+    config_write(8'h06, 0);
+    config_write(8'h02, 32'h38);
+    send_frames(frame, DISABLED_FRAMES);
+    drain(frame + DISABLED_FRAMES, "column links disabled");
+    expect_back_to_back(frame, frame + DISABLED_FRAMES - 1, "column links disabled");
+    expect_register(8'h0E, 32'h10, "LINK_SILENT after closes at once with COL_DEADLINE at 0");
+    expect_counts(3 * DISABLED_FRAMES, 0, "column links disabled");
+    config_write(8'h02, 0);
+    config_write(8'h06, COL_DEADLINE);
+    frame += DISABLED_FRAMES;
+
+    for (int link = 0; link < 6; link++)
+      if (tx_frames_seen[link] != frame - (link >= 3 ? DISABLED_FRAMES : 0))
+        fail($sformatf("closes at once: %0d frames on transmit link %0d, %0d expected",
+                       tx_frames_seen[link], link, frame - (link >= 3 ? DISABLED_FRAMES : 0)));
+    expect_register(8'h06, COL_DEADLINE, "COL_DEADLINE restored");
+    expect_register(8'h0A, frame, "FRAME_COUNT");
+    expect_register(8'h03, 0, "LINK_DOWN with silent and disabled column links");
+    expect_credits("closes at once");
+    $display("hold drops %0d", hold_drops);
   endtask
 
   // ===========================================================================
@@ -1890,7 +2212,9 @@
   function automatic real test_watchdog_ns(string name);
     case (name)
       "workload", "dead_neighbour", "resync", "reset_phases",
-      "wake_idle", "silent_neighbour":                        return 400_000.0;
+      "wake_idle", "silent_bank0":                            return 400_000.0;
+      "silent_at_once":                                       return 1_200_000.0;
+      "silent_neighbour":                                     return 3_300_000.0;
       "round_trip":                                           return 600_000.0;
       default:                                                return 300_000.0;
     endcase
@@ -1914,7 +2238,13 @@
       "config_regs":      test_config_regs();
       "reset_traffic":    test_reset_traffic();
       "resync":           test_resync();
-      "silent_neighbour": test_silent_neighbour();
+      "silent_neighbour": begin
+                            test_silent_neighbour();
+                            test_silent_bank0();
+                            test_silent_at_once();
+                          end
+      "silent_bank0":     test_silent_bank0();
+      "silent_at_once":   test_silent_at_once();
       default:            fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/teak_tb_pkg.sv b/tb/teak_tb_pkg.sv
--- a/tb/teak_tb_pkg.sv
+++ b/tb/teak_tb_pkg.sv
@@ -133,6 +133,7 @@
   int          silent_last [6];
   int          disable_first [6];       // frames a disabled transmitter may drop,
   int          disable_last [6];        // and must drop strictly inside the range
+  int          col_send_as [int];       // frame a column neighbour heads frame * 8 + link with, or NO_FRAME
 
   // ===========================================================================
   // Neighbour feed
@@ -178,6 +179,7 @@
     row_kept.delete();
     remote_kept.delete();
     column_kept.delete();
+    col_send_as.delete();
     hold_dropped.delete();
     hold_drops = 0;
     header_credit.delete();
