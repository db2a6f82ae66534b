// =============================================================================
// teak_link_model.sv    One neighbour chip on one link
// =============================================================================

module teak_link_model
  import teak_tb_pkg::*;
#(
  parameter int LINK = 0                // 0 to 2 row links, 3 to 5 column links
) (
  input  logic        clk,
  // neighbour transmitter to the dut receiver
  output logic [15:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_credit,
  // dut transmitter to the neighbour receiver
  input  logic [15:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_credit
);

  localparam bit    COLUMN = LINK >= 3;
  localparam int    INDEX  = COLUMN ? LINK - 3 : LINK;
  localparam string NAME   = COLUMN ? $sformatf("col link %0d", LINK - 3)
                                    : $sformatf("row link %0d", LINK);

  // ===========================================================================
  // Reset of the neighbour
  // ===========================================================================

  // A neighbour leaves reset with the array, shifted by its own skew. It
  // counts credits from the end of its reset and returns its initial credits
  // 64 cycles later, one adapter stage from the dut pins.
  function automatic bit neighbour_in_reset();
    return in_reset || cycle < release_cycle + skew[LINK] + 10;
  endfunction

  function automatic longint initial_credit_cycle();
    return release_cycle + skew[LINK] + 75;
  endfunction

  // ===========================================================================
  // Neighbour transmitter
  // ===========================================================================

  longint credit_due [$];               // cycles at which dut credits become usable
  longint flit_cycle [$];               // flits still owed a credit by the dut
  int     flit_frame [$];               // their frames
  int     flit_prior [$];               // frames sent before theirs
  int     flit_place [$];               // their places in the frame, header flits 0 and 1
  longint wait_start;
  bit     high_half;
  int     credits_counted;
  int     early_sent;
  int     words_sent;
  int     sending_frame;
  int     prior_frame;

  task automatic reset_transmitter();
    credit_due.delete();
    flit_cycle.delete();
    flit_frame.delete();
    flit_prior.delete();
    flit_place.delete();
    prior_frame = NO_FRAME;
    words_sent = 0;
    sending_frame = NO_FRAME;
    neighbour_credit[LINK] = 0;
    credits_counted = 0;
    high_half = 0;
    wait_start = -1;
    early_sent = 0;
    initial_credits[LINK] = 0;
    first_credit_cycle[LINK] = -1;
    flits_to_dut[LINK] = 0;
    credits_from_dut[LINK] = 0;
  endtask

  // ===========================================================================
  // Column writer hold limit
  // ===========================================================================

  int     waited;
  int     wait_frame;
  int     wait_prior;

  // A wait that ends at the limit leaves the frame to the output header.
  task automatic end_wait();
    if (COLUMN && waited >= hold_wait_first())
      hold_wait[wait_frame * 8 + INDEX] = waited;
  endtask

  // A header of E + 1 after a missing frame E is never dropped by the limit,
  // and whether the writer drops it once E closes is not seen here.
  task automatic watch_wait();
    if (!COLUMN || waited != hold_wait_last() + 1)
      return;
    if (wait_prior == NO_FRAME || wait_prior == wait_frame - 1)
      fail($sformatf("%s: credit wait of %0d cycles with frame %0d, which a drop by the hold limit ends after %0d or %0d",
                     NAME, waited, wait_frame, hold_wait_first(), hold_wait_drop_last()));
    else
      fail($sformatf("%s: frame %0d after frame %0d held past the hold limit, which the bench cannot predict",
                     NAME, wait_frame, wait_prior));
  endtask

  // The dut may still drive its outputs until edge A + 2 of its reset, while
  // the neighbour is already in reset and ignores them.
  always @(negedge clk) begin
    if (in_reset || cycle < reset_fall_cycle + 5) begin
      if (rx_credit && cycle >= reset_fall_cycle + 5)
        fail($sformatf("%s: credit pulse from the dut in reset", NAME));
      reset_transmitter();
    end else if (rx_credit) begin
      if (cycle < release_cycle + 74 && credits_counted >= early_sent)
        fail($sformatf("%s: credit pulse %0d cycles after rst_n rose, before initial credits may start",
                       NAME, cycle - release_cycle));
      if (!dead[LINK] && !neighbour_in_reset()) begin
        credits_counted++;
        credits_from_dut[LINK]++;
        if (credits_counted <= RX_DEPTH) begin
          initial_credits[LINK]++;
          if (first_credit_cycle[LINK] < 0)
            first_credit_cycle[LINK] = cycle;
          else if (early_sent == 0 && cycle != first_credit_cycle[LINK] + credits_counted - 1)
            fail($sformatf("%s: initial credit %0d not in consecutive cycles", NAME, credits_counted));
        end else if (flit_cycle.size() == 0) begin
          fail($sformatf("%s: credit pulse with no flit outstanding", NAME));
        end else begin
          longint sent;
          int     frame;
          int     place;
          sent = flit_cycle.pop_front();
          frame = flit_frame.pop_front();
          void'(flit_prior.pop_front());
          place = flit_place.pop_front();
          if (place == 1 && COLUMN)
            header_credit[frame * 8 + INDEX] = $realtime;
          if (measure_latency) begin
            latency_count++;
            if (cycle - sent > latency_max)
              latency_max = int'(cycle - sent);
          end
        end
        credit_due.push_back(cycle + round_trip - 12);
      end
    end
  end

  always @(posedge clk) begin
    #1;
    rx_valid = 0;
    rx_data  = '0;
    if (!neighbour_in_reset() && !dead[LINK]) begin
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        neighbour_credit[LINK]++;
      end
      if (feed_size(LINK) > 0 && feed_front(LINK).ready <= cycle) begin
        bit early;
        early = early_flits[LINK] > 0 && cycle >= release_cycle + 10;
        if (early) begin
          early_flits[LINK]--;
          early_sent++;
        end
        if (neighbour_credit[LINK] > 0 || early) begin
          if (words_sent % (FRAME_WORDS + 1) == 0 && !high_half) begin
            prior_frame = sending_frame;
            sending_frame = int'(feed_front(LINK).word[15:0]);
          end
          flit_frame.push_back(sending_frame);
          flit_prior.push_back(prior_frame);
          flit_place.push_back(2 * (words_sent % (FRAME_WORDS + 1)) + int'(high_half));
          rx_valid = 1;
          rx_data  = high_half ? feed_front(LINK).word[31:16] : feed_front(LINK).word[15:0];
          neighbour_credit[LINK]--;
          flits_to_dut[LINK]++;
          flit_cycle.push_back(cycle);
          if (high_half) begin
            feed_pop(LINK);
            words_sent++;
          end
          high_half = !high_half;
          if (wait_start >= 0)
            end_wait();
          wait_start = -1;
        end else begin
          if (wait_start < 0) begin
            wait_start = cycle;
            wait_frame = flit_frame.size() > 0 ? flit_frame[0] : sending_frame;
            wait_prior = flit_prior.size() > 0 ? flit_prior[0] : prior_frame;
          end
          waited = int'(cycle - wait_start);
          if (waited > neighbour_wait_max[LINK])
            neighbour_wait_max[LINK] = waited;
          watch_wait();
        end
      end else begin
        wait_start = -1;
      end
    end
  end

  // ===========================================================================
  // Neighbour receiver
  // ===========================================================================

  longint credit_out [$];               // cycles of credit pulses to the dut
  longint last_pulse;
  int     granted;
  int     flit_count;                   // flits of the current link frame
  logic [15:0] low_flit;
  int     frame;
  logic [31:0] header;
  bit     zero_seen [4];
  bit     initial_done;

  task automatic reset_receiver();
    credit_out.delete();
    last_pulse = -1;
    granted = 0;
    flit_count = 0;
    frame = NO_FRAME;
    initial_done = 0;
    flits_from_dut[LINK] = 0;
  endtask

  function automatic void schedule_credit(longint when);
    if (when < last_pulse + credit_spacing[LINK])
      when = last_pulse + credit_spacing[LINK];
    credit_out.push_back(when);
    last_pulse = when;
  endfunction

  task automatic check_word(int index, logic [31:0] word);
    logic [31:0] expected;
    if (logging && tx_log_count[LINK] < LOG_WORDS) begin
      tx_log[LINK][tx_log_count[LINK]] = word;
      tx_log_count[LINK]++;
    end
    if (index == 0) begin
      frame = int'(word[15:0]);
      header = word;
      for (int segment = 0; segment < 4; segment++)
        zero_seen[segment] = 0;
      // Row links forward every ingress frame, the scheduler sends in
      // sequence, and frames around a LINK_DISABLE write may be missing.
      if (!COLUMN) begin
        while (row_frame_index[INDEX] < ingress_frames.size() &&
               ingress_frames[row_frame_index[INDEX]] < frame &&
               may_drop(LINK, ingress_frames[row_frame_index[INDEX]]))
          row_frame_index[INDEX]++;
        tx_frame[LINK] = row_frame_index[INDEX] < ingress_frames.size() ?
                         ingress_frames[row_frame_index[INDEX]] : NO_FRAME;
        row_frame_index[INDEX]++;
      end else begin
        while (frame > tx_frame[LINK] && may_drop(LINK, tx_frame[LINK]))
          tx_frame[LINK]++;
      end
      if (must_drop(LINK, frame))
        fail($sformatf("%s: frame %0d sent while the link is disabled", NAME, frame));
      else if (frame != tx_frame[LINK])
        fail($sformatf("%s: frame %0d sent, %0d expected", NAME, frame, tx_frame[LINK]));
      tx_frame[LINK] = frame + 1;
      tx_frames_seen[LINK]++;
      if (!COLUMN) begin
        if (word[31:16] != 0)
          fail($sformatf("%s: row header %08h has bits above the frame number", NAME, word));
        return;
      end
      expected = col_tx_header(INDEX, frame);
      if (lenient(frame)) begin
        if (word[31:28] != 0 || word[23:0] != expected[23:0])
          fail($sformatf("%s: column header %08h, %08h expected apart from late flags",
                         NAME, word, expected));
      end else if (word != expected) begin
        fail($sformatf("%s: column header %08h, %08h expected", NAME, word, expected));
      end
      return;
    end
    index = index - 1;
    if (!COLUMN) begin
      expected = row_tx_word(INDEX, frame, index);
      if (word != expected)
        fail($sformatf("%s: frame %0d word %0d is %08h, %08h expected",
                       NAME, frame, index, word, expected));
      return;
    end
    expected = col_tx_word(INDEX, frame, index);
    if (lenient(frame)) begin
      int segment = index / SEGMENT;
      int source_col = int'(header[16 + 2 * segment +: 2]);
      if (word == 0 && !header[24 + source_col])
        fail($sformatf("%s: frame %0d word %0d is zero but source column %0d is not flagged late",
                       NAME, frame, index, source_col));
      else if (word == 0)
        zero_seen[segment] = 1;
      else if (zero_seen[segment] || word != expected)
        fail($sformatf("%s: frame %0d word %0d is %08h, %08h or a zero fill expected",
                       NAME, frame, index, word, expected));
      return;
    end
    if (index % SEGMENT >= col_tx_present(INDEX, frame, index))
      expected = '0;
    if (word != expected)
      fail($sformatf("%s: frame %0d word %0d is %08h, %08h expected", NAME, frame, index, word, expected));
  endtask

  always @(negedge clk) begin
    if (in_reset || cycle < reset_fall_cycle + 5) begin
      if (tx_valid && cycle >= reset_fall_cycle + 5)
        fail($sformatf("%s: tx_valid high in reset", NAME));
      reset_receiver();
    end else begin
      if (!initial_done && cycle >= initial_credit_cycle()) begin
        initial_done = 1;
        for (int count = 0; count < initial_pool[LINK]; count++)
          schedule_credit(cycle + count);
      end
      if (tx_valid) begin
        if (neighbour_in_reset())
          fail($sformatf("%s: flit sent while the neighbour is still in reset", NAME));
        // a pulse driven in this cycle reaches the dut only at the next edge
        if (flits_from_dut[LINK] >= granted - int'(tx_credit))
          fail($sformatf("%s: flit sent without credit", NAME));
        flits_from_dut[LINK]++;
        last_tx_flit[LINK] = cycle;
        if (withhold_from[LINK] >= 0 && flits_from_dut[LINK] > withhold_from[LINK])
          withheld[LINK]++;
        else if (!dead[LINK])
          schedule_credit(cycle + round_trip - 2);
        if (flit_count % 2 == 0)
          low_flit = tx_data;
        else
          check_word(flit_count / 2, {tx_data, low_flit});
        flit_count = (flit_count + 1) % (2 * (FRAME_WORDS + 1));
      end
      if (release_withheld[LINK]) begin
        release_withheld[LINK] = 0;
        withhold_from[LINK] = -1;
        for (int count = 0; count < withheld[LINK]; count++)
          schedule_credit(cycle + 3 * count);
        withheld[LINK] = 0;
      end
    end
  end

  always @(posedge clk) begin
    #1;
    tx_credit = 0;
    if (cycle == extra_pulse[LINK]) begin
      tx_credit = 1;
      if (cycle >= release_cycle + 10)
        granted++;
    end else if (!in_reset && !dead[LINK] && !hold_credits[LINK]) begin
      while (credit_out.size() > 0 && credit_out[0] < cycle)
        credit_out[0] = cycle;
      if (credit_out.size() > 0 && credit_out[0] == cycle) begin
        void'(credit_out.pop_front());
        tx_credit = 1;
        granted++;
      end
    end
  end

  initial begin
    rx_valid  = 0;
    rx_data   = '0;
    tx_credit = 0;
    reset_transmitter();
    reset_receiver();
  end

endmodule
