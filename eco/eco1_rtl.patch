diff -ruN a/rtl/teak_bank_writer.sv b/rtl/teak_bank_writer.sv
--- a/rtl/teak_bank_writer.sv
+++ b/rtl/teak_bank_writer.sv
@@ -34,6 +34,7 @@
 
   output logic            drop_event,
   output logic            late_event,
+  output logic            header_in_step,
   output logic            busy
 );
 
@@ -74,6 +75,7 @@
   logic        current_free;
   logic        header_match;
   logic        header_early;
+  logic        header_previous;
   logic        complete_close;
   logic        force_effective;
   logic        resolve;
@@ -87,6 +89,7 @@
   assign current_free    = !owner[current_half];
   assign header_match    = header[15:0] == expected;
   assign header_early    = header[15:0] == expected_next;
+  assign header_previous = header[15:0] + 16'd1 == expected;
   assign complete_close  = payload_write && current_count == 9'd255;
 
   // Every close lands on the current half, because a half that the reader
@@ -108,6 +111,10 @@
   assign drop_frame      = resolve && !header_match && !header_early;
   assign close           = complete_close || force_effective || early_close;
 
+  // A header for frame E - 1, E or E + 1 clears the silent count of a column
+  // bank. Like the frame check, it waits while a close is applied.
+  assign header_in_step  = resolve && (header_match || header_early || header_previous);
+
   // --------------------------------------------------------------------------
   // Control state
   // --------------------------------------------------------------------------
diff -ruN a/rtl/teak_config.sv b/rtl/teak_config.sv
--- a/rtl/teak_config.sv
+++ b/rtl/teak_config.sv
@@ -26,6 +26,7 @@
   input  logic            packer_busy,
   input  logic [5:0]      credits_granted,
   input  logic [5:0]      link_down,
+  input  logic [3:0]      link_silent,
   input  logic [5:0][7:0] credit_count,
   input  logic [15:0]     next_frame,
 
@@ -65,9 +66,10 @@
   localparam logic [7:0]  ADDR_DROP_COUNT   = 8'h0b;
   localparam logic [7:0]  ADDR_LATE_COUNT   = 8'h0c;
   localparam logic [7:0]  ADDR_ERR_COUNT    = 8'h0d;
+  localparam logic [7:0]  ADDR_LINK_SILENT  = 8'h0e;
   localparam logic [7:0]  ADDR_TX_CREDIT0   = 8'h10;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5443_0105;
+  localparam logic [31:0] ID_VALUE          = 32'h5443_0106;
 
   // --------------------------------------------------------------------------
   // Request handshake
@@ -315,6 +317,7 @@
       ADDR_DROP_COUNT:          read_value = counter[1];
       ADDR_LATE_COUNT:          read_value = counter[2];
       ADDR_ERR_COUNT:           read_value = counter[3];
+      ADDR_LINK_SILENT:         read_value = {25'd0, link_silent[0], link_silent[3:1], 3'd0};
       ADDR_TX_CREDIT0 + 8'd0:   read_value = {24'd0, credit_count[0]};
       ADDR_TX_CREDIT0 + 8'd1:   read_value = {24'd0, credit_count[1]};
       ADDR_TX_CREDIT0 + 8'd2:   read_value = {24'd0, credit_count[2]};
diff -ruN a/rtl/teak_credit_deadline.sv b/rtl/teak_credit_deadline.sv
--- a/rtl/teak_credit_deadline.sv
+++ b/rtl/teak_credit_deadline.sv
@@ -7,6 +7,7 @@
   input  logic                 clk_gated,
   input  logic                 rst,
   input  logic                 scan_en,
+  input  logic                 half_tick,
 
   input  logic [2:0]           row_tx_credit,
   input  logic [2:0]           col_tx_credit,
@@ -31,7 +32,9 @@
   input  logic [3:0][1:0]      row_closed,
   input  logic [3:0][1:0]      col_closed,
   output logic [3:0]           row_force,
-  output logic [3:0]           col_force
+  output logic [3:0]           col_force,
+  input  logic [3:0]           col_header,
+  output logic [3:0]           col_silent
 );
 
   // --------------------------------------------------------------------------
