-- ---------------------------------------------------------------------------
-- bank.m  Bank writers, deadline unit and reader
-- ---------------------------------------------------------------------------

-- One group of banks read together (the row group and the scheduler, or the
-- column group and the packer). Each rule "cycle" is one clk_half cycle of
-- the writers, the deadline unit and the reader. Words reach the writers,
-- links go down and sources die between cycles.

const
  -- deadline start
  COMPLETE_CLOSE    : 0;
  ANY_CLOSE         : 1;
  DEADLINE_START    : ANY_CLOSE;

  -- sizes
  BANKS             : 2;
  WORDS             : 2;
  DEADLINE          : 2;

type
  Bank       : 0..BANKS - 1;
  Half       : 0..1;
  Frame      : 0..3;
  Address    : 0..WORDS - 1;
  Count      : 0..WORDS;
  Owner      : enum { WRITER, READER };
  WriterMode : enum { EXPECT_HEADER, WRITING, DROPPING };
  ReaderMode : enum { READER_IDLE, READER_HEADER, READER_BUSY };

  Cell : record
    frame : Frame;
    index : Address;
  end;

  Source : record
    valid    : boolean;
    first    : boolean;
    frame    : Frame;
    index    : Address;
    position : Count;
    dead     : boolean;
  end;

  Writer : record
    expected   : Frame;
    owner      : array [Half] of Owner;
    count      : array [Half] of Count;
    held_frame : array [Half] of Frame;
    mode       : WriterMode;
    frame      : Frame;
    index      : Count;
    memory     : array [Half] of array [Address] of Cell;
  end;

var
  source      : array [Bank] of Source;
  writer      : array [Bank] of Writer;

  -- deadline unit
  link_down   : array [Bank] of boolean;
  ahead       : boolean;
  started     : boolean;
  counter     : 0..DEADLINE;

  -- reader
  next_frame  : Frame;
  reader_mode : ReaderMode;
  read_step   : Address;
  released    : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function half_of(f : Frame) : Half;
begin
  return f % 2;
end;

function successor(f : Frame) : Frame;
begin
  return (f + 1) % 4;
end;

-- Bank b reads its words in a rotated order, as the scheduler does on its
-- diagonal, so that read and write orders differ.
function read_address(b : Bank; step : Address) : Address;
begin
  return (step + b) % WORDS;
end;

function closed(b : Bank; f : Frame) : boolean;
begin
  return writer[b].owner[half_of(f)] = READER;
end;

function closed_complete(b : Bank; f : Frame) : boolean;
begin
  return closed(b, f) & writer[b].count[half_of(f)] = WORDS;
end;

procedure close_half(var w : Writer; f : Frame);
begin
  w.owner[half_of(f)] := READER;
  w.held_frame[half_of(f)] := f;
  w.expected := successor(f);
end;

-- Once the reader's frame is closed in every bank the count moves on to the
-- frame after it, whose half the reader released one frame earlier.
function timed_frame() : Frame;
begin
  if ahead then
    return successor(next_frame);
  end;
  return next_frame;
end;

function frame_open() : boolean;
begin
  if reader_mode != READER_IDLE | started then
    return true;
  end;
  for b : Bank do
    if writer[b].mode = WRITING then
      return true;
    end;
    for h : Half do
      if writer[b].owner[h] = READER | writer[b].count[h] > 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "after reset"
begin
  for b : Bank do
    undefine source[b];
    source[b].valid := false;
    source[b].position := 0;
    source[b].dead := false;

    undefine writer[b];
    writer[b].expected := 0;
    for h : Half do
      writer[b].owner[h] := WRITER;
      writer[b].count[h] := 0;
    end;
    writer[b].mode := EXPECT_HEADER;

    link_down[b] := false;
  end;
  ahead := false;
  started := false;
  undefine counter;
  next_frame := 0;
  reader_mode := READER_IDLE;
  undefine read_step;
  released := false;
end;

