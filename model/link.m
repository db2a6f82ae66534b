-- ---------------------------------------------------------------------------
-- link.m  Credit link between two chips
-- ---------------------------------------------------------------------------

-- Each rule "cycle" is one clk_root cycle of both chips. Resets are asserted
-- and released between cycles.

const
  -- reset case
  ARRAY_RESET       : 0;
  LONE_RX_RESET     : 1;
  LONE_TX_RESET     : 2;
  WIDE_SKEW         : 3;
  RESET_CASE        : ARRAY_RESET;

  -- One reset after start-up is enough, because the second session starts as
  -- the first did. With no reset left, a stuck link cannot pass the liveness
  -- check by resetting.
  RESETS            : 1;

  -- sizes
  RX_DEPTH          : 2;
  FRAME_FLITS       : 3;
  FLIT_DELAY        : 2;
  CREDIT_DELAY      : 2;

  -- reset timing, with INIT_DELAY and SAFE_SKEW scaled from 64 and 48
  INIT_DELAY        : 4;
  MIN_RESET         : 4;
  ASSERT_SKEW       : 1;
  SAFE_SKEW         : 3;
  RELEASE_SKEW      : (RESET_CASE = WIDE_SKEW) ? INIT_DELAY + CREDIT_DELAY + 1 : SAFE_SKEW;

  -- The timeout must outlast the wait for the first initial credit, or a
  -- healthy link goes down after every reset.
  LINK_TIMEOUT      : RELEASE_SKEW + INIT_DELAY + CREDIT_DELAY + 1;

type
  Depth      : 0..RX_DEPTH;
  Position   : 0..FRAME_FLITS - 1;
  Tag        : 0..3;
  Side       : enum { TX_END, RX_END };
  ResetPhase : enum { RUNNING, ASSERTING, HELD, RELEASING, LONE };

  Flit : record
    valid    : boolean;
    stale    : boolean;
    position : Position;
    tag      : Tag;
  end;

  Credit : record
    valid : boolean;
    stale : boolean;
  end;

var
  -- reset control
  phase        : ResetPhase;
  resets_left  : 0..RESETS;
  skew_count   : 0..RELEASE_SKEW;
  in_reset     : array [Side] of boolean;
  reset_length : array [Side] of 0..MIN_RESET;

  -- transmitter
  tx_credits   : Depth;
  tx_waiting   : boolean;
  tx_position  : Position;
  tx_tag       : Tag;
  tx_discard   : boolean;
  tx_down      : boolean;
  tx_timer     : 0..LINK_TIMEOUT;
  tx_started   : boolean;

  -- wires
  flit_wire    : array [1..FLIT_DELAY] of Flit;
  credit_wire  : array [1..CREDIT_DELAY] of Credit;

  -- receiver
  rx_fill      : Depth;
  rx_owed      : Depth;
  rx_delay     : 0..INIT_DELAY;
  rx_position  : Position;
  rx_tag       : Tag;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure clear_flit(var flit : Flit);
begin
  undefine flit;
  flit.valid := false;
end;

procedure clear_credit(var credit : Credit);
begin
  undefine credit;
  credit.valid := false;
end;

-- Everything on the wires when either end enters reset belongs to the old
-- session. It may reach an end that is still waiting for its own reset, and
-- nothing else.
procedure mark_wires_stale();
begin
  for i : 1..FLIT_DELAY do
    if flit_wire[i].valid then
      flit_wire[i].stale := true;
    end;
  end;
  for i : 1..CREDIT_DELAY do
    if credit_wire[i].valid then
      credit_wire[i].stale := true;
    end;
  end;
end;

procedure reset_tx();
begin
  tx_credits := 0;
  tx_waiting := false;
  tx_position := 0;
  tx_tag := 0;
  tx_discard := false;
  tx_down := false;
  tx_timer := 0;
  tx_started := false;
end;