@@ -191,7 +194,7 @@
   assign deadline       = {col_deadline, row_deadline};
   assign closed         = {col_closed, row_closed};
   assign bank_down[0]   = {link_down[2:0] | link_disable[2:0], 1'b0};
-  assign bank_down[1]   = {link_down[5:3] | link_disable[5:3], 1'b0};
+  assign bank_down[1]   = {link_down[5:3] | link_disable[5:3], 1'b0} | col_silent;
   assign row_force      = force_close[0];
   assign col_force      = force_close[1];
   assign row_force_half = force_half[0];
@@ -258,6 +261,35 @@
       end
     end
 
+    // Silent count of each column bank. A header is sampled in the cycle that
+    // ends on its clk_half edge, and it wins over a deadline close in the same
+    // cycle. A silent bank counts as down, which stops the count at 2.
+    if (group == 1) begin : g_silent
+      logic            expired_last;
+      logic            expiry;
+      logic [3:0][1:0] silent_count;
+
+      assign expiry = expired && !expired_last;
+
+      always_ff @(posedge clk_gated) begin
+        if (rst) begin
+          expired_last <= 1'b0;
+          silent_count <= '0;
+        end else begin
+          expired_last <= expired;
+          for (int j = 0; j < 4; j++) begin
+            if (half_tick && col_header[j]) begin
+              silent_count[j] <= 2'd0;
+            end else if (expiry && !target_closed[j] && !bank_down[group][j]) begin
+              silent_count[j] <= silent_count[j] + 2'd1;
+            end
+          end
+        end
+      end
+
+      assign col_silent = {silent_count[3][1], silent_count[2][1], silent_count[1][1], silent_count[0][1]};
+    end
+
     teak_clock_gate u_gate_deadline (
       .clk         (clk_gated),
       .enable      (rst || start || (running && remaining != 16'd0)),
diff -ruN a/rtl/teak_ct.sv b/rtl/teak_ct.sv
--- a/rtl/teak_ct.sv
+++ b/rtl/teak_ct.sv
@@ -150,6 +150,8 @@
   logic [7:0]            writer_busy;
   logic [3:0]            row_force;
   logic [3:0]            col_force;
+  logic [3:0]            col_header;
+  logic [3:0]            col_silent;
 
   // readers
   logic                  row_read_half;
@@ -527,6 +529,7 @@
     .write_data     (write_data[0]),
     .drop_event     (drop_event[0]),
     .late_event     (late_event[0]),
+    .header_in_step (),
     .busy           (writer_busy[0])
   );
 
@@ -567,6 +570,7 @@
     .write_data     (write_data[1]),
     .drop_event     (drop_event[1]),
     .late_event     (late_event[1]),
+    .header_in_step (),
     .busy           (writer_busy[1])
   );
 
@@ -607,6 +611,7 @@
     .write_data     (write_data[2]),
     .drop_event     (drop_event[2]),
     .late_event     (late_event[2]),
+    .header_in_step (),
     .busy           (writer_busy[2])
   );
 
@@ -647,6 +652,7 @@
     .write_data     (write_data[3]),
     .drop_event     (drop_event[3]),
     .late_event     (late_event[3]),
+    .header_in_step (),
     .busy           (writer_busy[3])
   );
 
@@ -688,6 +694,7 @@
     .write_data     (write_data[4]),
     .drop_event     (drop_event[4]),
     .late_event     (late_event[4]),
+    .header_in_step (col_header[0]),
     .busy           (writer_busy[4])
   );
 
@@ -728,6 +735,7 @@
     .write_data     (write_data[5]),
     .drop_event     (drop_event[5]),
     .late_event     (late_event[5]),
+    .header_in_step (col_header[1]),
     .busy           (writer_busy[5])
   );
 
@@ -768,6 +776,7 @@
     .write_data     (write_data[6]),
     .drop_event     (drop_event[6]),
     .late_event     (late_event[6]),
+    .header_in_step (col_header[2]),
     .busy           (writer_busy[6])
   );
 
@@ -808,6 +817,7 @@
     .write_data     (write_data[7]),
     .drop_event     (drop_event[7]),
     .late_event     (late_event[7]),
+    .header_in_step (col_header[3]),
     .busy           (writer_busy[7])
   );
 
@@ -890,6 +900,7 @@
     .clk_gated      (clk_gated),
     .rst            (rst_root),
     .scan_en        (scan_en),
+    .half_tick      (half_tick),
     .row_tx_credit  (row_tx_credit),
     .col_tx_credit  (col_tx_credit),
     .flit_sent      (flit_sent),