-- ===========================================================================
-- Sources and links
-- ===========================================================================

ruleset b : Bank; f : Frame do
  rule "header word"
    !source[b].valid & !source[b].dead & source[b].position = 0
  ==>
  begin
    source[b].valid := true;
    source[b].first := true;
    source[b].frame := f;
    undefine source[b].index;
  end;
end;

ruleset b : Bank do
  rule "payload word"
    !source[b].valid & !source[b].dead & source[b].position > 0
  ==>
  begin
    source[b].valid := true;
    source[b].first := false;
    source[b].index := source[b].position - 1;
  end;

  -- Bank 0 is the local slice or the own path, which has no link
  rule "link down"
    b != 0 & !link_down[b]
  ==>
  begin
    link_down[b] := true;
  end;

  rule "source dies"
    b != 0 & !source[b].dead
  ==>
  begin
    source[b].dead := true;
  end;
end;

-- Host resynchronization, accepted only while no frame is open
ruleset f : Frame do
  rule "frame next written"
    !frame_open() & f != next_frame
  ==>
  begin
    for b : Bank do
      writer[b].expected := f;
    end;
    next_frame := f;
  end;
end;

-- ===========================================================================
-- Clock cycle
-- ===========================================================================

ruleset reader_stall : boolean do
  rule "cycle"
    true
  ==>
  var
    old          : array [Bank] of Writer;
    force_close  : array [Bank] of boolean;
    any_complete : boolean;
    any_closed   : boolean;
    all_closed   : boolean;
    reader_ready : boolean;
    timed        : Frame;
    read_half    : Half;
    address      : Address;
    h            : Half;
    e            : Frame;
    written      : array [Bank] of boolean;
    write_half   : array [Bank] of Half;
    write_index  : array [Bank] of Address;
  begin
    for b : Bank do
      old[b] := writer[b];
      written[b] := false;
      undefine write_half[b];
      undefine write_index[b];
    end;
    released := false;

    -- deadline unit
    timed := timed_frame();
    any_complete := false;
    any_closed := false;
    all_closed := true;
    reader_ready := true;
    for b : Bank do
      force_close[b] := false;
      if closed_complete(b, timed) then
        any_complete := true;
      end;
      if closed(b, timed) then
        any_closed := true;
      else
        all_closed := false;
      end;
      if !closed(b, next_frame) then
        reader_ready := false;
      end;
      if started & !closed(b, timed) then
        if link_down[b] | counter = DEADLINE then
          force_close[b] := true;
        end;
      end;
    end;

    -- writers
    for b : Bank do
      if source[b].valid then
        e := writer[b].expected;
        if writer[b].mode = EXPECT_HEADER then
          if !source[b].first then
            error "payload word without its header";
          end;
          if source[b].frame = successor(e)
             & writer[b].owner[half_of(e)] = WRITER then
            close_half(writer[b], e);
            e := writer[b].expected;
          end;
          if source[b].frame = e then
            if writer[b].owner[half_of(e)] = WRITER then
              writer[b].mode := WRITING;
              writer[b].frame := e;
              writer[b].index := 0;
              source[b].valid := false;
              source[b].position := 1;
            end;
          elsif source[b].frame != successor(e) then
            writer[b].mode := DROPPING;
            writer[b].index := 0;
            source[b].valid := false;
            source[b].position := 1;
          end;
        else
          if source[b].first then
            error "header word inside a frame";
          end;
          if source[b].index != writer[b].index then
            error "payload word out of order";
          end;
          if writer[b].mode = WRITING then
            assert writer[b].frame = e "writer kept a closed frame open";
            h := half_of(e);
            assert writer[b].owner[h] = WRITER "writer wrote a half that the reader owns";
            assert writer[b].count[h] = writer[b].index "write index and count disagree";
            written[b] := true;
            write_half[b] := h;
            write_index[b] := writer[b].index;
            writer[b].memory[h][writer[b].index].frame := e;
            writer[b].memory[h][writer[b].index].index := writer[b].index;
            writer[b].count[h] := writer[b].count[h] + 1;
            if writer[b].count[h] = WORDS then
              close_half(writer[b], e);
            end;
          end;
          source[b].valid := false;
          if writer[b].index = WORDS - 1 then
            writer[b].mode := EXPECT_HEADER;
            undefine writer[b].frame;
            undefine writer[b].index;
            source[b].position := 0;
            undefine source[b].frame;
          else
            writer[b].index := writer[b].index + 1;
            source[b].position := source[b].position + 1;
          end;
        end;
        if !source[b].valid then
          undefine source[b].first;
          undefine source[b].index;
        end;
      end;
    end;

    -- late closes after the writes of the same cycle
    -- A writer caught inside the frame drops the rest of it, rather than
    -- comparing frame numbers, which wrap.
    for b : Bank do
      if force_close[b] & writer[b].expected = timed then
        close_half(writer[b], timed);
        if writer[b].mode = WRITING then
          writer[b].mode := DROPPING;
          undefine writer[b].frame;
        end;
      end;
    end;

    if DEADLINE_START = ANY_CLOSE then
      any_complete := any_closed;
    end;
    if started then
      if counter < DEADLINE then
        counter := counter + 1;
      end;
    elsif any_complete then
      started := true;
      counter := 0;
    end;

    -- move on to the next frame
    if all_closed & !ahead then
      ahead := true;
      started := false;
      undefine counter;
    end;

    -- reader
    read_half := half_of(next_frame);
    switch reader_mode
    case READER_IDLE:
      if reader_ready then
        for b : Bank do
          assert old[b].held_frame[read_half] = next_frame "reader found another frame in the half";
        end;
        reader_mode := READER_HEADER;
      end;

    case READER_HEADER:
      if !reader_stall then
        reader_mode := READER_BUSY;
        read_step := 0;
      end;

    case READER_BUSY:
      if !reader_stall then
        for b : Bank do
          address := read_address(b, read_step);
          assert old[b].owner[read_half] = READER "reader read a half that the writer owns";
          assert !(written[b] & write_half[b] = read_half & write_index[b] = address)
            "address written and read in the same cycle";
          if address < old[b].count[read_half] then
            assert !isundefined(old[b].memory[read_half][address].frame) "read an unwritten word";
            assert old[b].memory[read_half][address].frame = next_frame "word from another frame";
            assert old[b].memory[read_half][address].index = address "word from another address";
          end;
        end;

        if read_step = WORDS - 1 then
          for b : Bank do
            writer[b].owner[read_half] := WRITER;
            writer[b].count[read_half] := 0;
            undefine writer[b].held_frame[read_half];
            undefine writer[b].memory[read_half];
          end;
          -- The count of the next frame runs on across the release.
          assert ahead "reader released a frame that was still timed";
          next_frame := successor(next_frame);
          ahead := false;
          reader_mode := READER_IDLE;
          undefine read_step;
          released := true;
        else
          read_step := read_step + 1;
        end;
      end;
    endswitch;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "expected frame within two of the reader"
  forall b : Bank do
    writer[b].expected = next_frame
    | writer[b].expected = successor(next_frame)
    | writer[b].expected = successor(successor(next_frame))
  end;

invariant "reader owns only halves of its own and the next frame"
  forall b : Bank do
    forall h : Half do
      writer[b].owner[h] = READER ->
        (writer[b].held_frame[h] = next_frame | writer[b].held_frame[h] = successor(next_frame))
    end
  end;

invariant "counter runs only for a closed frame"
  started -> exists b : Bank do closed(b, timed_frame()) end;

invariant "next frame timed only once the reader's frame is closed"
  ahead -> reader_mode != READER_IDLE
           & forall b : Bank do closed(b, next_frame) end;

liveness "reader finishes frames"
  released;

liveness "inputs drain"
  forall b : Bank do !source[b].valid end;