procedure reset_rx();
begin
  rx_fill := 0;
  rx_owed := RX_DEPTH;
  rx_delay := INIT_DELAY;
  rx_position := 0;
  undefine rx_tag;
end;

procedure assert_reset(e : Side);
begin
  in_reset[e] := true;
  reset_length[e] := 0;
  mark_wires_stale();
  if e = TX_END then
    reset_tx();
  else
    reset_rx();
  end;
end;

function flits_in_flight() : Depth;
var count : 0..FLIT_DELAY;
begin
  count := 0;
  for i : 1..FLIT_DELAY do
    if flit_wire[i].valid & !flit_wire[i].stale then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_in_flight() : Depth;
var count : 0..CREDIT_DELAY;
begin
  count := 0;
  for i : 1..CREDIT_DELAY do
    if credit_wire[i].valid & !credit_wire[i].stale then
      count := count + 1;
    end;
  end;
  return count;
end;

function settled() : boolean;
begin
  return phase = RUNNING
       & !in_reset[TX_END] & !in_reset[RX_END]
       & tx_credits = RX_DEPTH
       & rx_fill = 0 & rx_owed = 0
       & flits_in_flight() = 0 & credits_in_flight() = 0;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "array in reset"
begin
  phase := HELD;
  resets_left := RESETS;
  skew_count := 0;
  for e : Side do
    in_reset[e] := true;
    reset_length[e] := MIN_RESET;
  end;
  reset_tx();
  reset_rx();
  for i : 1..FLIT_DELAY do
    clear_flit(flit_wire[i]);
  end;
  for i : 1..CREDIT_DELAY do
    clear_credit(credit_wire[i]);
  end;
end;

-- ===========================================================================
-- Reset events
-- ===========================================================================

ruleset e : Side do

  rule "array reset asserted"
    !in_reset[e] & ((phase = RUNNING & resets_left > 0) | phase = ASSERTING)
  ==>
  begin
    assert_reset(e);
    if phase = RUNNING then
      resets_left := resets_left - 1;
      phase := ASSERTING;
      skew_count := 0;
    else
      phase := HELD;
    end;
  end;

  rule "array reset released"
    in_reset[e] & reset_length[e] = MIN_RESET & (phase = HELD | phase = RELEASING)
  ==>
  begin
    in_reset[e] := false;
    if phase = HELD then
      phase := RELEASING;
      skew_count := 0;
    else
      phase := RUNNING;
    end;
  end;

  -- One end alone, which the integration rules forbid
  rule "lone reset asserted"
    phase = RUNNING & resets_left > 0
    & ((RESET_CASE = LONE_RX_RESET & e = RX_END) | (RESET_CASE = LONE_TX_RESET & e = TX_END))
  ==>
  begin
    assert_reset(e);
    resets_left := resets_left - 1;
    phase := LONE;
  end;

  rule "lone reset released"
    in_reset[e] & reset_length[e] = MIN_RESET & phase = LONE
  ==>
  begin
    in_reset[e] := false;
    phase := RUNNING;
  end;

end;

-- ===========================================================================
-- Clock cycle
-- ===========================================================================