@@ -911,7 +922,9 @@
     .row_closed     (half_closed[3:0]),
     .col_closed     (half_closed[7:4]),
     .row_force      (row_force),
-    .col_force      (col_force)
+    .col_force      (col_force),
+    .col_header     (col_header),
+    .col_silent     (col_silent)
   );
 
   // --------------------------------------------------------------------------
@@ -938,6 +951,7 @@
     .packer_busy      (packer_busy),
     .credits_granted  (credits_granted),
     .link_down        (link_down),
+    .link_silent      (col_silent),
     .credit_count     (credit_count),
     .next_frame       (next_frame),
     .chip_pos         (chip_pos),
diff -ruN a/model/Makefile b/model/Makefile
--- a/model/Makefile
+++ b/model/Makefile
@@ -13,7 +13,7 @@
 LDLIBS      := -lpthread
 
 PASSING := link bank
-FAILING := link-lone-rx link-lone-tx link-wide-skew bank-complete-close
+FAILING := link-lone-rx link-lone-tx link-wide-skew bank-complete-close bank-silent-waited
 
 .PHONY: all clean $(PASSING) $(FAILING)
 
@@ -49,6 +49,10 @@
 bank-complete-close: SWITCH := s/DEADLINE_START *: ANY_CLOSE;/DEADLINE_START : COMPLETE_CLOSE;/
 bank-complete-close: EXPECT := liveness property "reader finishes frames" violated
 
+bank-silent-waited:  MODEL  := bank.m
+bank-silent-waited:  SWITCH := s/SILENT_CLOSE *: CLOSED_AT_ONCE;/SILENT_CLOSE : WAITED_FOR;/
+bank-silent-waited:  EXPECT := invariant "silent bank closed at once" failed
+
 # ===========================================================================
 # Generate, compile and run
 # ===========================================================================
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,15 +7,18 @@
 message that arrives in a state that does not expect it is an error, and the
 credit count must be conserved and return home. ``bank.m`` models the bank
 writers, the deadline unit and the reader of one bank group cycle by cycle,
-with the expected frame, half owners, counts, deadline counter and down-link
-rule. The counter times the oldest frame that is not closed in every bank of
-the group. Once the reader's frame is closed everywhere the counter moves on
-to the next frame and keeps running when the reader releases its own, so a
-late close can fall on the next frame while the reader is still busy. The
-model checks that the writer and the reader never touch the same half, that
-every word read belongs to its frame and address or is zero-filled, that the
-counter runs only for a frame that some bank has closed, and that every frame
-is eventually read.
+with the expected frame, half owners, counts, deadline counter, down-link rule
+and the silent count of a column bank, which a header for frame E - 1, E or
+E + 1 clears and which makes the bank count as down after two closes by the
+deadline.
+The counter times the oldest frame that is not closed in every bank of the
+group. Once the reader's frame is closed everywhere the counter moves on to the
+next frame and keeps running when the reader releases its own, so a late close
+can fall on the next frame while the reader is still busy. The model checks
+that the writer and the reader never touch the same half, that every word read
+belongs to its frame and address or is zero-filled, that the counter runs only
+for a frame that some bank has closed, that a silent bank is closed as soon as
+the counter runs, and that every frame is eventually read.
 
 Run ``make model`` from the top, or ``make -C model``. Each model is translated
 to C, compiled with ``-O2 -mcx16`` and run on up to four threads with a limit of
@@ -25,7 +28,7 @@
 buffer of two flits, frames of three flits or two words, two banks in a group,
 and frame numbers modulo 4. Timing constants are scaled to match.
 
-The configurations below are run. The last four are expected to fail, and
+The configurations below are run. The last five are expected to fail, and
 the target fails if they pass or fail with another message.
 
 =====================  ========================================================
@@ -37,6 +40,7 @@
 link-lone-tx           transmitter reset alone, breaks credit conservation
 link-wide-skew         release skew beyond the bound, loses a credit
 bank-complete-close    counter started only by a complete close, deadlocks
+bank-silent-waited     silent bank waited for like a live one
 =====================  ========================================================
 
 The models leave out the flit pairing in the receiver, the column header and
diff -ruN a/model/bank.m b/model/bank.m
--- a/model/bank.m
+++ b/model/bank.m
@@ -13,6 +13,12 @@
   ANY_CLOSE         : 1;
   DEADLINE_START    : ANY_CLOSE;
 
