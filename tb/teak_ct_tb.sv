// =============================================================================
// teak_ct_tb.sv    Self-checking testbench of teak_ct
// =============================================================================

`timescale 1ns/1ps

module teak_ct_tb;
  import teak_tb_pkg::*;

  // ===========================================================================
  // Run options
  // ===========================================================================

  string  test_name = "workload";
  int     seed      = 1;
  real    watchdog_ns;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic         clk_root = 0;
  logic         rst_n    = 0;
  logic [31:0]  in_data  = '0;
  logic         in_valid = 0;
  logic         in_ready;
  logic [47:0]  row_rx_data;
  logic [2:0]   row_rx_valid;
  logic [2:0]   row_rx_credit;
  logic [47:0]  row_tx_data;
  logic [2:0]   row_tx_valid;
  logic [2:0]   row_tx_credit;
  logic [47:0]  col_rx_data;
  logic [2:0]   col_rx_valid;
  logic [2:0]   col_rx_credit;
  logic [47:0]  col_tx_data;
  logic [2:0]   col_tx_valid;
  logic [2:0]   col_tx_credit;
  logic [127:0] bf_data;
  logic         bf_valid;
  logic         bf_clk;
  logic [7:0]   scan_out;

  teak_ct dut (
    .clk_root      (clk_root),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .row_rx_data   (row_rx_data),
    .row_rx_valid  (row_rx_valid),
    .row_rx_credit (row_rx_credit),
    .row_tx_data   (row_tx_data),
    .row_tx_valid  (row_tx_valid),
    .row_tx_credit (row_tx_credit),
    .col_rx_data   (col_rx_data),
    .col_rx_valid  (col_rx_valid),
    .col_rx_credit (col_rx_credit),
    .col_tx_data   (col_tx_data),
    .col_tx_valid  (col_tx_valid),
    .col_tx_credit (col_tx_credit),
    .bf_data       (bf_data),
    .bf_valid      (bf_valid),
    .bf_clk        (bf_clk)
  );

  // ===========================================================================
  // Neighbours and output checker
  // ===========================================================================

  for (genvar link = 0; link < 3; link++) begin : g_row
    teak_link_model #(.LINK(link)) u_model (
      .clk       (clk_root),
      .rx_data   (row_rx_data[16 * link +: 16]),
      .rx_valid  (row_rx_valid[link]),
      .rx_credit (row_rx_credit[link]),
      .tx_data   (row_tx_data[16 * link +: 16]),
      .tx_valid  (row_tx_valid[link]),
      .tx_credit (row_tx_credit[link])
    );
  end

  for (genvar link = 0; link < 3; link++) begin : g_col
    teak_link_model #(.LINK(link + 3)) u_model (
      .clk       (clk_root),
      .rx_data   (col_rx_data[16 * link +: 16]),
      .rx_valid  (col_rx_valid[link]),
      .rx_credit (col_rx_credit[link]),
      .tx_data   (col_tx_data[16 * link +: 16]),
      .tx_valid  (col_tx_valid[link]),
      .tx_credit (col_tx_credit[link])
    );
  end

  teak_bf_monitor u_monitor (
    .bf_clk   (bf_clk),
    .bf_data  (bf_data),
    .bf_valid (bf_valid)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================

  initial begin
    forever begin
      #(period_ns / 2.0) clk_root = 1;
      cycle++;
      #(period_ns / 2.0) clk_root = 0;
    end
  end

  // ===========================================================================
  // Ingress driver
  // ===========================================================================

  localparam int KIND_OTHER   = 0;
  localparam int KIND_HEADER  = 1;
  localparam int KIND_PAYLOAD = 2;

  typedef struct {
    logic [31:0] word;
    int          kind;
    int          frame;
    int          index;
    bit          skipped;               // a word of a frame this chip never received
  } ingress_t;

  ingress_t ingress [$];
  bit       ingress_hold;
  bit       accept;
  bit       col_lockstep = 1;
  int       measure_first = -1;
  int       row_pause_frame [3] = '{-1, -1, -1};
  int       row_pause_kept [3];
  int       row_pause_cycles [3];
  int       col_pause_frame [3] = '{-1, -1, -1};
  int       col_pause_kept [3];
  int       col_pause_cycles [3];
  longint   last_payload_cycle [int];
  bit       header_sent_early [6];
  real      last_payload_time [int];
  int       row_lag [int];              // extra row neighbour delay, by frame * 8 + link
  int       col_lag [int];              // column frame after our ingress header, same key
  bit       col_at_header;
  logic [31:0] packet_head;
  longint   read_accepted [$];          // edge of the last word of each read
  longint   frame_write_edge;           // edge of the last word of a FRAME_NEXT write

  always @(negedge clk_root)
    accept = in_valid && in_ready;

  function automatic void feed_column(int link, int frame, longint ready);
    feed_word_t entry;
    entry.word = col_neighbour_header(link, frame);
    entry.ready = ready;
    if (header_sent_early[link + 3] && frame == 0)
      header_sent_early[link + 3] = 0;
    else
      feed_push(link + 3, entry);
    for (int index = 0; index < FRAME_WORDS; index++) begin
      entry.word = col_neighbour_word(link, frame, index);
      if (frame == col_pause_frame[link] && index >= col_pause_kept[link])
        entry.ready = ready + col_pause_cycles[link];
      feed_push(link + 3, entry);
    end
  endfunction

  function automatic int row_lag_of(int link, int frame);
    return row_lag.exists(frame * 8 + link) ? row_lag[frame * 8 + link] : 0;
  endfunction

  function automatic void took(ingress_t item);
    feed_word_t entry;
    if (!item.skipped)
      in_words++;
    if (item.kind == KIND_OTHER && item.frame == NO_FRAME) begin
      if (item.index == 0)
        packet_head = item.word;
      if (item.index == 3 && packet_head[31:28] == 4'h3)
        read_accepted.push_back(cycle);
      if (item.index == 3 && packet_head == {4'h2, 20'h0, 8'h08})
        frame_write_edge = cycle;
    end
    if (item.kind == KIND_HEADER && !item.skipped && col_at_header)
      for (int link = 0; link < 3; link++)
        if (!dead[link + 3] && !silent(link + 3, item.frame))
          feed_column(link, item.frame, cycle + col_lag[item.frame * 8 + link]);
    if (item.kind == KIND_HEADER && !item.skipped) begin
      in_header_cycle[item.frame] = cycle;
      ingress_frames.push_back(item.frame);
      in_word_at_header[item.frame] = in_words - 1;
    end
    if (item.kind == KIND_HEADER) begin
      if (item.frame == measure_first)
        measure_latency = 1;
      if (item.frame == measure_first + 8)
        measure_latency = 0;
      for (int link = 0; link < 3; link++)
        if (!dead[link] && !silent(link, item.frame)) begin
          entry.word = 32'(item.frame & 16'hFFFF);
          entry.ready = cycle + row_delay + row_lag_of(link, item.frame);
          if (header_sent_early[link] && item.frame == 0)
            header_sent_early[link] = 0;
          else
            feed_push(link, entry);
        end
    end
    if (item.kind == KIND_PAYLOAD && item.index % 4 == chip_col) begin
      for (int link = 0; link < 3; link++)
        if (!dead[link] && !silent(link, item.frame)) begin
          int index = item.index / 4;
          entry.word = row_neighbour_word(link, item.frame, index);
          entry.ready = cycle + row_delay + row_lag_of(link, item.frame);
          if (item.frame == row_pause_frame[link] && index >= row_pause_kept[link])
            entry.ready = in_header_cycle[item.frame] + FRAME_PERIOD + row_pause_cycles[link];
          feed_push(link, entry);
        end
    end
    if (item.kind == KIND_PAYLOAD && item.index == 4 * FRAME_WORDS - 1) begin
      last_payload_cycle[item.frame] = cycle;
      last_payload_time[item.frame] = $realtime;
      if (col_lockstep)
        for (int link = 0; link < 3; link++)
          if (!dead[link + 3] && !silent(link + 3, item.frame))
            feed_column(link, item.frame, cycle + col_delay);
    end
  endfunction

  always @(posedge clk_root) begin
    #1;
    if (in_reset) begin
      ingress.delete();
      accept = 0;
    end else if (accept) begin
      took(ingress.pop_front());
    end else if (!ingress_hold && ingress.size() > 0 && ingress[0].skipped) begin
      took(ingress.pop_front());
    end
    // nothing is offered before the dut's own reset has ended
    if (!in_reset && cycle >= release_cycle + 10 && !ingress_hold && ingress.size() > 0 &&
        !ingress[0].skipped) begin
      in_valid = 1;
      in_data  = ingress[0].word;
    end else begin
      in_valid = 0;
      in_data  = '0;
    end
  end

  // ===========================================================================
  // Packets
  // ===========================================================================

  function automatic void push_word(logic [31:0] word, int kind, int frame, int index,
                                    bit skipped = 0);
    ingress_t item;
    item.word    = word;
    item.kind    = kind;
    item.frame   = frame;
    item.index   = index;
    item.skipped = skipped;
    ingress.push_back(item);
  endfunction

  function automatic void send_frame(int frame);
    push_word({4'h1, 12'h000, 16'(frame)}, KIND_HEADER, frame, 0);
    for (int word = 1; word < 4; word++)
      push_word(32'h0, KIND_OTHER, frame, word);
    for (int index = 0; index < 4 * FRAME_WORDS; index++)
      push_word(sample(chip_row, chip_col, frame, index % 16, index / 16), KIND_PAYLOAD, frame, index);
  endfunction

  // The neighbours send the frame on its own timeline, but the ingress stays
  // empty for one frame period.
  function automatic void skip_frame(int frame);
    push_word(32'h0, KIND_HEADER, frame, 0, 1);
    for (int word = 1; word < 4; word++)
      push_word(32'h0, KIND_OTHER, frame, word, 1);
    for (int index = 0; index < 4 * FRAME_WORDS; index++)
      push_word(32'h0, KIND_PAYLOAD, frame, index, 1);
  endfunction

  function automatic void send_frames(int first, int count);
    for (int frame = first; frame < first + count; frame++)
      send_frame(frame);
  endfunction

  function automatic void config_write(logic [7:0] address, logic [31:0] data);
    push_word({4'h2, 20'h0, address}, KIND_OTHER, NO_FRAME, 0);
    push_word(data, KIND_OTHER, NO_FRAME, 1);
    push_word(32'h0, KIND_OTHER, NO_FRAME, 2);
    push_word(32'h0, KIND_OTHER, NO_FRAME, 3);
  endfunction

  function automatic void config_read(logic [7:0] address, logic [31:0] value,
                                      logic [31:0] mask = 32'hFFFF_FFFF);
    response_t expected;
    push_word({4'h3, 20'h0, address}, KIND_OTHER, NO_FRAME, 0);
    for (int word = 1; word < 4; word++)
      push_word(32'h0, KIND_OTHER, NO_FRAME, word);
    expected.address = address;
    expected.value   = value;
    expected.mask    = mask;
    response_expect.push_back(expected);
  endfunction

  // columns on a fixed timeline, for rows that never stall
  function automatic void schedule_columns(int first, int count, longint start);
    col_lockstep = 0;
    for (int frame = first; frame < first + count; frame++)
      for (int link = 0; link < 3; link++)
        feed_column(link, frame, start + longint'(frame - first + 1) * FRAME_PERIOD + col_delay);
  endfunction

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_root);
    #1;
  endtask

  task automatic wait_output(int frames, int limit, string what);
    longint stop = cycle + limit;
    while (out_frames_seen < frames && cycle < stop)
      @(posedge clk_root);
    #1;
    if (out_frames_seen < frames)
      fail($sformatf("%s: %0d output frames after %0d cycles, %0d expected",
                     what, out_frames_seen, limit, frames));
  endtask

  task automatic wait_responses(int count, int limit, string what);
    longint stop = cycle + limit;
    while (response_data.size() < count && cycle < stop)
      @(posedge clk_root);
    #1;
    if (response_data.size() < count)
      fail($sformatf("%s: %0d read responses after %0d cycles, %0d expected",
                     what, response_data.size(), limit, count));
  endtask

  task automatic wait_ingress_empty(int limit, string what);
    longint stop = cycle + limit;
    while ((ingress.size() > 0 || in_valid) && cycle < stop)
      @(posedge clk_root);
    #1;
    if (ingress.size() > 0)
      fail($sformatf("%s: ingress still holds %0d words after %0d cycles", what, ingress.size(), limit));
  endtask

  // reads one register at once and returns its value
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int count = response_data.size();
    config_read(address, 32'h0, 32'h0);
    wait_responses(count + 1, 4 * FRAME_PERIOD, $sformatf("read of register %02h", address));
    value = (response_data.size() > count) ? response_data[count] : 32'hx;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] got;
    read_register(address, got);
    if (got !== value)
      fail($sformatf("%s: register %02h reads %08h, %08h expected", what, address, got, value));
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================

  function automatic void clear_state();
    for (int link = 0; link < 6; link++) begin
      feed_clear(link);
      tx_log_count[link] = 0;
      tx_frame[link] = 0;
      if (link < 3)
        row_frame_index[link] = 0;
      tx_frames_seen[link] = 0;
      dead[link] = 0;
      hold_credits[link] = 0;
      initial_pool[link] = POOL;
      extra_pulse[link] = -1;
      early_flits[link] = 0;
      withhold_from[link] = -1;
      credit_spacing[link] = 1;
      last_tx_flit[link] = -1;
      release_withheld[link] = 0;
      withheld[link] = 0;
      header_sent_early[link] = 0;
      neighbour_wait_max[link] = 0;
    end
    ingress_frames.delete();
    response_expect.delete();
    response_data.delete();
    response_time.delete();
    response_slot.delete();
    header_slot.delete();
    header_time.delete();
    in_header_cycle.delete();
    in_word_at_header.delete();
    last_payload_cycle.delete();
    last_payload_time.delete();
    out_frame = 0;
    out_frames_seen = 0;
    in_frame = 0;
    measure_latency = 0;
    col_lockstep = 1;
    col_at_header = 0;
    row_lag.delete();
    col_lag.delete();
    read_accepted.delete();
    frame_write_edge = -1;
    reset_scenario();
  endfunction

  // rst_n low for "length" cycles, driven just after a rising edge
  task automatic array_reset(int length = 3);
    rst_n = 0;
    reset_fall_cycle = cycle;
    reset_count++;
    in_reset = 1;
    clear_state();
    wait_cycles(length);
    rst_n = 1;
    release_cycle = cycle;
    in_reset = 0;
  endtask

  // ===========================================================================
  // Pins in reset and while quiet
  // ===========================================================================

  bit     quiet_check;
  longint rises_at_reset;

  always @(negedge clk_root) begin
    if (cycle >= reset_fall_cycle + 5 && (in_reset || cycle <= release_cycle + 10)) begin
      if (cycle == reset_fall_cycle + 5)
        rises_at_reset = bf_rises;
      else if (bf_rises != rises_at_reset)
        fail("bf_clk pulsed while the block is in reset");
      if (in_ready !== 1'b0)
        fail("in_ready not low in reset");
      if (bf_valid !== 1'b0)
        fail("bf_valid not low in reset");
      if (row_rx_credit !== 3'b0 || col_rx_credit !== 3'b0)
        fail("rx_credit not low in reset");
      if (row_tx_valid !== 3'b0 || col_tx_valid !== 3'b0)
        fail("tx_valid not low in reset");
    end
    if (!in_reset && cycle == release_cycle + 11 && release_cycle > 0 && bf_rises != rises_at_reset + 1)
      fail($sformatf("bf_clk rose %0d times by the first edge out of reset, once expected",
                     bf_rises - rises_at_reset));
    if (!in_reset && cycle == release_cycle + 12 && in_ready !== 1'b1)
      fail("in_ready not high after the first edge out of reset");
    if (quiet_check && (bf_valid || row_tx_valid != 0 || col_tx_valid != 0 ||
                        row_rx_credit != 0 || col_rx_credit != 0))
      fail("output activity while the block should be idle");
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  function automatic void set_position(int row, int col);
    chip_row = row;
    chip_col = col;
    config_write(8'h01, 32'(row * 4 + col));
  endfunction

  // reset, position and the neighbours' initial credits
  task automatic start(int length = 3);
    array_reset(length);
    set_position(chip_row, chip_col);
    while (cycle < release_cycle + 120)
      wait_cycles(1);
  endtask

  task automatic rates(int first, int last, output real in_rate, output real out_rate);
    if (!in_header_cycle.exists(first) || !in_header_cycle.exists(last) ||
        !header_slot.exists(first) || !header_slot.exists(last)) begin
      fail($sformatf("frames %0d to %0d were not all seen at both ends", first, last));
      in_rate = 0.0;
      out_rate = 0.0;
      return;
    end
    in_rate = real'(in_word_at_header[last] - in_word_at_header[first]) /
              real'(in_header_cycle[last] - in_header_cycle[first]);
    out_rate = real'((last - first) * (FRAME_WORDS + 1)) /
               real'(header_slot[last] - header_slot[first]);
  endtask

  task automatic expect_full_rate(int first, int last, string what);
    real in_rate;
    real out_rate;
    rates(first, last, in_rate, out_rate);
    $display("%s: frames %0d to %0d, %0.4f words in and %0.4f words out per cycle",
             what, first, last, in_rate, out_rate);
    if (in_rate < 0.9999)
      fail($sformatf("%s: ingress rate %0.4f words per clk_root cycle", what, in_rate));
    if (out_rate < 0.9999)
      fail($sformatf("%s: output rate %0.4f words per clk_quarter cycle", what, out_rate));
  endtask

  // wait for the last output frame, then for every link to drain
  task automatic drain(int frames, string what);
    wait_ingress_empty(frames * (FRAME_PERIOD + 100) + 4000, what);
    wait_output(frames, 4 * FRAME_PERIOD + 2000, what);
    wait_cycles(2 * round_trip + 60);
  endtask

  task automatic expect_credits(string what);
    for (int link = 0; link < 6; link++)
      if (!dead[link]) begin
        expect_register(8'h10 + 8'(link), POOL, what);
        if (neighbour_credit[link] != RX_DEPTH)
          fail($sformatf("%s: neighbour on link %0d holds %0d credits, %0d expected",
                         what, link, neighbour_credit[link], RX_DEPTH));
      end
  endtask

  task automatic expect_no_timeout(string what);
    for (int link = 0; link < 6; link++)
      if (!dead[link] && neighbour_wait_max[link] >= 1028)
        fail($sformatf("%s: neighbour on link %0d waited %0d cycles for credit",
                       what, link, neighbour_wait_max[link]));
  endtask

  // every flit received has had its credit, and no credit more
  task automatic expect_returned(int link, string what);
    $display("%s: %0d flits received, %0d credits returned", what, flits_to_dut[link],
             credits_from_dut[link]);
    if (credits_from_dut[link] != RX_DEPTH + flits_to_dut[link])
      fail($sformatf("%s: %0d credits returned on link %0d for %0d flits, %0d expected", what,
                     credits_from_dut[link], link, flits_to_dut[link], RX_DEPTH + flits_to_dut[link]));
  endtask

  task automatic expect_tx_frames(int frames, string what);
    for (int link = 0; link < 6; link++)
      if (!dead[link] && tx_frames_seen[link] != frames)
        fail($sformatf("%s: %0d frames on transmit link %0d, %0d expected",
                       what, tx_frames_seen[link], link, frames));
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  localparam int WORKLOAD_FRAMES = 12;
  localparam int VECTOR_WORDS    = WORKLOAD_FRAMES * (FRAME_WORDS + 1);

  logic [127:0] bf_vectors [VECTOR_WORDS];
  logic [31:0]  tx_vectors [6 * VECTOR_WORDS];

  task automatic compare_vectors();
    // marks that a missing or short file leaves in place
    bf_vectors[VECTOR_WORDS - 1] = {4{32'hDEAD_BEEF}};
    tx_vectors[6 * VECTOR_WORDS - 1] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/workload_bf.hex", bf_vectors);
    $readmemh("tests/cases/workload_tx.hex", tx_vectors);
    if (bf_vectors[VECTOR_WORDS - 1] === {4{32'hDEAD_BEEF}} || tx_vectors[6 * VECTOR_WORDS - 1] === 32'hDEAD_BEEF) begin
      fail("reference vectors in tests/cases are missing or short");
      return;
    end
    if (bf_log.size() != VECTOR_WORDS)
      fail($sformatf("%0d output words logged, %0d in the reference vectors", bf_log.size(), VECTOR_WORDS));
    for (int index = 0; index < bf_log.size() && index < VECTOR_WORDS; index++)
      if (bf_log[index] !== bf_vectors[index]) begin
        fail($sformatf("output word %0d is %032h, reference model %032h",
                       index, bf_log[index], bf_vectors[index]));
        break;
      end
    for (int link = 0; link < 6; link++) begin
      if (tx_log_count[link] != VECTOR_WORDS)
        fail($sformatf("%0d words logged on transmit link %0d, %0d in the reference vectors",
                       tx_log_count[link], link, VECTOR_WORDS));
      for (int index = 0; index < tx_log_count[link] && index < VECTOR_WORDS; index++)
        if (tx_log[link][index] !== tx_vectors[link * VECTOR_WORDS + index]) begin
          fail($sformatf("transmit link %0d word %0d is %08h, reference model %08h",
                         link, index, tx_log[link][index], tx_vectors[link * VECTOR_WORDS + index]));
          break;
        end
    end
  endtask

  task automatic test_workload();
    real    in_rate;
    real    out_rate;
    real    idle_start;
    longint rises;

    start();
    logging = 1;
    measure_first = 2;
    latency_max = 0;
    latency_count = 0;
    send_frames(0, WORKLOAD_FRAMES);
    drain(WORKLOAD_FRAMES, "workload");
    logging = 0;
    expect_tx_frames(WORKLOAD_FRAMES, "workload");

    // full load, eight frames
    rates(2, 10, in_rate, out_rate);
    $display("FIGURE in_words_per_cycle %0.4f", in_rate);
    $display("FIGURE out_words_per_cycle %0.4f", out_rate);
    $display("FIGURE credit_return_cycles %0d", latency_max);
    if (in_rate < 0.9999)
      fail($sformatf("ingress rate %0.4f words per clk_root cycle in steady state", in_rate));
    if (out_rate < 0.9999)
      fail($sformatf("output rate %0.4f words per clk_quarter cycle in steady state", out_rate));
    if (latency_count == 0)
      fail("no credit return was measured");
    if (latency_max > 12)
      fail($sformatf("credit return took %0d clk_root cycles, limit 12", latency_max));
    if (header_time.exists(2) && last_payload_time.exists(WORKLOAD_FRAMES - 1)) begin
      $display("FIGURE workload_start_ns %0.1f", header_time[2]);
      $display("FIGURE workload_end_ns %0.1f", last_payload_time[WORKLOAD_FRAMES - 1]);
    end

    // stopped traffic, configuration kept
    wait_cycles(300);
    idle_start = $realtime;
    rises = bf_rises;
    quiet_check = 1;
    wait_cycles(1510);
    quiet_check = 0;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (bf_rises - rises < 370)
      fail($sformatf("bf_clk rose %0d times in the idle window", bf_rises - rises));

    compare_vectors();
    expect_credits("workload");
    expect_no_timeout("workload");
    expect_register(8'h0A, WORKLOAD_FRAMES, "workload");
    expect_register(8'h0B, 0, "workload");
    expect_register(8'h0C, 0, "workload");
    expect_register(8'h0D, 0, "workload");
    expect_register(8'h03, 0, "workload");
    expect_register(8'h09, 32'h2, "workload");
  endtask

  // ===========================================================================
  // Link round trip
  // ===========================================================================

  localparam int SWEEP_FRAMES = 12;
  localparam int SWEEP_HOLD   = 530;
  localparam int FRAME_FLITS  = 2 * (FRAME_WORDS + 1);

  task automatic test_round_trip();
    int paused_flits = 2 + 2 * 40;

    start();
    measure_first = 2;
    latency_max = 0;

    // Column neighbour 1 stops after 40 words of frame 0. The 82 flits
    // leave the receiver's pointers in their second lap of the buffer.
    col_pause_frame[1] = 0;
    col_pause_kept[1] = 40;
    col_pause_cycles[1] = 160;
    send_frames(0, 8);

    // Column link 1 keeps its credits back for 100 cycles in the middle of
    // the first scheduler pass. That is well inside the link timeout, so
    // every output waits and nothing is dropped.
    fork
      begin
        while (flits_from_dut[4] < 300)
          wait_cycles(1);
        hold_credits[4] = 1;
        wait_cycles(100);
        hold_credits[4] = 0;
      end
      begin
        while (flits_to_dut[4] < paused_flits)
          wait_cycles(1);
        wait_cycles(30);
        expect_returned(4, "column link 1 paused");
      end
    join

    // The same hold in the passes of every second frame from frame 10 on,
    // one cycle longer each time. Near 537 cycles less the round trip the
    // pass outlasts the slack of the row halves, so the row writers wait at
    // the header of frame G + 2 and the local path backs up into the
    // ingress. The sweep moves that release across the local words queued
    // in the splitter.
    send_frames(8, 2 * SWEEP_FRAMES + 2);
    for (int step = 0; step < SWEEP_FRAMES; step++) begin
      int frame = 10 + 2 * step;
      while (flits_from_dut[4] < FRAME_FLITS * frame + 300)
        wait_cycles(1);
      hold_credits[4] = 1;
      wait_cycles(SWEEP_HOLD - round_trip + step);
      hold_credits[4] = 0;
    end

    drain(10 + 2 * SWEEP_FRAMES, "round trip");
    expect_tx_frames(10 + 2 * SWEEP_FRAMES, "round trip");
    expect_full_rate(2, 7, $sformatf("round trip of %0d cycles", round_trip));
    if (latency_max > 12)
      fail($sformatf("credit return took %0d clk_root cycles, limit 12", latency_max));
    expect_credits("round trip");
    expect_no_timeout("round trip");
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================

  task automatic test_config_regs();
    logic [31:0] value;

    start();
    wait_cycles(100);

    // reset values
    expect_register(8'h00, 32'h5443_0105, "reset value");
    expect_register(8'h01, 32'(chip_row * 4 + chip_col), "position");
    expect_register(8'h02, 0, "reset value");
    expect_register(8'h03, 0, "reset value");
    expect_register(8'h04, 1028, "reset value");
    expect_register(8'h05, 256, "reset value");
    expect_register(8'h06, 1400, "reset value");
    expect_register(8'h07, 256, "reset value");
    expect_register(8'h08, 0, "reset value");
    expect_register(8'h09, 32'h2, "reset value");
    for (int address = 8'h0A; address <= 8'h0D; address++)
      expect_register(8'(address), 0, "reset value");
    for (int link = 0; link < 6; link++)
      expect_register(8'h10 + 8'(link), POOL, "initial credits");

    // read and write fields
    config_write(8'h02, 32'hFFFF_FFFF);
    expect_register(8'h02, 32'h3F, "LINK_DISABLE field");
    config_write(8'h02, 32'h0);
    for (int address = 8'h04; address <= 8'h07; address++) begin
      config_write(8'(address), 32'hFFFF_0000 | 32'(address * 300 + 7));
      expect_register(8'(address), 32'(address * 300 + 7), "16-bit field");
    end
    config_write(8'h04, 1028);
    config_write(8'h05, 256);
    config_write(8'h06, 1400);
    config_write(8'h07, 256);
    config_write(8'h01, 32'hFFFF_FFF0 | 32'(chip_row * 4 + chip_col));
    expect_register(8'h01, 32'(chip_row * 4 + chip_col), "CHIP_POS field");
    config_write(8'h08, 32'hABCD_1234);
    expect_register(8'h08, 32'h1234, "FRAME_NEXT while quiet");
    config_write(8'h08, 32'h0);
    expect_register(8'h08, 0, "FRAME_NEXT while quiet");

    // read-only and unmapped addresses
    config_write(8'h00, 32'h0);
    config_write(8'h03, 32'h3F);
    config_write(8'h09, 32'h0);
    config_write(8'h12, 32'h0);
    config_write(8'h0E, 32'hFFFF_FFFF);
    config_write(8'hFF, 32'hFFFF_FFFF);
    expect_register(8'h00, 32'h5443_0105, "write to RO");
    expect_register(8'h03, 0, "write to RO");
    expect_register(8'h09, 32'h2, "write to RO");
    expect_register(8'h12, POOL, "write to RO");
    expect_register(8'h0E, 0, "unmapped");
    expect_register(8'h0F, 0, "unmapped");
    expect_register(8'h16, 0, "unmapped");
    expect_register(8'h80, 0, "unmapped");
    expect_register(8'hFF, 0, "unmapped");

    // unknown quads
    for (int kind = 0; kind < 16; kind++)
      if (kind < 1 || kind > 3) begin
        push_word({4'(kind), 28'h0000_001}, KIND_OTHER, NO_FRAME, 0);
        for (int word = 1; word < 4; word++)
          push_word(32'h2000_0001, KIND_OTHER, NO_FRAME, word);
      end
    expect_register(8'h0D, 13, "unknown quads");
    expect_register(8'h01, 32'(chip_row * 4 + chip_col), "unknown quads left CHIP_POS");
    config_write(8'h0D, 32'h1234);
    expect_register(8'h0D, 0, "ERR_COUNT cleared");

    // frame and drop counters: frame 7 is neither E nor E + 1 after frame 1
    send_frames(0, 2);
    send_frame(7);
    send_frame(2);
    drain(3, "counters");
    expect_register(8'h0A, 3, "FRAME_COUNT");
    expect_register(8'h0B, 7 * FRAME_WORDS, "DROP_COUNT of a stray frame");
    expect_register(8'h0C, 0, "LATE_COUNT");
    expect_register(8'h08, 3, "FRAME_NEXT after frame 2");
    config_write(8'h0A, 0);
    config_write(8'h0B, 32'hFFFF_FFFF);
    expect_register(8'h0A, 0, "FRAME_COUNT cleared");
    expect_register(8'h0B, 0, "DROP_COUNT cleared");

    // frame numbers with the top bits set
    config_write(8'h08, 32'hE5A3);
    expect_register(8'h08, 32'hE5A3, "FRAME_NEXT with the top bits set");
    out_frame = 'hE5A3;
    for (int link = 3; link < 6; link++)
      tx_frame[link] = 'hE5A3;
    send_frames('hE5A3, 2);
    drain(5, "high frame numbers");
    expect_register(8'h0A, 2, "FRAME_COUNT after the high frame numbers");
    expect_register(8'h0B, 0, "nothing dropped after the high frame numbers");
    expect_register(8'h0C, 0, "nothing late after the high frame numbers");
    expect_register(8'h08, 32'hE5A5, "FRAME_NEXT after the high frame numbers");
    expect_credits("registers");
  endtask

  // ===========================================================================
  // Configuration reads
  // ===========================================================================

  localparam logic [7:0] STEADY_ADDRESS [9] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04,
                                                8'h05, 8'h06, 8'h07, 8'h0C};

  function automatic logic [31:0] steady_value(logic [7:0] address);
    case (address)
      8'h00:   return 32'h5443_0105;
      8'h01:   return 32'(chip_row * 4 + chip_col);
      8'h04:   return 1028;
      8'h05:   return 256;
      8'h06:   return 1400;
      8'h07:   return 256;
      default: return 0;
    endcase
  endfunction

  longint stall_start = -1;
  longint stall_longest;
  longint stall_end;

  always @(negedge clk_root)
    if (in_valid && !in_ready && !in_reset) begin
      if (stall_start < 0)
        stall_start = cycle;
    end else if (stall_start >= 0) begin
      if (cycle > stall_start + 1 && stall_start > release_cycle + 12)
        $display("ingress held from cycle %0d for %0d cycles", stall_start, cycle - stall_start);
      if (cycle - stall_start > stall_longest) begin
        stall_longest = cycle - stall_start;
        stall_end = cycle;
      end
      stall_start = -1;
    end

  function automatic int responses_between(longint first, longint last);
    int count = 0;
    foreach (response_slot[index])
      if (response_slot[index] > first && response_slot[index] < last)
        count++;
    return count;
  endfunction

  task automatic test_config_reads();
    int     responses;
    longint idle_in;
    longint idle_out;
    longint idle_in_total = 0;
    longint idle_out_total = 0;
    start();
    send_frames(0, 2);
    for (int read = 0; read < 8; read++)
      config_read(STEADY_ADDRESS[read], steady_value(STEADY_ADDRESS[read]));
    send_frames(2, 3);
    wait_ingress_empty(6 * FRAME_PERIOD, "eight reads");
    stall_start = -1;
    stall_longest = 0;
    for (int read = 0; read < 9; read++)
      config_read(STEADY_ADDRESS[read], steady_value(STEADY_ADDRESS[read]));
    send_frames(5, 3);
    drain(8, "configuration reads");
    wait_responses(17, 100, "configuration reads");
    expect_tx_frames(8, "configuration reads");

    // no idle slot between headers 0 and 4
    if (header_slot.exists(0) && header_slot.exists(4)) begin
      responses = responses_between(header_slot[0], header_slot[4]);
      if (responses < 8)
        fail($sformatf("%0d responses between output headers 0 and 4, the first eight expected",
                       responses));
      if (header_slot[4] - header_slot[0] != 4 * (FRAME_WORDS + 1) + responses)
        fail($sformatf("frames 0 to 4 took %0d output slots with %0d responses, %0d expected",
                       header_slot[4] - header_slot[0], responses,
                       4 * (FRAME_WORDS + 1) + responses));
    end

    // ingress at full rate with eight outstanding
    if (in_header_cycle.exists(0) && in_header_cycle.exists(4) &&
        in_word_at_header[4] - in_word_at_header[0] != in_header_cycle[4] - in_header_cycle[0])
      fail("ingress stalled with eight reads outstanding");

    // The neighbours keep step with the ingress, so a frame reaches the packer
    // a fixed time after its ingress header. An output gap can then be no
    // longer than the ingress gap in front of its frame, rounded up to slots.
    for (int frame = 0; frame < 7; frame++)
      if (header_slot.exists(frame) && header_slot.exists(frame + 1) &&
          in_header_cycle.exists(frame) && in_header_cycle.exists(frame + 1)) begin
        idle_in = in_header_cycle[frame + 1] - in_header_cycle[frame] -
                  (in_word_at_header[frame + 1] - in_word_at_header[frame]);
        idle_out = header_slot[frame + 1] - header_slot[frame] - (FRAME_WORDS + 1) -
                   responses_between(header_slot[frame], header_slot[frame + 1]);
        idle_in_total += idle_in;
        idle_out_total += idle_out;
        if (idle_out > (idle_in + 3) / 4)
          fail($sformatf("output idle for %0d slots between frames %0d and %0d, ingress for %0d cycles",
                         idle_out, frame, frame + 1, idle_in));
      end
    $display("configuration reads: %0d idle output slots and %0d idle ingress cycles between headers 0 and 7",
             idle_out_total, idle_in_total);

    // the ninth holds in_ready low until a response of the second batch leaves
    $display("ninth read: ingress held for %0d cycles", stall_longest);
    if (stall_longest < 100)
      fail($sformatf("ninth outstanding read held the ingress for only %0d cycles", stall_longest));
    if (response_time.size() > 8 &&
        real'(stall_end) * period_ns < response_time[8] - 16.0 * 4.0 * period_ns)
      fail("ingress resumed long before a response of the second batch left");
    expect_full_rate(5, 7, "after the ninth read");
    expect_credits("configuration reads");
  endtask

  // ===========================================================================
  // Late sources
  // ===========================================================================

  task automatic test_late_sources();
    int row_link = 0;
    int other_row_link = 2;
    int col_report_link = 1;
    int col_late_link = 2;
    int reported_col = 0;
    int disabled_row_link = 1;

    start();

    // row links 0 and 2 stop in frame 2 until the row deadline has passed
    row_pause_frame[row_link] = 2;
    row_pause_kept[row_link] = 200;
    row_pause_cycles[row_link] = 256 + 200;
    row_kept[2 * 8 + wrap4(chip_col + row_link + 1)] = 200;
    row_pause_frame[other_row_link] = 2;
    row_pause_kept[other_row_link] = 230;
    row_pause_cycles[other_row_link] = 256 + 200;
    row_kept[2 * 8 + wrap4(chip_col + other_row_link + 1)] = 230;

    // column link 1 reports source column 0 late at its own row hop in frame 2
    remote_kept[(2 * 8 + col_report_link) * 4 + reported_col] = 100;

    // column link 2 stops after 200 words of frame 3 until its deadline has passed
    col_pause_frame[col_late_link] = 3;
    col_pause_kept[col_late_link] = 200;
    col_pause_cycles[col_late_link] = 2050;
    column_kept[3 * 8 + col_late_link] = 200;

    send_frames(0, 7);

    // Row link 1 is disabled for frames 7 and 8 and its neighbour stays
    // silent. The reads before the write let every row bank close frame 6
    // first, so that frame is kept whole.
    config_read(8'h02, 0);
    config_read(8'h03, 0);
    config_read(8'h00, 32'h5443_0105);
    config_read(8'h01, 32'(chip_row * 4 + chip_col));
    config_write(8'h02, 32'h2);
    send_frames(7, 2);
    config_write(8'h02, 32'h0);
    silent_first[disabled_row_link] = 7;
    silent_last[disabled_row_link] = 8;
    disable_first[disabled_row_link] = 6;
    disable_last[disabled_row_link] = 10;
    for (int frame = 7; frame <= 8; frame++)
      row_kept[frame * 8 + wrap4(chip_col + disabled_row_link + 1)] = 0;

    // local frame 9 never arrives, so row bank 0 closes it late and empty
    skip_frame(9);
    row_kept[9 * 8 + chip_col] = 0;
    send_frame(10);

    drain(11, "late sources");
    for (int link = 0; link < 6; link++) begin
      int frames = (link >= 3) ? 11 : (link == disabled_row_link) ? 8 : 10;
      if (tx_frames_seen[link] != frames || tx_frame[link] != 11)
        fail($sformatf("late sources: %0d frames on transmit link %0d up to frame %0d, %0d up to frame 10 expected",
                       tx_frames_seen[link], link, tx_frame[link] - 1, frames));
    end
    expect_register(8'h0B, 56 + 26 + 56, "DROP_COUNT of the late words");
    expect_register(8'h0C, 3 + 2 + 1, "LATE_COUNT");
    expect_register(8'h0A, 11, "FRAME_COUNT");
    expect_register(8'h03, 0, "LINK_DOWN after a disabled row link");
    expect_credits("late sources");
    expect_no_timeout("late sources");
  endtask

  // ===========================================================================
  // Dead neighbours
  // ===========================================================================

  task automatic test_dead_neighbour();
    int          row_link = 1;
    int          other_row_link = 2;
    int          col_link = 0;
    int          disabled_link = 1;
    logic [31:0] value;
    logic [31:0] down_links;
    longint      last_flit;

    start();
    send_frames(0, 14);

    // column link 1 disabled after frame 13 and enabled after frame 15, its
    // neighbour silent in between
    config_write(8'h02, 32'h10);
    config_read(8'h02, 32'h10);
    send_frames(14, 2);
    config_write(8'h02, 32'h0);
    send_frame(16);
    silent_first[disabled_link + 3] = 13;
    silent_last[disabled_link + 3] = 14;
    disable_first[disabled_link + 3] = 13;
    disable_last[disabled_link + 3] = 15;
    for (int frame = 13; frame <= 14; frame++)
      column_kept[frame * 8 + disabled_link] = 0;

    // both stop in the middle of frame 3
    while (!in_header_cycle.exists(3) || cycle < in_header_cycle[3] + 500)
      wait_cycles(1);
    dead[row_link] = 1;
    dead[other_row_link] = 1;
    dead[col_link + 3] = 1;
    feed_clear(row_link);
    feed_clear(other_row_link);
    feed_clear(col_link + 3);
    dead_row_source[wrap4(chip_col + row_link + 1)] = 1;
    dead_row_source[wrap4(chip_col + other_row_link + 1)] = 1;
    dead_row_frame = 3;
    stall_longest = 0;
    dead_col_link = col_link;
    dead_col_frame = 3;
    lenient_first = 2;
    lenient_last = 7;

    drain(17, "dead neighbours");
    down_links = 32'((1 << row_link) | (1 << other_row_link) | (1 << (col_link + 3)));
    read_register(8'h03, value);
    if (value != down_links)
      fail($sformatf("LINK_DOWN reads %02h, %02h expected", value, down_links));
    expect_full_rate(8, 12, "after the links went down");

    // The splitter waits on the dead row links until both time out. The
    // later one goes down LINK_TIMEOUT + 2 cycles after its last flit, and
    // in_ready rises four cycles after that.
    last_flit = (last_tx_flit[row_link] > last_tx_flit[other_row_link]) ?
                last_tx_flit[row_link] : last_tx_flit[other_row_link];
    $display("ingress resumed %0d cycles after the last flit to a dead row neighbour",
             stall_end - last_flit);
    if (stall_end - last_flit != LINK_TIMEOUT + 6)
      fail($sformatf("ingress resumed %0d cycles after the last flit to a dead row neighbour, %0d expected",
                     stall_end - last_flit, LINK_TIMEOUT + 6));

    // frame 14 dropped, frames 13 and 15 either way, frame 16 sent
    if (tx_frame[disabled_link + 3] != 17 || tx_frames_seen[disabled_link + 3] < 14 ||
        tx_frames_seen[disabled_link + 3] > 16)
      fail($sformatf("disabled column link sent %0d frames up to frame %0d, 14 to 16 up to frame 16 expected",
                     tx_frames_seen[disabled_link + 3], tx_frame[disabled_link + 3] - 1));
    expect_register(8'h02, 0, "LINK_DISABLE cleared");

    // A disabled bank is closed at once and holds up no frame. The three
    // packets in between cost at most one slot each, or none while the
    // output runs behind the ingress.
    if (header_slot.exists(13) && header_slot.exists(16) &&
        header_slot[16] - header_slot[13] > 3 * (FRAME_WORDS + 1) + 3)
      fail($sformatf("frames 13 to 16 took %0d output slots with three packets, at most %0d expected",
                     header_slot[16] - header_slot[13], 3 * (FRAME_WORDS + 1) + 3));
    expect_credits("dead neighbours");
    expect_no_timeout("dead neighbours");
  endtask

  // ===========================================================================
  // Silent column neighbour
  // ===========================================================================

  localparam int SILENT_FRAMES = 10;

  int  col_flits_out;
  real col_frame_end [int];

  always @(negedge clk_root)
    if (!in_reset && col_tx_valid[0]) begin
      col_flits_out++;
      if (col_flits_out % FRAME_FLITS == 0)
        col_frame_end[col_flits_out / FRAME_FLITS - 1] = $realtime;
    end

  // A half dropped by the hold limit closes when its writer takes the header
  // of the next frame, 3 or 4 cycles after the credit of that header's last
  // flit. The last flit of bank 0's frame on column link 0 trails bank 0's
  // own close by 12 cycles, so the dropped half is placed 15 cycles after
  // the credit on the same scale.
  localparam int DROPPED_CLOSE = 15;

  // Column neighbour 1 keeps its link up and returns every credit, but never
  // sends a frame. Its column bank closes late in every frame, and no link
  // goes down. The live column writers wait at the half of the frame two
  // back, and the hold limit drops the frame they wait with in some frames.
  task automatic test_silent_neighbour();
    int  silent_link = 1;
    int  longest_wait = 0;
    real timed_from;
    real dropped_close;
    real delay;
    real in_rate;
    real out_rate;

    start();
    col_flits_out = 0;
    col_frame_end.delete();
    silent_first[silent_link + 3] = 0;
    silent_last[silent_link + 3] = SILENT_FRAMES;
    dead_col_link = silent_link;
    dead_col_frame = 0;

    send_frames(0, SILENT_FRAMES);
    wait_ingress_empty(2 * SILENT_FRAMES * FRAME_PERIOD + 4000, "silent column neighbour");
    wait_output(SILENT_FRAMES, 4 * FRAME_PERIOD + 2000, "silent column neighbour");
    wait_cycles(2 * round_trip + 60);
    expect_tx_frames(SILENT_FRAMES, "silent column neighbour");

    // Column bank 0 closes with the last column flit of the scheduler, and a
    // dropped half with the next header of its link. The group times a frame
    // from the first of these closes, or from the output header of the frame
    // before if that comes later, and the silent bank is closed COL_DEADLINE
    // after it. The header follows within four clk_quarter slots.
    for (int frame = 0; frame < SILENT_FRAMES; frame++) begin
      if (!col_frame_end.exists(frame) || !header_time.exists(frame)) begin
        fail($sformatf("silent column neighbour: frame %0d not seen on the column link and the output", frame));
        continue;
      end
      timed_from = col_frame_end[frame];
      for (int link = 0; link < 3; link++)
        if (hold_dropped.exists(frame * 8 + link) && header_credit.exists((frame + 1) * 8 + link)) begin
          dropped_close = header_credit[(frame + 1) * 8 + link] + real'(DROPPED_CLOSE) * period_ns;
          if (dropped_close < timed_from)
            timed_from = dropped_close;
        end
      if (frame > 0 && header_time.exists(frame - 1) && header_time[frame - 1] > timed_from)
        timed_from = header_time[frame - 1];
      delay = (header_time[frame] - timed_from) / period_ns;
      $display("frame %0d: output header %0.1f cycles after the column group began to time it",
               frame, delay);
      if (delay < real'(COL_DEADLINE) || delay > real'(COL_DEADLINE + 16))
        fail($sformatf("frame %0d: output header %0.1f cycles after the column group began to time it, %0d to %0d expected",
                       frame, delay, COL_DEADLINE, COL_DEADLINE + 16));
    end

    rates(2, SILENT_FRAMES - 1, in_rate, out_rate);
    $display("silent column neighbour: frames 2 to %0d, %0.4f words out per clk_quarter cycle",
             SILENT_FRAMES - 1, out_rate);
    for (int link = 0; link < 6; link++)
      if (neighbour_wait_max[link] > longest_wait)
        longest_wait = neighbour_wait_max[link];
    $display("silent column neighbour: live neighbours waited at most %0d cycles for credit",
             longest_wait);
    if (longest_wait >= LINK_TIMEOUT)
      fail($sformatf("silent column neighbour: a live neighbour waited %0d cycles for credit, under %0d expected",
                     longest_wait, LINK_TIMEOUT));
    $display("hold drops %0d", hold_drops);

    expect_register(8'h0C, SILENT_FRAMES + hold_drops, "LATE_COUNT, the silent half and the dropped halves");
    expect_register(8'h0B, FRAME_WORDS * hold_drops, "DROP_COUNT of the frames dropped by the hold limit");
    expect_register(8'h0A, SILENT_FRAMES, "FRAME_COUNT");
    expect_register(8'h03, 0, "LINK_DOWN with a silent column neighbour");
    expect_credits("silent column neighbour");
  endtask

  // ===========================================================================
  // Wake from idle
  // ===========================================================================

  longint row_flit_from = -1;
  longint first_row_flit;
  bit     lone_watch;
  longint lone_flit [3];
  longint lone_credit [3];

  always @(negedge clk_root) begin
    if (row_flit_from >= 0 && first_row_flit < 0 && cycle >= row_flit_from && row_tx_valid != 3'b0)
      first_row_flit = cycle;
    if (lone_watch)
      for (int link = 0; link < 3; link++)
        if (lone_flit[link] < 0 && col_rx_valid[link])
          lone_flit[link] = cycle;
        else if (lone_flit[link] >= 0 && lone_credit[link] < 0 && col_rx_credit[link])
          lone_credit[link] = cycle;
  end

  // one frame on the ingress and on all six links at once, and the cycles
  // from its header at the ingress to its first row flit
  task automatic wake_frame(int frame, string what, output longint delay);
    col_lockstep = 0;
    for (int link = 0; link < 3; link++)
      feed_column(link, frame, cycle + 1);
    row_flit_from = cycle;
    first_row_flit = -1;
    send_frame(frame);
    drain(frame + 1, what);
    row_flit_from = -1;
    delay = -1;
    if (first_row_flit >= 0 && in_header_cycle.exists(frame))
      delay = first_row_flit - in_header_cycle[frame];
  endtask

  // The column neighbours are left one credit each, so the first flit of
  // their frame arrives alone. The credits are handed back once the dut
  // has returned that flit's credit, and the ingress sends the frame after.
  task automatic lone_flits(int frame, string what, output longint delay [3]);
    int kept [3];
    bit returned;

    col_lockstep = 0;
    @(negedge clk_root);
    for (int link = 0; link < 3; link++) begin
      kept[link] = neighbour_credit[link + 3] - 1;
      neighbour_credit[link + 3] = 1;
      lone_flit[link] = -1;
      lone_credit[link] = -1;
      feed_column(link, frame, cycle + 1);
    end
    lone_watch = 1;
    returned = 0;
    for (int step = 0; step < 40 && !returned; step++) begin
      @(negedge clk_root);
      returned = lone_credit[0] >= 0 && lone_credit[1] >= 0 && lone_credit[2] >= 0;
    end
    lone_watch = 0;
    for (int link = 0; link < 3; link++) begin
      neighbour_credit[link + 3] += kept[link];
      delay[link] = (lone_credit[link] >= 0) ? lone_credit[link] - lone_flit[link] : -1;
    end

    send_frame(frame);
    drain(frame + 1, what);
  endtask

  // a frame on the ingress alone, the row neighbours six cycles behind it
  // and the column neighbours after its last word
  task automatic ingress_alone(int frame, string what, output longint delay);
    col_lockstep = 1;
    row_delay = 6;
    row_flit_from = cycle;
    first_row_flit = -1;
    send_frame(frame);
    drain(frame + 1, what);
    row_flit_from = -1;
    row_delay = 0;
    delay = -1;
    if (first_row_flit >= 0 && in_header_cycle.exists(frame))
      delay = first_row_flit - in_header_cycle[frame];
  endtask

  task automatic expect_all_returned(string what);
    for (int link = 0; link < 6; link++)
      expect_returned(link, $sformatf("%s, link %0d", what, link));
  endtask

  task automatic test_wake_idle();
    longint wake_delay;
    longint awake_delay;
    longint ingress_delay;
    longint ingress_awake_delay;
    longint lone_delay [3];
    longint lone_awake_delay [3];

    start();

    // columns ahead of this chip's own path at the wake
    config_write(8'h06, 2000);
    row_delay = 0;
    for (int link = 0; link < 6; link++)
      withhold_from[link] = 2 * 514 - 8;
    send_frames(0, 2);
    drain(2, "before idle");

    // idle, then the last eight credits of every link
    wait_cycles(400);
    quiet_check = 1;
    for (int link = 0; link < 6; link++)
      release_withheld[link] = 1;
    wait_cycles(60);
    quiet_check = 0;
    for (int link = 0; link < 6; link++)
      if (withheld[link] != 0 || neighbour_credit[link] != RX_DEPTH)
        fail($sformatf("link %0d: credits not settled before the wake", link));

    // one frame wakes the block
    wake_frame(2, "wake", wake_delay);
    expect_tx_frames(3, "wake");
    expect_credits("wake");
    expect_register(8'h0B, 0, "nothing dropped");
    expect_register(8'h0C, 0, "nothing late");

    // the column links wake it alone, then the ingress alone
    wait_cycles(460);
    lone_flits(3, "column wake", lone_delay);
    expect_tx_frames(4, "column wake");
    expect_credits("column wake");
    wait_cycles(460);
    ingress_alone(4, "ingress wake", ingress_delay);
    expect_tx_frames(5, "ingress wake");
    expect_credits("ingress wake");
    expect_all_returned("from idle");

    // The same steps after as long a quiet time, with IDLE_COUNT at 0 so
    // that the clocks never stop. The wake opens the gated branch at the
    // edge after the capture, so every delay must equal the one from idle.
    config_write(8'h07, 0);
    wait_cycles(460);
    wake_frame(5, "no idle", awake_delay);
    wait_cycles(460);
    lone_flits(6, "column links without idle", lone_awake_delay);
    wait_cycles(460);
    ingress_alone(7, "ingress without idle", ingress_awake_delay);
    expect_tx_frames(8, "no idle");

    $display("first row flit %0d cycles after the ingress header from idle, %0d with IDLE_COUNT 0",
             wake_delay, awake_delay);
    if (wake_delay < 0 || wake_delay != awake_delay)
      fail($sformatf("first row flit %0d cycles after the header from idle, %0d without idle, equal expected",
                     wake_delay, awake_delay));
    $display("ingress alone: first row flit %0d cycles after the header from idle, %0d with IDLE_COUNT 0",
             ingress_delay, ingress_awake_delay);
    if (ingress_delay < 0 || ingress_delay != ingress_awake_delay)
      fail($sformatf("ingress alone: first row flit %0d cycles after the header from idle, %0d without idle, equal expected",
                     ingress_delay, ingress_awake_delay));
    for (int link = 0; link < 3; link++) begin
      $display("col link %0d: lone flit credited after %0d cycles from idle, %0d with IDLE_COUNT 0",
               link, lone_delay[link], lone_awake_delay[link]);
      if (lone_delay[link] < 0 || lone_delay[link] > 12 || lone_delay[link] != lone_awake_delay[link])
        fail($sformatf("col link %0d: lone flit credited after %0d cycles from idle, %0d without idle, equal and at most 12 expected",
                       link, lone_delay[link], lone_awake_delay[link]));
    end

    expect_credits("no idle");
    expect_all_returned("no idle");
    expect_register(8'h0B, 0, "nothing dropped");
    expect_register(8'h0C, 0, "nothing late");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // reset at a chosen clk_root phase after a rising edge of bf_clk
  task automatic reset_at_phase(int phase, int length = 3);
    longint rises = bf_rises;
    while (bf_rises == rises)
      wait_cycles(1);
    wait_cycles(phase);
    start(length);
  endtask

  task automatic test_reset_phases();
    start();
    for (int phase = 0; phase < 4; phase++) begin
      send_frames(0, 3);
      while (!in_header_cycle.exists(2) || cycle < in_header_cycle[2] + 600)
        wait_cycles(1);
      if (!in_frame)
        fail("output not busy when reset was applied");
      reset_at_phase(phase);
    end
    send_frames(0, 3);
    drain(3, "after the resets");
    expect_tx_frames(3, "after the resets");
    expect_credits("after the resets");
  endtask

  task automatic check_initial_credits(string what);
    for (int link = 0; link < 6; link++) begin
      if (initial_credits[link] != RX_DEPTH)
        fail($sformatf("%s: %0d initial credits on link %0d", what, initial_credits[link], link));
      if (first_credit_cycle[link] - release_cycle > 76)
        fail($sformatf("%s: first initial credit on link %0d came %0d cycles after rst_n rose",
                       what, link, first_credit_cycle[link] - release_cycle));
    end
  endtask

  task automatic test_reset_skew();
    int skews [3][6] = '{'{48, 48, 48, 48, 48, 48},
                         '{-48, -48, -48, -48, -48, -48},
                         '{-24, 24, 0, 13, -13, 24}};
    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < 6; link++)
        skew[link] = skews[round][link];
      start();
      wait_cycles(100);
      check_initial_credits($sformatf("skew round %0d", round));
      expect_credits($sformatf("skew round %0d", round));
    end
    send_frames(0, 4);
    drain(4, "skewed reset");
    expect_tx_frames(4, "skewed reset");
    expect_full_rate(0, 3, "skewed reset");
    expect_credits("skewed reset");
  endtask

  // small generator of our own, so that a seed gives the same run anywhere
  int unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % limit;
  endfunction

  // Holds the neighbour's credits back for "cycles" cycles from the next
  // pulse on, and gives the cycles between the flits on either side.
  task automatic hold_row_credits(int link, int cycles, output longint gap);
    longint last_flit = -1;
    @(negedge clk_root);
    while (!row_tx_credit[link])
      @(negedge clk_root);
    hold_credits[link] = 1;
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk_root);
      if (row_tx_valid[link])
        last_flit = cycle;
    end
    hold_credits[link] = 0;
    do
      @(negedge clk_root);
    while (!row_tx_valid[link]);
    gap = cycle - last_flit;
  endtask

  task automatic test_reset_traffic();
    int     offset;
    int     phase;
    longint credit_gap;

    random_state = seed;
    start();
    send_frames(0, 3);
    offset = int'(random_below(2 * FRAME_PERIOD));
    phase = int'(random_below(4));
    $display("reset %0d cycles into frame 1 at phase %0d", offset, phase);
    while (!in_header_cycle.exists(1) || cycle < in_header_cycle[1] + offset)
      wait_cycles(1);

    // Every input moves in the first cycle after reset ends. A credit pulse
    // one cycle earlier falls in reset and must be ignored.
    rst_n = 0;
    reset_fall_cycle = cycle;
    reset_count++;
    in_reset = 1;
    clear_state();
    for (int link = 0; link < 6; link++) begin
      initial_pool[link] = POOL - (link % 2);
      early_flits[link] = 2;
    end
    wait_cycles(3);
    rst_n = 1;
    release_cycle = cycle;
    in_reset = 0;
    for (int link = 0; link < 6; link++) begin
      feed_word_t entry;
      entry.word = (link < 3) ? 32'h0 : col_neighbour_header(link - 3, 0);
      entry.ready = release_cycle + 10;
      header_sent_early[link] = 1;
      feed_push(link, entry);
      extra_pulse[link] = release_cycle + 8 + 2 * (link % 2);
    end
    wait_cycles(9);
    set_position(chip_row, chip_col);
    wait_cycles(200);

    // Row neighbour 0 returns a credit only every third cycle. Its link then
    // carries a third of a flit per cycle and holds the ingress to two thirds
    // of full rate.
    credit_spacing[0] = 3;
    send_frames(0, 3);

    // Row link 0 is disabled for frames 3 and 4 while its splitter output
    // is backed up, and its neighbour stays silent. The tail of frame 2 is
    // still sent, but the write can close its row bank early.
    config_write(8'h02, 32'h1);
    send_frames(3, 2);
    config_write(8'h02, 32'h0);
    send_frames(5, 2);
    lenient_first = 2;
    lenient_last = 2;
    silent_first[0] = 3;
    silent_last[0] = 4;
    disable_first[0] = 2;
    disable_last[0] = 5;
    for (int frame = 3; frame <= 4; frame++)
      row_kept[frame * 8 + wrap4(chip_col + 1)] = 0;

    // Row neighbour 0 keeps its credits back for LINK_TIMEOUT + 1 cycles
    // after one pulse, in the middle of frame 1. Its transmitter then waits
    // that long with a full queue, one cycle short of the timeout.
    while (!in_header_cycle.exists(1) || cycle < in_header_cycle[1] + 300)
      wait_cycles(1);
    hold_row_credits(0, LINK_TIMEOUT + 1, credit_gap);
    $display("row link 0: flits %0d cycles apart around the held credit", credit_gap);
    if (credit_gap != LINK_TIMEOUT + 2)
      fail($sformatf("row link 0: flits %0d cycles apart around the held credit, %0d expected",
                     credit_gap, LINK_TIMEOUT + 2));

    drain(7, "after reset in traffic");
    for (int link = 1; link < 6; link++)
      if (tx_frames_seen[link] != 7)
        fail($sformatf("after reset in traffic: %0d frames on transmit link %0d, 7 expected",
                       tx_frames_seen[link], link));
    if (tx_frames_seen[0] < 4 || tx_frames_seen[0] > 5 || tx_frame[0] != 7)
      fail($sformatf("disabled row link sent %0d frames up to frame %0d, 4 or 5 up to frame 6 expected",
                     tx_frames_seen[0], tx_frame[0] - 1));
    expect_register(8'h01, 32'(chip_row * 4 + chip_col), "write in the first cycle");
    expect_register(8'h03, 0, "LINK_DOWN after a disabled row link");
    expect_credits("after reset in traffic");
  endtask

  // ===========================================================================
  // Second observation
  // ===========================================================================

  task automatic test_resync();
    longint rises;

    // idle must wait for the initial credits
    array_reset(3);
    set_position(chip_row, chip_col);
    config_write(8'h07, 32);
    wait_cycles(200);
    check_initial_credits("short idle count");
    expect_register(8'h09, 32'h2, "STATUS after reset");

    // first observation, with a FRAME_NEXT write while frames are open
    send_frames(0, 2);
    config_write(8'h08, 32'h40);
    send_frames(2, 1);
    drain(3, "first observation");
    wait_cycles(200);
    rises = bf_rises;
    quiet_check = 1;
    wait_cycles(400);
    quiet_check = 0;
    if (bf_rises - rises < 99)
      fail($sformatf("bf_clk rose %0d times while idle after the last frame", bf_rises - rises));
    expect_register(8'h0D, 1, "FRAME_NEXT write while a frame is open");
    expect_register(8'h08, 3, "next frame after the first observation");

    // second observation restarts at frame 0
    config_write(8'h08, 0);
    expect_register(8'h08, 0, "FRAME_NEXT while quiet");
    out_frame = 0;
    out_frames_seen = 0;
    for (int link = 0; link < 6; link++) begin
      tx_frame[link] = 0;
      tx_frames_seen[link] = 0;
    end
    send_frames(0, 3);
    drain(3, "second observation");
    expect_tx_frames(3, "second observation");
    expect_register(8'h0A, 6, "FRAME_COUNT");
    expect_register(8'h0B, 0, "nothing dropped");
    expect_credits("second observation");
  endtask

  // ===========================================================================
  // Read responses, FRAME_NEXT and STATUS
  // ===========================================================================

  // neighbours in step with the ingress, no pauses, no reset skew
  function automatic void plain_timing();
    row_delay = 6;
    col_delay = 24;
    for (int link = 0; link < 3; link++) begin
      row_pause_frame[link] = -1;
      col_pause_frame[link] = -1;
    end
    for (int link = 0; link < 6; link++)
      skew[link] = 0;
  endfunction

  task automatic expect_answer(int index, logic [31:0] value, string what);
    if (response_data.size() <= index)
      fail($sformatf("%s: no response", what));
    else if (response_data[index] !== value)
      fail($sformatf("%s reads %08h, %08h expected", what, response_data[index], value));
  endtask

  // A read waits about one frame period and one scheduler pass for its
  // slot, and a frame already waiting at the packer can add one more frame
  // period: 1,028 + 514 + 1,028 cycles.
  localparam int RESPONSE_BOUND = 2600;

  // One read of ID once "after" output frames have left, with the ingress
  // kept full up to frame "frames" - 1.
  task automatic response_case(string label, int after, int frames);
    int     next = 0;
    int     behind = -1;
    longint answered;
    longint latency;

    while (next < frames) begin
      if (ingress.size() < FRAME_WORDS) begin
        send_frame(next);
        next++;
      end
      if (behind < 0 && out_frames_seen >= after) begin
        config_read(8'h00, 32'h0, 32'h0);
        behind = frames - next;
      end
      wait_cycles(1);
    end
    drain(frames, $sformatf("response_latency case (%s)", label));
    wait_responses(1, 200, $sformatf("response_latency case (%s)", label));

    if (behind < 3)
      fail($sformatf("response_latency case (%s): %0d frames behind the read, 3 or more needed",
                     label, behind));
    if (read_accepted.size() == 0 || response_time.size() == 0)
      return;
    answered = longint'(response_time[0] / period_ns + 0.5);
    latency = answered - read_accepted[0];
    $display("latency response_%s %0d", label, latency);
    if (latency > RESPONSE_BOUND)
      fail($sformatf("response_latency case (%s): ID answered %0d clk_root cycles after the read, at most %0d expected",
                     label, latency, RESPONSE_BOUND));
  endtask

  task automatic test_response_latency();
    int silent_link = 1;

    // Column neighbour 1 skips frame 2, its frame 3 header closes that
    // half late, and the packer runs back to back from then on.
    plain_timing();
    start();
    silent_first[silent_link + 3] = 2;
    silent_last[silent_link + 3] = 2;
    column_kept[2 * 8 + silent_link] = 0;
    response_case("a", 5, 12);

    // Column frames 1,300 cycles after the ingress headers, on a timeline
    // that the read does not move. The first header is taken two edges after
    // the timeline starts.
    plain_timing();
    start();
    col_delay = 1300 - FRAME_PERIOD + 2;
    schedule_columns(0, 12, cycle);
    response_case("b", 4, 12);
  endtask

  // The outcome depends on where the read falls against clk_quarter, so the
  // packets are repeated with one cycle more before them each time.
  task automatic test_frame_next_after_read();
    int answers = 0;

    plain_timing();
    start();
    wait_cycles(300);

    for (int step = 0; step < 4; step++) begin
      config_read(8'h00, 32'h0, 32'h0);
      config_write(8'h08, 32'h0120 + step);
      config_read(8'h08, 32'h0, 32'h0);
      config_read(8'h0D, 32'h0, 32'h0);
      answers += 3;
      wait_responses(answers, 400, "frame_next_after_read");
      expect_answer(answers - 2, 32'h0120 + step,
                    $sformatf("frame_next_after_read: FRAME_NEXT written right behind a read, step %0d,", step));
      expect_answer(answers - 1, 32'h0,
                    $sformatf("frame_next_after_read: ERR_COUNT after that write, step %0d,", step));
      config_write(8'h0D, 32'h0);
      wait_cycles(40 + step);

      config_read(8'h00, 32'h0, 32'h0);
      config_read(8'h09, 32'h0, 32'h0);
      answers += 2;
      wait_responses(answers, 400, "frame_next_after_read");
      expect_answer(answers - 1, 32'h2,
                    $sformatf("frame_next_after_read: STATUS read right behind a read, step %0d,", step));
      wait_cycles(40 + step);
    end
  endtask

  localparam int RACE_FRAME = 'h0700;

  bit     race_watch;
  longint race_header_edge;

  always @(negedge clk_root)
    if (race_watch && race_header_edge < 0 && row_rx_valid[0])
      race_header_edge = cycle + 1;

  // Row neighbour 0 sends frame RACE_FRAME with its header at the pins
  // "offset" edges after the edge that takes the last word of the write.
  task automatic test_frame_next_header_race();
    feed_word_t  entry;
    longint      header_edge;
    logic [31:0] frame_next;
    logic [31:0] errors;
    logic [31:0] drops;
    bit          ignored;
    bit          taken;

    plain_timing();

    // Headers 5 or more edges early are dropped before the write, which the pins cannot tell from a mix.
    for (int offset = -4; offset <= 2; offset++) begin
      start();
      lenient_first = RACE_FRAME;
      lenient_last = RACE_FRAME;
      out_frame = RACE_FRAME;
      for (int link = 3; link < 6; link++)
        tx_frame[link] = RACE_FRAME;
      wait_cycles(300);

      // header ten edges on
      @(negedge clk_root);
      header_edge = cycle + 10;
      entry.word = RACE_FRAME;
      entry.ready = header_edge - 1;
      feed_push(0, entry);
      for (int index = 0; index < FRAME_WORDS; index++) begin
        entry.word = row_neighbour_word(0, RACE_FRAME, index);
        feed_push(0, entry);
      end
      race_header_edge = -1;
      race_watch = 1;

      // A packet pushed at a falling edge has its last word taken at the
      // fifth rising edge after it.
      while (cycle < header_edge - offset - 5)
        @(negedge clk_root);
      config_write(8'h08, RACE_FRAME);
      wait_cycles(700);
      race_watch = 0;

      // outcome
      if (race_header_edge - frame_write_edge != offset)
        fail($sformatf("frame_next_header_race: header %0d edges after the write, %0d planned",
                       race_header_edge - frame_write_edge, offset));
      read_register(8'h08, frame_next);
      read_register(8'h0D, errors);
      read_register(8'h0B, drops);
      $display("frame_next_header_race: header %0d edges after the write, FRAME_NEXT %04h, ERR_COUNT %0d, DROP_COUNT %0d",
               offset, frame_next, errors, drops);
      ignored = frame_next == 0 && errors == 1 && drops == FRAME_WORDS;
      taken = frame_next == RACE_FRAME && errors == 0 && drops == 0;
      if (!ignored && !taken)
        fail($sformatf("frame_next_header_race: header %0d edges after the write gives FRAME_NEXT %04h, ERR_COUNT %0d and DROP_COUNT %0d, the outcome of neither order",
                       offset, frame_next, errors, drops));
    end
  endtask

  localparam int STATUS_READS = 30;

  task automatic test_status_settled();
    int clear = 0;

    plain_timing();
    start();
    send_frames(0, 3);
    wait_ingress_empty(4 * FRAME_PERIOD, "status_settled");

    // reads while the frames drain
    for (int read = 0; read < STATUS_READS; read++) begin
      config_read(8'h09, 32'h0, 32'h0);
      wait_cycles(100);
    end
    drain(3, "status_settled");
    wait_responses(STATUS_READS, 2000, "status_settled");

    // bit 1 in every read
    foreach (response_data[index])
      if (!response_data[index][1])
        clear++;
    $display("status_settled: STATUS bit 1 clear in %0d of %0d reads", clear, response_data.size());
    if (clear != 0)
      fail($sformatf("status_settled: STATUS bit 1 clear in %0d of %0d reads while frames flow",
                     clear, response_data.size()));
  endtask

  // ===========================================================================
  // Column stall with a silent column neighbour
  // ===========================================================================

  localparam int STALL_FRAMES = 14;

  // Column neighbour A skips frame 2, B sends nothing from frame 7 on and C
  // sends every frame. Row neighbours send 0 to 100 cycles behind the ingress
  // and column neighbours 1,100 to 1,300 cycles after its header, drawn for
  // every frame and neighbour from "draw". The column draws move on by "turn"
  // links.
  task automatic stall_traffic(string what, int link_a, int link_b, int turn, int unsigned draw,
                               int frames = STALL_FRAMES);

    // neighbour timing
    plain_timing();
    start();
    random_state = draw;
    row_delay = 0;
    col_lockstep = 0;
    col_at_header = 1;
    for (int frame = 0; frame < frames; frame++)
      for (int link = 0; link < 3; link++) begin
        row_lag[frame * 8 + link] = int'(random_below(101));
        col_lag[frame * 8 + (link + turn) % 3] = 1100 + int'(random_below(201));
      end

    // silent column neighbours
    silent_first[link_a + 3] = 2;
    silent_last[link_a + 3] = 2;
    column_kept[2 * 8 + link_a] = 0;
    silent_first[link_b + 3] = 7;
    silent_last[link_b + 3] = frames;
    dead_col_link = link_b;
    dead_col_frame = 7;

    send_frames(0, frames);
    drain(frames, what);
    expect_tx_frames(frames, what);
    $display("%s: draw %0d, longest credit waits %0d %0d %0d, %0d %0d %0d", what, draw,
             neighbour_wait_max[0], neighbour_wait_max[1], neighbour_wait_max[2],
             neighbour_wait_max[3], neighbour_wait_max[4], neighbour_wait_max[5]);
    $display("hold drops %0d", hold_drops);
  endtask

  // The roles move on by "turn" links with the draws, so turn 0 makes C
  // link 2, turn 1 makes it link 0 and turn 2 makes it link 1. The draws
  // come from the run's seed.
  task automatic column_stall(string what, int turn);
    int link_c = (turn + 2) % 3;
    int held = 0;

    stall_traffic(what, turn % 3, (turn + 1) % 3, turn, seed);
    for (int link = 0; link < 6; link++)
      if (neighbour_wait_max[link] >= LINK_TIMEOUT)
        fail($sformatf("%s: neighbour on link %0d waited %0d cycles for credit, under %0d expected",
                       what, link, neighbour_wait_max[link], LINK_TIMEOUT));

    // A run in which C loses no frame to the hold limit leaves the limit of
    // its column writer untested, so it fails.
    for (int frame = 0; frame < STALL_FRAMES; frame++)
      if (hold_dropped.exists(frame * 8 + link_c))
        held++;
    if (held == 0)
      fail($sformatf("%s: no frame of col link %0d dropped by the hold limit", what, link_c));

    // frame 2 of A, frames 7 on of B, and every dropped half close late
    expect_register(8'h0C, 1 + STALL_FRAMES - 7 + hold_drops, $sformatf("%s: LATE_COUNT", what));
    expect_register(8'h0B, FRAME_WORDS * hold_drops, $sformatf("%s: DROP_COUNT", what));
    expect_register(8'h03, 0, $sformatf("%s: LINK_DOWN", what));
  endtask

  task automatic test_column_stall();
    column_stall("column_stall", 0);
  endtask

  task automatic test_column_stall_rotated();
    column_stall("column_stall_rotated", 2);
  endtask

  task automatic test_column_stall_link0();
    column_stall("column_stall_link0", 1);
  endtask

  // ===========================================================================
  // Hold limit with live column neighbours
  // ===========================================================================

  // Draw 19 with A on link 2, B on link 1 and C on link 0. No live neighbour
  // waits more than 977 cycles for credit here, even with the limit off, so
  // every frame they send must reach the output. A limit counted from the
  // header drops frame 9 of link 0 about 940 cycles into its neighbour's
  // wait. Frames 11 on are left out, because from there the live neighbours
  // wait 1,029 cycles with the limit off and the limit rightly drops them.
  localparam int unsigned HOLD_LIVE_DRAW   = 19;
  localparam int          HOLD_LIVE_FRAMES = 11;

  task automatic test_hold_limit_live();
    string what = "hold_limit_live";

    stall_traffic(what, 2, 1, 0, HOLD_LIVE_DRAW, HOLD_LIVE_FRAMES);
    for (int link = 0; link < 6; link++)
      if (neighbour_wait_max[link] >= HOLD_LIMIT)
        fail($sformatf("%s: neighbour on link %0d waited %0d cycles for credit, under %0d expected",
                       what, link, neighbour_wait_max[link], HOLD_LIMIT));
    if (hold_drops != 0)
      fail($sformatf("%s: %0d frames of live column neighbours dropped", what, hold_drops));

    // frame 2 of A and frames 7 on of B close late, and nothing is dropped
    expect_register(8'h0C, 1 + HOLD_LIVE_FRAMES - 7, $sformatf("%s: LATE_COUNT", what));
    expect_register(8'h0B, 0, $sformatf("%s: DROP_COUNT", what));
    expect_register(8'h03, 0, $sformatf("%s: LINK_DOWN", what));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0 && response_expect.size() != 0)
      fail($sformatf("%0d read responses never arrived", response_expect.size()));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    $finish;
  endtask

  // Tests joined by "+" run one after another in one run, each from its own
  // reset, because the bench is held to twelve runs.
  string tests [$];

  function automatic void split_tests();
    int from = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == "+") begin
        tests.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
  endfunction

  // The testbench patch of release 1.3 matches the list below line for
  // line, so the new tests take their watchdogs here.
  function automatic real fault_watchdog_ns(string name);
    case (name)
      "response_latency":                                     return 700_000.0;
      "column_stall", "column_stall_rotated",
      "column_stall_link0", "hold_limit_live":                return 500_000.0;
      "frame_next_after_read", "frame_next_header_race",
      "status_settled":                                       return 300_000.0;
      default:                                                return test_watchdog_ns(name);
    endcase
  endfunction

  function automatic real test_watchdog_ns(string name);
    case (name)
      "workload", "dead_neighbour", "resync", "reset_phases",
      "wake_idle", "silent_neighbour":                        return 400_000.0;
      "round_trip":                                           return 600_000.0;
      default:                                                return 300_000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":         test_workload();
      "dead_neighbour":   test_dead_neighbour();
      "wake_idle":        test_wake_idle();
      "late_sources":     test_late_sources();
      "reset_phases":     test_reset_phases();
      "reset_skew":       test_reset_skew();
      "config_reads":     test_config_reads();
      "round_trip":       test_round_trip();
      "response_latency": test_response_latency();
      "frame_next_after_read":  test_frame_next_after_read();
      "frame_next_header_race": test_frame_next_header_race();
      "status_settled":   test_status_settled();
      "column_stall":     test_column_stall();
      "column_stall_rotated": test_column_stall_rotated();
      "column_stall_link0":   test_column_stall_link0();
      "hold_limit_live":  test_hold_limit_live();
      "config_regs":      test_config_regs();
      "reset_traffic":    test_reset_traffic();
      "resync":           test_resync();
      "silent_neighbour": test_silent_neighbour();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rt=%d", round_trip));
    void'($value$plusargs("period_ns=%f", period_ns));
    split_tests();
    watchdog_ns = 0.0;
    foreach (tests[index])
      watchdog_ns += fault_watchdog_ns(tests[index]);
    for (int link = 0; link < 6; link++)
      skew[link] = 0;
    rst_n = 0;
    in_reset = 1;
    wait_cycles(2);

    foreach (tests[index])
      run_test(tests[index]);
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
