// =============================================================================
// teak_tb_pkg.sv    Common state and expected data of the testbench
// =============================================================================

package teak_tb_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int FRAME_PERIOD = 1028;
  localparam int FRAME_WORDS  = 256;
  localparam int SEGMENT      = 64;
  localparam int RX_DEPTH     = 64;     // the dut's receive buffer, default of its parameter
  localparam int POOL         = 32;     // receive buffer of a neighbour chip
  localparam int LINK_TIMEOUT = 1028;   // reset values of the registers
  localparam int COL_DEADLINE = 1400;
  localparam int NO_FRAME     = -1;
  localparam int HOLD_LIMIT   = LINK_TIMEOUT - 32;

  // ===========================================================================
  // Run state
  // ===========================================================================

  int unsigned failures;
  longint      cycle;
  real         period_ns     = 13.333;
  int          chip_row      = 2;
  int          chip_col      = 1;
  int          round_trip    = 16;
  int          row_delay     = 6;       // neighbour row word after our ingress word
  int          col_delay     = 24;      // neighbour column frame after our ingress frame
  bit          in_reset      = 1;
  longint      release_cycle = 0;       // cycle in which rst_n rose
  longint      reset_fall_cycle = 0;    // cycle in which rst_n fell
  int          reset_count;

  // neighbour reset release relative to ours, in cycles
  int          skew [6];

  // ===========================================================================
  // Neighbour traffic and checking state
  // ===========================================================================

  typedef struct {
    logic [31:0] word;
    longint      ready;
  } feed_word_t;

  // Ring buffers, because Verilator loses entries of an array of queues
  // indexed in a loop.
  localparam int FEED_SIZE = 8192;
  feed_word_t  feed_buffer [6][FEED_SIZE];  // words each neighbour sends to the dut
  int          feed_head [6];
  int          feed_tail [6];
  int          neighbour_credit [6];    // credits a neighbour holds from the dut
  int          neighbour_wait_max [6];  // longest wait of a neighbour with a word and no credit
  bit          dead [6];                // neighbour neither sends nor returns credits
  bit          hold_credits [6];        // neighbour keeps its credits back for now
  int          tx_frame [6];            // next frame expected on a column transmit link
  int          ingress_frames [$];      // data frames taken by the ingress, in order
  int          row_frame_index [3];     // next of them on each row transmit link
  int          tx_frames_seen [6];
  int          initial_credits [6];     // initial credits seen from the dut receiver
  longint      first_credit_cycle [6];
  bit          measure_latency;
  int          latency_max;
  int          latency_count;
  int          initial_pool [6];        // initial credits a neighbour returns
  longint      extra_pulse [6];         // cycle of one extra credit pulse, or -1
  int          early_flits [6];         // flits sent without credit just after reset
  int          withhold_from [6];       // credits of flits from this count on are kept back
  int          credit_spacing [6];      // fewest cycles between credits of a neighbour
  longint      last_tx_flit [6];        // cycle of the latest flit from the dut
  bit          release_withheld [6];
  int          withheld [6];
  int          flits_to_dut [6];
  int          credits_from_dut [6];    // credit pulses the neighbour counted, initial ones included
  int          flits_from_dut [6];

  // output stream
  int          out_frame;               // next frame expected on bf_data
  int          out_frames_seen;
  longint      out_slot;                // bf_clk periods seen
  longint      out_valid_slots;
  longint      header_slot [int];
  real         header_time [int];
  bit          in_frame;
  longint      bf_rises;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] mask;                  // bits that must match
  } response_t;

  response_t   response_expect [$];
  logic [31:0] response_data [$];
  real         response_time [$];
  longint      response_slot [$];

  // words kept for the comparison with the reference model
  bit          logging;
  logic [127:0] bf_log [$];
  localparam int LOG_WORDS = 12 * (FRAME_WORDS + 1);
  logic [31:0] tx_log [6][LOG_WORDS];
  int          tx_log_count [6];

  // ingress
  longint      in_header_cycle [int];
  longint      in_words;
  longint      in_word_at_header [int];

  // ===========================================================================
  // Lateness of the current scenario
  // ===========================================================================

  // Keys are frame * 8 + source column, or frame * 8 + link.
  int          row_kept [int];          // words our row bank kept of a source column
  int          remote_kept [int];       // same, reported in a column neighbour's header
  int          column_kept [int];       // words a column bank kept of its link frame
  bit          dead_row_source [4];     // source columns behind dead row links
  int          dead_row_frame;
  int          dead_col_link = -1;      // column link whose neighbour is dead
  int          dead_col_frame;
  int          lenient_first = -1;      // frames whose lateness is not known exactly
  int          lenient_last  = -1;
  bit          hold_dropped [int];      // column frames dropped by the hold limit
  int          hold_drops;
  int          hold_wait [int];         // credit waits that ended at the hold limit
  real         header_credit [int];     // time of the credit of the last header flit
  int          silent_first [6];        // frames a neighbour never sends
  int          silent_last [6];
  int          disable_first [6];       // frames a disabled transmitter may drop,
  int          disable_last [6];        // and must drop strictly inside the range

  // ===========================================================================
  // Neighbour feed
  // ===========================================================================

  function automatic int feed_size(int link);
    return feed_tail[link] - feed_head[link];
  endfunction

  function automatic void feed_push(int link, feed_word_t entry);
    if (feed_size(link) >= FEED_SIZE) begin
      $display("BENCH FAIL feed of link %0d overflows", link);
      failures++;
      return;
    end
    feed_buffer[link][feed_tail[link] % FEED_SIZE] = entry;
    feed_tail[link]++;
  endfunction

  function automatic feed_word_t feed_front(int link);
    return feed_buffer[link][feed_head[link] % FEED_SIZE];
  endfunction

  function automatic void feed_pop(int link);
    feed_head[link]++;
  endfunction

  function automatic void feed_clear(int link);
    feed_head[link] = feed_tail[link];
  endfunction

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void reset_scenario();
    row_kept.delete();
    remote_kept.delete();
    column_kept.delete();
    hold_dropped.delete();
    hold_drops = 0;
    header_credit.delete();
    hold_wait.delete();
    for (int column = 0; column < 4; column++)
      dead_row_source[column] = 0;
    dead_col_link   = -1;
    lenient_first   = -1;
    lenient_last    = -1;
    for (int link = 0; link < 6; link++) begin
      silent_first[link]  = -1;
      silent_last[link]   = -1;
      disable_first[link] = -1;
      disable_last[link]  = -1;
    end
  endfunction

  // ===========================================================================
  // Samples
  // ===========================================================================

  // Same hash as sample() of the reference model, with salt 0. It never
  // returns zero, so a zero word is always a filled one.
  function automatic logic [31:0] sample(int row, int col, int frame, int slice, int group);
    logic [31:0] value;
    value = 32'(row * 4 + col) * 32'h9E3779B1;
    value = value + 32'(frame & 16'hFFFF) * 32'h85EBCA77;
    value = value + 32'(slice) * 32'hC2B2AE3D;
    value = value + 32'(group) * 32'h27D4EB2F;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return (value == 0) ? 32'd1 : value;
  endfunction

  function automatic int wrap4(int value);
    return ((value % 4) + 4) % 4;
  endfunction

  function automatic int clamp_words(int value);
    if (value < 0)
      return 0;
    if (value > SEGMENT)
      return SEGMENT;
    return value;
  endfunction

  // words of one destination row that survive when a row bank kept "kept" words
  function automatic int row_present(int kept, int dest_row);
    return clamp_words((kept - dest_row + 3) / 4);
  endfunction

  function automatic bit lenient(int frame);
    return frame >= lenient_first && frame <= lenient_last;
  endfunction

  function automatic bit silent(int link, int frame);
    return frame >= silent_first[link] && frame <= silent_last[link];
  endfunction

  function automatic bit may_drop(int link, int frame);
    return frame >= disable_first[link] && frame <= disable_last[link];
  endfunction

  function automatic bit must_drop(int link, int frame);
    return frame > disable_first[link] && frame < disable_last[link];
  endfunction

  // ===========================================================================
  // Expected lateness
  // ===========================================================================

  function automatic int kept_at_row_hop(int frame, int source_col);
    if (dead_row_source[source_col] && frame >= dead_row_frame)
      return 0;
    if (row_kept.exists(frame * 8 + source_col))
      return row_kept[frame * 8 + source_col];
    return FRAME_WORDS;
  endfunction

  function automatic int kept_remote(int frame, int link, int source_col);
    int key = (frame * 8 + link) * 4 + source_col;
    if (remote_kept.exists(key))
      return remote_kept[key];
    return FRAME_WORDS;
  endfunction

  function automatic int kept_column(int frame, int link);
    if (link == dead_col_link && frame >= dead_col_frame)
      return 0;
    if (hold_dropped.exists(frame * 8 + link))
      return 0;
    if (column_kept.exists(frame * 8 + link))
      return column_kept[frame * 8 + link];
    return FRAME_WORDS;
  endfunction

  function automatic logic [3:0] row_late_flags(int frame);
    logic [3:0] flags = '0;
    for (int column = 0; column < 4; column++)
      flags[column] = kept_at_row_hop(frame, column) < FRAME_WORDS;
    return flags;
  endfunction

  // segment that carries a source column in the frame of a scheduler output
  function automatic int segment_of(int output_index, int source_col);
    return wrap4(chip_col + output_index - source_col);
  endfunction

  // output lane j, source column: words present and late flag
  function automatic int out_present(int frame, int lane, int source_col);
    int link;
    int output_index;
    int segment;
    if (lane == 0)
      return row_present(kept_at_row_hop(frame, source_col), chip_row);
    link = lane - 1;
    output_index = 3 - link;
    segment = segment_of(output_index, source_col);
    return row_present(kept_remote(frame, link, source_col), chip_row) <
           clamp_words(kept_column(frame, link) - SEGMENT * segment) ?
           row_present(kept_remote(frame, link, source_col), chip_row) :
           clamp_words(kept_column(frame, link) - SEGMENT * segment);
  endfunction

  function automatic bit out_late(int frame, int lane, int source_col);
    int link;
    int segment;
    if (lane == 0)
      return kept_at_row_hop(frame, source_col) < FRAME_WORDS;
    link = lane - 1;
    segment = segment_of(3 - link, source_col);
    return kept_remote(frame, link, source_col) < FRAME_WORDS ||
           kept_column(frame, link) < SEGMENT * (segment + 1);
  endfunction

  // ===========================================================================
  // Column writer hold limit
  // ===========================================================================

  // A column neighbour counts its credit wait from the cycle after its last
  // flit. The dut starts its own count two edges after that flit, once the
  // flit is in the receive buffer, and the limit fires HOLD_LIMIT + 3 edges
  // after the flit. The writer lets go at the next clk_half edge, the first
  // credit leaves 3 cycles later and is usable round_trip - 12 cycles after
  // its pulse. A drop thus ends a wait of HOLD_LIMIT + round_trip - 7 cycles,
  // or one more by the clk_half phase.
  function automatic int hold_wait_first();
    return HOLD_LIMIT + round_trip - 7;
  endfunction

  function automatic int hold_wait_drop_last();
    return hold_wait_first() + 1;
  endfunction

  // A half that the packer has released by the limit's clk_half edge is
  // opened there instead, and one that it releases at that very edge is
  // opened at the next, two cycles later. Both keep the frame.
  function automatic int hold_wait_last();
    return hold_wait_first() + 3;
  endfunction

  // The lane flags of the output header tell whether a frame whose credit
  // wait ended at the limit was dropped or kept.
  function automatic void resolve_hold(int frame, logic [127:0] word);
    for (int link = 0; link < 3; link++) begin
      int         key = frame * 8 + link;
      logic [3:0] got;
      logic [3:0] kept;
      if (!hold_wait.exists(key))
        continue;
      for (int column = 0; column < 4; column++) begin
        got[column]  = word[32 + 4 * wrap4(chip_row + link + 1) + column];
        kept[column] = out_late(frame, link + 1, column);
      end
      if (kept == 4'hF) begin
        fail($sformatf("col link %0d: frame %0d has every source late, so its drop by the hold limit cannot be seen",
                       link, frame));
      end else if (got != 4'hF) begin
        $display("col link %0d: frame %0d kept, its half released at the hold limit", link, frame);
      end else if (hold_wait[key] > hold_wait_drop_last()) begin
        fail($sformatf("col link %0d: frame %0d dropped after a credit wait of %0d cycles, %0d to %0d expected",
                       link, frame, hold_wait[key], hold_wait_first(), hold_wait_drop_last()));
      end else begin
        hold_dropped[key] = 1;
        hold_drops++;
        $display("col link %0d: frame %0d dropped by the hold limit after a credit wait of %0d cycles",
                 link, frame, hold_wait[key]);
      end
      hold_wait.delete(key);
    end
  endfunction

  // ===========================================================================
  // Words of the neighbours
  // ===========================================================================

  // row neighbour on link k, payload word m of frame F for our column
  function automatic logic [31:0] row_neighbour_word(int link, int frame, int index);
    int source_col = wrap4(chip_col + link + 1);
    return sample(chip_row, source_col, frame, 4 * (index % 4) + chip_col, index / 4);
  endfunction

  function automatic int col_neighbour_row(int link);
    return wrap4(chip_row + link + 1);
  endfunction

  function automatic logic [31:0] col_neighbour_header(int link, int frame);
    logic [31:0] word = 32'(frame & 16'hFFFF);
    int output_index = 3 - link;
    for (int segment = 0; segment < 4; segment++) begin
      int source_col = wrap4(chip_col + output_index - segment);
      word[16 + 2 * segment +: 2] = 2'(source_col);
      word[24 + source_col] = kept_remote(frame, link, source_col) < FRAME_WORDS;
    end
    return word;
  endfunction

  function automatic logic [31:0] col_neighbour_word(int link, int frame, int index);
    int segment = index / SEGMENT;
    int group = index % SEGMENT;
    int source_col = wrap4(chip_col + 3 - link - segment);
    if (group >= row_present(kept_remote(frame, link, source_col), chip_row))
      return '0;
    return sample(col_neighbour_row(link), source_col, frame, 4 * chip_row + chip_col, group);
  endfunction

  // ===========================================================================
  // Words of the dut
  // ===========================================================================

  function automatic logic [31:0] row_tx_word(int link, int frame, int index);
    int dest_col = wrap4(chip_col + link + 1);
    return sample(chip_row, chip_col, frame, 4 * (index % 4) + dest_col, index / 4);
  endfunction

  function automatic logic [31:0] col_tx_header(int link, int frame);
    logic [31:0] word = 32'(frame & 16'hFFFF);
    int output_index = link + 1;
    for (int segment = 0; segment < 4; segment++)
      word[16 + 2 * segment +: 2] = 2'(wrap4(chip_col + output_index - segment));
    word[27:24] = row_late_flags(frame);
    return word;
  endfunction

  function automatic logic [31:0] col_tx_word(int link, int frame, int index);
    int output_index = link + 1;
    int dest_row = wrap4(chip_row + output_index);
    int source_col = wrap4(chip_col + output_index - index / SEGMENT);
    return sample(chip_row, source_col, frame, 4 * dest_row + chip_col, index % SEGMENT);
  endfunction

  function automatic int col_tx_present(int link, int frame, int index);
    int output_index = link + 1;
    int dest_row = wrap4(chip_row + output_index);
    int source_col = wrap4(chip_col + output_index - index / SEGMENT);
    return row_present(kept_at_row_hop(frame, source_col), dest_row);
  endfunction

  function automatic logic [127:0] out_header(int frame);
    logic [127:0] word = '0;
    word[127:124] = 4'h1;
    word[123:122] = 2'(chip_row);
    word[121:120] = 2'(chip_col);
    word[15:0]    = 16'(frame);
    for (int lane = 0; lane < 4; lane++)
      for (int column = 0; column < 4; column++)
        word[32 + 4 * wrap4(chip_row + lane) + column] = out_late(frame, lane, column);
    return word;
  endfunction

  function automatic logic [31:0] out_word(int frame, int lane, int index);
    return sample(wrap4(chip_row + lane), index / SEGMENT, frame, 4 * chip_row + chip_col,
                  index % SEGMENT);
  endfunction

endpackage