+  -- silent count, kept by the column group
+  WAITED_FOR        : 0;
+  CLOSED_AT_ONCE    : 1;
+  SILENT_CLOSE      : CLOSED_AT_ONCE;
+  SILENT_CLOSES     : 2;
+
   -- sizes
   BANKS             : 2;
   WORDS             : 2;
@@ -59,6 +65,7 @@
 
   -- deadline unit
   link_down   : array [Bank] of boolean;
+  silent      : array [Bank] of 0..SILENT_CLOSES;
   ahead       : boolean;
   started     : boolean;
   counter     : 0..DEADLINE;
@@ -83,6 +90,16 @@
   return (f + 1) % 4;
 end;
 
+function predecessor(f : Frame) : Frame;
+begin
+  return (f + 3) % 4;
+end;
+
+function is_silent(b : Bank) : boolean;
+begin
+  return silent[b] = SILENT_CLOSES;
+end;
+
 -- Bank b reads its words in a rotated order, as the scheduler does on its
 -- diagonal, so that read and write orders differ.
 function read_address(b : Bank; step : Address) : Address;
@@ -156,6 +173,7 @@
     writer[b].mode := EXPECT_HEADER;
 
     link_down[b] := false;
+    silent[b] := 0;
   end;
   ahead := false;
   started := false;
@@ -232,6 +250,8 @@
   var
     old          : array [Bank] of Writer;
     force_close  : array [Bank] of boolean;
+    expiry_close : array [Bank] of boolean;
+    header_clear : array [Bank] of boolean;
     any_complete : boolean;
     any_closed   : boolean;
     all_closed   : boolean;
@@ -261,6 +281,8 @@
     reader_ready := true;
     for b : Bank do
       force_close[b] := false;
+      expiry_close[b] := false;
+      header_clear[b] := false;
       if closed_complete(b, timed) then
         any_complete := true;
       end;
@@ -273,9 +295,12 @@
         reader_ready := false;
       end;
       if started & !closed(b, timed) then
-        if link_down[b] | counter = DEADLINE then
+        if link_down[b] | (SILENT_CLOSE = CLOSED_AT_ONCE & is_silent(b)) | counter = DEADLINE then
           force_close[b] := true;
         end;
+        if counter = DEADLINE & !link_down[b] & !is_silent(b) then
+          expiry_close[b] := true;
+        end;
       end;
     end;
 
@@ -287,6 +312,15 @@
           if !source[b].first then
             error "payload word without its header";
           end;
+          -- A close at the same edge comes first, and the header is then
+          -- checked against the advanced expected frame.
+          if force_close[b] & e = timed then
+            close_half(writer[b], timed);
+            e := writer[b].expected;
+          end;
+          if source[b].frame = predecessor(e) | source[b].frame = e | source[b].frame = successor(e) then
+            header_clear[b] := true;
+          end;
           if source[b].frame = successor(e)
              & writer[b].owner[half_of(e)] = WRITER then
             close_half(writer[b], e);
@@ -360,6 +394,15 @@
       end;
     end;
 
+    -- A header wins over a deadline close in the same cycle.
+    for b : Bank do
+      if header_clear[b] then
+        silent[b] := 0;
+      elsif expiry_close[b] then
+        silent[b] := silent[b] + 1;
+      end;
+    end;
+
     if DEADLINE_START = ANY_CLOSE then
       any_complete := any_closed;
     end;
@@ -454,6 +497,11 @@
 invariant "counter runs only for a closed frame"
   started -> exists b : Bank do closed(b, timed_frame()) end;
 
+invariant "silent bank closed at once"
+  forall b : Bank do
+    started & counter > 0 & is_silent(b) -> closed(b, timed_frame())
+  end;
+
 invariant "next frame timed only once the reader's frame is closed"
   ahead -> reader_mode != READER_IDLE
            & forall b : Bank do closed(b, next_frame) end;
diff -ruN a/model/teak_ct.py b/model/teak_ct.py
--- a/model/teak_ct.py
+++ b/model/teak_ct.py
@@ -31,9 +31,12 @@
 DROP_COUNT = 0x0B
 LATE_COUNT = 0x0C
 ERR_COUNT = 0x0D
+LINK_SILENT = 0x0E
 TX_CREDIT0 = 0x10
 
