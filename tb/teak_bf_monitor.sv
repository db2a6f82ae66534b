// =============================================================================
// teak_bf_monitor.sv    Checker of the beamformer output
// =============================================================================

module teak_bf_monitor
  import teak_tb_pkg::*;
(
  input  logic         bf_clk,
  input  logic [127:0] bf_data,
  input  logic         bf_valid
);

  // ===========================================================================
  // bf_clk waveform
  // ===========================================================================

  realtime last_rise = -1.0;

  always @(posedge bf_clk) begin
    if (last_rise >= 0.0 && $realtime - last_rise < 4.0 * period_ns - 0.01)
      fail($sformatf("bf_clk period of %0.3f ns", $realtime - last_rise));
    last_rise = $realtime;
    bf_rises++;
  end

  always @(negedge bf_clk) begin
    if (last_rise >= 0.0 && ($realtime - last_rise > period_ns / 2.0 + 0.01 ||
                             $realtime - last_rise < period_ns / 2.0 - 0.01))
      fail($sformatf("bf_clk high for %0.3f ns", $realtime - last_rise));
  end

  // ===========================================================================
  // Words
  // ===========================================================================

  int          word_index;              // data words of the current frame
  int          frame;
  logic [15:0] flags;
  bit          zero_seen [16];

  task automatic take_header(logic [127:0] word);
    logic [127:0] expected;
    frame = int'(word[15:0]);
    flags = word[47:32];
    if (frame != out_frame)
      fail($sformatf("output frame %0d, %0d expected", frame, out_frame));
    resolve_hold(frame, word);
    expected = out_header(frame);
    if (lenient(frame)) begin
      expected[47:32] = word[47:32];
    end
    if (word != expected)
      fail($sformatf("output header %032h, %032h expected", word, expected));
    if (logging)
      bf_log.push_back(word);
    header_slot[frame] = out_slot;
    header_time[frame] = $realtime;
    for (int source = 0; source < 16; source++)
      zero_seen[source] = 0;
    word_index = 0;
    in_frame = 1;
  endtask

  task automatic take_data(logic [127:0] word);
    int source_col = word_index / SEGMENT;
    int group = word_index % SEGMENT;
    if (logging)
      bf_log.push_back(word);
    for (int lane = 0; lane < 4; lane++) begin
      int source = 4 * wrap4(chip_row + lane) + source_col;
      logic [31:0] got = word[32 * lane +: 32];
      logic [31:0] expected = out_word(frame, lane, word_index);
      if (lenient(frame)) begin
        if (got == 0 && !flags[source])
          fail($sformatf("output frame %0d word %0d lane %0d is zero, source %0d not flagged",
                         frame, word_index, lane, source));
        else if (got == 0)
          zero_seen[source] = 1;
        else if (zero_seen[source] || got != expected)
          fail($sformatf("output frame %0d word %0d lane %0d is %08h, %08h or a zero fill expected",
                         frame, word_index, lane, got, expected));
      end else begin
        if (group >= out_present(frame, lane, source_col))
          expected = '0;
        if (got != expected)
          fail($sformatf("output frame %0d word %0d lane %0d is %08h, %08h expected",
                         frame, word_index, lane, got, expected));
      end
    end
    word_index++;
    if (word_index == FRAME_WORDS) begin
      in_frame = 0;
      out_frames_seen++;
      out_frame = frame + 1;
    end
  endtask

  task automatic take_response(logic [127:0] word);
    response_t expected;
    if (word[123:40] != 0)
      fail($sformatf("read response %032h has bits set in its zero field", word));
    if (response_expect.size() == 0) begin
      fail($sformatf("read response %032h with no read outstanding", word));
      return;
    end
    expected = response_expect.pop_front();
    if (word[39:32] != expected.address)
      fail($sformatf("read response for address %02h, %02h expected", word[39:32], expected.address));
    else if ((word[31:0] & expected.mask) != (expected.value & expected.mask))
      fail($sformatf("register %02h reads %08h, %08h expected (mask %08h)",
                     expected.address, word[31:0], expected.value, expected.mask));
    response_data.push_back(word[31:0]);
    response_time.push_back($realtime);
    response_slot.push_back(out_slot);
  endtask

  // Outputs change after a rising edge of bf_clk and are taken by the
  // beamformer at the next one, so they are read while bf_clk is low.
  // A reset can pass between two samples, so it is noticed by its count.
  int resets_seen;

  always @(negedge bf_clk) begin
    if (in_reset || resets_seen != reset_count) begin
      in_frame = 0;
      resets_seen = reset_count;
    end else begin
      out_slot++;
      if (bf_valid) begin
        out_valid_slots++;
        if (in_frame)
          take_data(bf_data);
        else if (bf_data[127:124] == 4'h1)
          take_header(bf_data);
        else if (bf_data[127:124] == 4'h3)
          take_response(bf_data);
        else
          fail($sformatf("output word %032h outside a frame", bf_data));
      end else if (in_frame) begin
        fail($sformatf("gap after word %0d of output frame %0d", word_index, frame));
        in_frame = 0;
      end
    end
  end

endmodule