ruleset offer : boolean; drain : boolean; disable : boolean do
  rule "cycle"
    !(phase = ASSERTING & skew_count = ASSERT_SKEW)
    & !(phase = RELEASING & skew_count = RELEASE_SKEW)
  ==>
  var
    flit_in   : Flit;
    credit_in : Credit;
    sent      : boolean;
  begin
    flit_in := flit_wire[FLIT_DELAY];
    credit_in := credit_wire[CREDIT_DELAY];

    -- wires shift
    for i := FLIT_DELAY to 2 by -1 do
      flit_wire[i] := flit_wire[i - 1];
    end;
    clear_flit(flit_wire[1]);
    for i := CREDIT_DELAY to 2 by -1 do
      credit_wire[i] := credit_wire[i - 1];
    end;
    clear_credit(credit_wire[1]);

    -- transmitter
    -- A lone reset drops what reaches the end in reset, as the pins do, so
    -- that its damage shows up in the credit count.
    sent := false;
    if in_reset[TX_END] then
      if credit_in.valid & !credit_in.stale & phase != LONE then
        error "credit reached a transmitter in reset";
      end;
    else
      if credit_in.valid & credit_in.stale & phase != ASSERTING & phase != LONE then
        error "credit from before a reset reached the transmitter";
      end;

      if tx_waiting & tx_position = 0 then
        tx_discard := disable | tx_down;
      end;
      if tx_down then
        tx_discard := true;
      end;

      if tx_waiting & tx_discard then
        sent := true;
      elsif tx_waiting & tx_credits > 0 then
        sent := true;
        flit_wire[1].valid := true;
        flit_wire[1].stale := (phase = ASSERTING);
        flit_wire[1].position := tx_position;
        flit_wire[1].tag := tx_tag;
        tx_credits := tx_credits - 1;
      end;

      if credit_in.valid then
        if tx_credits = RX_DEPTH then
          error "credit beyond RX_DEPTH at the transmitter";
        end;
        tx_credits := tx_credits + 1;
        tx_started := true;
      end;

      -- link timeout
      if tx_waiting & !sent & !tx_down then
        if tx_timer = LINK_TIMEOUT then
          if !tx_started then
            error "link timed out before its initial credits";
          end;
          tx_down := true;
          tx_discard := true;
          tx_timer := 0;
        else
          tx_timer := tx_timer + 1;
        end;
      else
        tx_timer := 0;
      end;

      if sent then
        tx_waiting := false;
        if tx_position = FRAME_FLITS - 1 then
          tx_position := 0;
          tx_tag := (tx_tag + 1) % 4;
        else
          tx_position := tx_position + 1;
        end;
      end;
      if !tx_waiting & offer then
        tx_waiting := true;
      end;
    end;

    -- receiver
    if in_reset[RX_END] then
      if flit_in.valid & !flit_in.stale & phase != LONE then
        error "flit reached a receiver in reset";
      end;
    else
      if flit_in.valid then
        if flit_in.stale & phase != ASSERTING & phase != LONE then
          error "flit from before a reset reached the receiver";
        end;
        if rx_fill = RX_DEPTH then
          error "receive buffer overflow";
        end;
        if flit_in.position != rx_position then
          error "flit out of frame position";
        end;
        if flit_in.position = 0 then
          rx_tag := flit_in.tag;
        elsif flit_in.tag != rx_tag then
          error "payload flit from another frame";
        end;
        if rx_position = FRAME_FLITS - 1 then
          rx_position := 0;
          undefine rx_tag;
        else
          rx_position := rx_position + 1;
        end;
      end;

      -- credit return, initial credits first
      if rx_delay > 0 then
        rx_delay := rx_delay - 1;
      elsif rx_owed > 0 then
        rx_owed := rx_owed - 1;
        credit_wire[1].valid := true;
        credit_wire[1].stale := (phase = ASSERTING);
      end;

      if drain & rx_fill > 0 then
        rx_fill := rx_fill - 1;
        rx_owed := rx_owed + 1;
      end;
      if flit_in.valid then
        rx_fill := rx_fill + 1;
      end;
    end;

    -- reset counters
    for e : Side do
      if in_reset[e] & reset_length[e] < MIN_RESET then
        reset_length[e] := reset_length[e] + 1;
      end;
    end;
    if phase = ASSERTING | phase = RELEASING then
      skew_count := skew_count + 1;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credit conservation"
  (phase = RUNNING & !in_reset[TX_END] & !in_reset[RX_END])
  -> tx_credits + flits_in_flight() + rx_fill + rx_owed + credits_in_flight() = RX_DEPTH;

invariant "no overflow of the receive buffer"
  rx_fill <= RX_DEPTH;

invariant "down link sends nothing"
  tx_down -> tx_discard;

liveness "credits return home"
  settled();