-ID_VALUE = 0x54430105
+ID_VALUE = 0x54430106
+
+SILENT_CLOSES = 2
 
 RESET_VALUES = {
     CHIP_POS: 0,
@@ -143,6 +146,17 @@
         self.halves = {}
         self.current = None
         self.dropping = False
+        self.silent_count = 0
+
+    @property
+    def silent(self):
+        return self.silent_count >= SILENT_CLOSES
+
+    def deadline_close(self, frame):
+        """Close by COL_DEADLINE of a bank that is neither closed nor down."""
+        if self.column and not self.half(frame).closed:
+            self.silent_count += 1
+        self.close(frame, True)
 
     def half(self, frame):
         if frame not in self.halves:
@@ -163,6 +177,8 @@
     def push(self, word, first):
         if first:
             frame = word & MASK16
+            if self.column and frame in {(self.expected + step) & MASK16 for step in (-1, 0, 1)}:
+                self.silent_count = 0
             if frame == (self.expected + 1) & MASK16:
                 self.close(self.expected, True)
             if frame == self.expected:
@@ -298,6 +314,9 @@
             return self.registers[address]
         if address == LINK_DOWN:
             return self.link_down
+        if address == LINK_SILENT:
+            silent = [writer.silent for writer in self.col_writers]
+            return (int(silent[0]) << 6) | sum(int(silent[bank]) << (2 + bank) for bank in range(1, 4))
         if address == FRAME_NEXT:
             return self.packer_next
         if address == STATUS:
@@ -414,6 +433,15 @@
     def link_timeout(self, link):
         self.link_down |= 1 << link
 
+    def column_down(self, bank):
+        """Column bank closed at once: its link down or disabled, or the bank silent."""
+        if self.col_writers[bank].silent:
+            return True
+        if bank == 0:
+            return False
+        link = 3 + bank - 1
+        return bool((self.registers[LINK_DISABLE] >> link) & 1 or (self.link_down >> link) & 1)
+
     def credit_in(self, link, count):
         self.tx_credit[link] += count
 
@@ -455,8 +483,12 @@
     def close_col_group(self):
         """Column deadline, then one output frame of 257 words."""
         frame = self.packer_next
-        for writer in self.col_writers:
-            writer.close(frame, True)
+        down = [self.column_down(bank) for bank in range(4)]
+        for bank, writer in enumerate(self.col_writers):
+            if down[bank]:
+                writer.close(frame, True)
+            else:
+                writer.deadline_close(frame)
         row, col = self.position()
         late = 0
         for bank, writer in enumerate(self.col_writers):
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -140,7 +140,7 @@
 
 def test_register_reset_values():
     chip = model.TeakCT()
-    assert chip.register(model.ID) == 0x5443_0105
+    assert chip.register(model.ID) == 0x5443_0106
     assert chip.register(model.LINK_TIMEOUT) == 1028
     assert chip.register(model.ROW_DEADLINE) == 256
     assert chip.register(model.COL_DEADLINE) == 1400
@@ -154,7 +154,7 @@
     chip.ingress(model.write_packet(model.ID, 0))
     chip.ingress([0x4000_0000, 0, 0, 0, 0xF000_0000, 0, 0, 0])
     assert chip.register(model.LINK_DISABLE) == 0x3F
-    assert chip.register(model.ID) == 0x5443_0105
+    assert chip.register(model.ID) == 0x5443_0106
     assert chip.register(model.ERR_COUNT) == 2
     chip.ingress(model.write_packet(model.ERR_COUNT, 0x1234))
     assert chip.register(model.ERR_COUNT) == 0
@@ -185,6 +185,128 @@
     assert forced == [False, False, True, True]
 
 
+# ----------------------------------------------------------------------------
+# Silent column source
+# ----------------------------------------------------------------------------
+
+SEGMENT_SOURCES = 0xE4
+
+
+def column_frame(frame):
+    return [(frame & 0xFFFF) | (SEGMENT_SOURCES << 16)] + [0x200 + n for n in range(256)]
+
+
+def column_frames(chip, frame, banks):
+    for bank in banks:
+        model.TeakCT.push_stream(chip.col_writers[bank], column_frame(frame))
+    chip.close_col_group()
+
+
+def test_silent_after_two_deadline_closes():
+    chip = positioned_chip()
+    column_frames(chip, 0, (0, 2, 3))
+    assert chip.col_writers[1].silent_count == 1
+    assert chip.register(model.LINK_SILENT) == 0
+    column_frames(chip, 1, (0, 2, 3))
+    assert chip.register(model.LINK_SILENT) == 1 << 3
+    # closed at once from the third frame, which leaves the count at 2
+    column_frames(chip, 2, (0, 2, 3))
+    assert chip.col_writers[1].silent_count == 2
+    assert chip.register(model.LATE_COUNT) == 3
+    # complete closes leave the live banks at 0
+    assert [chip.col_writers[bank].silent_count for bank in (0, 2, 3)] == [0, 0, 0]
+    assert chip.register(model.LINK_DOWN) == 0
+
+
+def test_down_close_leaves_the_count():
+    chip = positioned_chip()
+    column_frames(chip, 0, (0, 1, 3))
+    assert chip.col_writers[2].silent_count == 1
+    chip.ingress(model.write_packet(model.LINK_DISABLE, 1 << 4))
+    column_frames(chip, 1, (0, 1, 3))
+    column_frames(chip, 2, (0, 1, 3))
+    assert chip.col_writers[2].silent_count == 1
+    assert chip.register(model.LINK_SILENT) == 0
+
+
+def test_own_column_bank_falls_silent():
+    chip = positioned_chip()
+    column_frames(chip, 0, (1, 2, 3))
+    column_frames(chip, 1, (1, 2, 3))
+    assert chip.register(model.LINK_SILENT) == 1 << 6
+
+
+def silenced_chip():
+    chip = positioned_chip()
+    column_frames(chip, 0, (0, 2, 3))
+    column_frames(chip, 1, (0, 2, 3))
+    assert chip.col_writers[1].silent
+    return chip
+
+
+def test_header_out_of_step_keeps_the_silence():
+    chip = silenced_chip()
+    writer = chip.col_writers[1]
+    assert writer.expected == 2
+    model.TeakCT.push_stream(writer, column_frame(4))
+    assert writer.silent
+    assert chip.register(model.DROP_COUNT) == 256
+    model.TeakCT.push_stream(writer, column_frame(0))
+    assert writer.silent
+    assert chip.register(model.LINK_SILENT) == 1 << 3
+
+
+def test_header_in_step_ends_the_silence():
+    for step, written in ((-1, False), (0, True), (1, True)):
+        chip = silenced_chip()
+        writer = chip.col_writers[1]
+        frame = writer.expected + step
+        model.TeakCT.push_stream(writer, column_frame(frame))
+        assert not writer.silent
+        assert chip.register(model.LINK_SILENT) == 0
+        # frame E - 1 is dropped, and E or E + 1 is written
+        assert (chip.register(model.DROP_COUNT) == 0) == written
+        assert writer.half(frame).closed == written
+
+
+def test_count_of_one_cleared_by_the_next_header():
+    chip = positioned_chip()
+    column_frames(chip, 0, (0, 2, 3))
+    column_frames(chip, 1, (0, 1, 2, 3))
+    assert chip.col_writers[1].silent_count == 0
+    column_frames(chip, 2, (0, 2, 3))
+    assert not chip.col_writers[1].silent
+
+
+def test_header_before_frame_zero_clears_the_count():
+    chip = positioned_chip()
+    writer = chip.col_writers[1]
+    writer.silent_count = 2
+    model.TeakCT.push_stream(writer, column_frame(0xFFFF))
+    assert writer.silent_count == 0
+    assert chip.register(model.DROP_COUNT) == 256
+
+
+def test_header_while_disabled_ends_the_silence():
+    chip = silenced_chip()
+    chip.ingress(model.write_packet(model.LINK_DISABLE, 1 << 3))
+    column_frames(chip, 2, (0, 2, 3))
+    assert chip.col_writers[1].silent
+    column_frames(chip, 3, (0, 1, 2, 3))
+    assert not chip.col_writers[1].silent
+    chip.ingress(model.write_packet(model.LINK_DISABLE, 0))
+    column_frames(chip, 4, (0, 2, 3))
+    assert chip.col_writers[1].silent_count == 1
+
+
+def test_silence_outlasts_the_disable_without_a_header():
+    chip = silenced_chip()
+    chip.ingress(model.write_packet(model.LINK_DISABLE, 1 << 3))
+    column_frames(chip, 2, (0, 2, 3))
+    chip.ingress(model.write_packet(model.LINK_DISABLE, 0))
+    assert chip.register(model.LINK_SILENT) == 1 << 3
+
+
 def test_vectors_are_current():
     result = subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), "--check"],
                             capture_output=True, text=True)
