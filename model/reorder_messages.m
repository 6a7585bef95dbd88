-- Reorder queue and return protocol, message level

-- Two lines of one partition share the release port. Line 0 gets every
-- return the rules allow. Line 1 gets new passing DTUs in order, so it
-- competes for the port without squaring the state count. Numbers are 4 bits
-- instead of 8, so half the space is 8 and the resync count scales with it.
-- Every number is kept relative to the line's next number. This is exact
-- because the rules only use differences, and it stops each shift of the
-- window from counting as a new state.

const
  NUM_SPACE: 16;
  HALF: NUM_SPACE / 2;
  SLOTS: 2;
  DTU_WORDS: 2;
  BUFFER_WORDS: 2;

  -- The far end repeats a number at most REACH transmissions after its
  -- first one on that line. Two is the least that returns a skipped number.
  REACH: 2;

  -- Proposed count, scaled from 129 - W - REACH. The frozen count,
  -- HALF - SLOTS (128 - W), lets a new number be read as behind once
  -- REACH > 1. The count must also be at least REACH, or a late copy that
  -- arrives after the count has run out is stored as a new DTU.
  RESYNC_AT: HALF - SLOTS - REACH + 1;

  -- The far end runs at most this far ahead of next. It must stay below
  -- NUM_SPACE - REACH or a new number and a late copy share a distance.
  FAR_LIMIT: HALF + SLOTS + REACH;
  PLAIN_FAR_LIMIT: SLOTS;

type
  line_t: 0..1;
  seq_t: 0..NUM_SPACE-1;
  rel_t: -NUM_SPACE..NUM_SPACE;
  slot_t: 0..SLOTS-1;
  row_t: 0..DTU_WORDS-1;
  age_t: 0..REACH;
  sync_t: enum { UNSYNCED, SYNCED, LOST };
  input_t: enum { IDLE, STORING, DROPPING };
  class_t: enum { FAILED, FIRST, STORE, DUPLICATE, AHEAD, BEHIND };

  -- a word on the return link; rel is a ghost, the true number of the copy
  -- relative to next, and undefined for a failed copy
  word_t: record
    sop: boolean;
    pass: boolean;
    seq: seq_t;
    rel: rel_t;
  end;

  row_data_t: record
    rel: rel_t;
    pass: boolean;
  end;

  line_state_t: record
    -- decoder and far end
    credits: 0..BUFFER_WORDS;
    sending: boolean;
    open_word: word_t;
    far_next: rel_t;
    age: array [1..REACH] of age_t;

    -- return buffer
    buffer: array [0..BUFFER_WORDS-1] of word_t;
    count: 0..BUFFER_WORDS;

    -- queue
    sync: sync_t;
    valid: array [slot_t] of boolean;
    rows: array [slot_t] of array [row_t] of row_data_t;
    input: input_t;
    input_slot: slot_t;
    input_row: row_t;
    run: 0..RESYNC_AT;
    releasing: boolean;
    release_row: row_t;

    -- ghosts
    seen_pass: array [0..FAR_LIMIT] of boolean;
    fail_run: 0..RESYNC_AT;
    overtaken: 0..2;
  end;

var
  line: array [line_t] of line_state_t;
  port_busy: boolean;
  last_grant: line_t;

-- functions

function far_limit(l: line_t): rel_t;
begin
  if l = 0 then return FAR_LIMIT; else return PLAIN_FAR_LIMIT; end;
end;

function wrap(value: -4 * NUM_SPACE .. 4 * NUM_SPACE): seq_t;
begin
  return (value + 2 * NUM_SPACE) % NUM_SPACE;
end;

function classify(l: line_t): class_t;
var d: seq_t;
begin
  alias q: line[l]; w: line[l].buffer[0] do
    if !w.pass then return FAILED; end;
    if q.sync = UNSYNCED then return FIRST; end;
    d := w.seq;
    if d < SLOTS then
      if q.valid[d] | (q.input = STORING & q.input_slot = d) then
        return DUPLICATE;
      end;
      return STORE;
    end;
    if q.sync = LOST | d < HALF then return AHEAD; end;
    return BEHIND;
  end;
end;

-- move every number by amount, as next moves the other way
procedure shift_numbers(l: line_t; amount: rel_t);
begin
  alias q: line[l] do
    for i: 0..BUFFER_WORDS-1 do
      if i < q.count then
        if q.buffer[i].sop then
          q.buffer[i].seq := wrap(q.buffer[i].seq - amount);
        end;
        if !isundefined(q.buffer[i].rel) then
          q.buffer[i].rel := q.buffer[i].rel - amount;
        end;
      end;
    end;
    if q.sending & !isundefined(q.open_word.rel) then
      q.open_word.rel := q.open_word.rel - amount;
    end;
    q.far_next := q.far_next - amount;
    for k: slot_t do
      for r: row_t do
        if !isundefined(q.rows[k][r].rel) then
          q.rows[k][r].rel := q.rows[k][r].rel - amount;
        end;
      end;
    end;
  end;
end;

-- next += 1; the head slot is free
procedure advance(l: line_t);
begin
  alias q: line[l] do
    assert !q.valid[0] "advance over a valid head";
    assert !(q.input = STORING & q.input_slot = 0) "advance over a head being written";
    for k: 0..SLOTS-2 do
      q.valid[k] := q.valid[k+1];
      q.rows[k] := q.rows[k+1];
    end;
    q.valid[SLOTS-1] := false;
    undefine q.rows[SLOTS-1];
    if q.input = STORING then
      q.input_slot := q.input_slot - 1;
    end;
    for i: 0..FAR_LIMIT-1 do
      q.seen_pass[i] := q.seen_pass[i+1];
    end;
    q.seen_pass[FAR_LIMIT] := false;
    shift_numbers(l, 1);
  end;
end;

procedure skip_head(l: line_t);
begin
  alias q: line[l] do
    assert !q.seen_pass[0] "lost counted for a number that was returned passing";
    assert (exists k: slot_t do q.valid[k] end)
      | (q.count > 0 & q.buffer[0].sop & q.buffer[0].pass & q.buffer[0].rel > 0)
      "number skipped before a later one passed";
  end;
  advance(l);
end;

procedure pop_word(l: line_t);
begin
  alias q: line[l] do
    for i: 0..BUFFER_WORDS-2 do
      q.buffer[i] := q.buffer[i+1];
    end;
    undefine q.buffer[BUFFER_WORDS-1];
    q.count := q.count - 1;
    q.credits := q.credits + 1;
    assert q.credits + q.count = BUFFER_WORDS "credit lost or duplicated";
  end;
end;

procedure count_run(l: line_t);
begin
  alias q: line[l] do
    if q.run < RESYNC_AT then q.run := q.run + 1; end;
    if q.run = RESYNC_AT & q.sync = SYNCED then q.sync := LOST; end;
  end;
end;

procedure transmit(l: line_t; w: word_t);
begin
  alias q: line[l] do
    assert q.count < BUFFER_WORDS "word arrived at a full buffer";
    q.buffer[q.count] := w;
    q.count := q.count + 1;
    q.credits := q.credits - 1;
  end;
end;

-- one DTU slot of the far end; new numbers shift the age list
procedure send_sop(l: line_t; is_new: boolean; pass: boolean; rel: rel_t; seq: seq_t);
var w: word_t;
begin
  alias q: line[l] do
    for j: 1..REACH do
      if q.age[j] < REACH then q.age[j] := q.age[j] + 1; end;
    end;
    if is_new then
      for j := REACH to 2 by -1 do
        q.age[j] := q.age[j-1];
      end;
      q.age[1] := 0;
      q.far_next := q.far_next + 1;
    end;
    w.sop := true;
    w.pass := pass;
    w.seq := seq;
    if pass then w.rel := rel; else undefine w.rel; end;
    transmit(l, w);
    q.sending := true;
    q.open_word := w;
    q.open_word.sop := false;
    undefine q.open_word.seq;
  end;
end;

ruleset l: line_t do

  -- decoder

  rule "decoder sends a new DTU, passing"
    !line[l].sending & line[l].credits > 0 & line[l].far_next < far_limit(l)
  ==>
  begin
    send_sop(l, true, true, line[l].far_next, wrap(line[l].far_next));
  end;

  ruleset f: seq_t do
    rule "decoder sends a new DTU, failed"
      !line[l].sending & line[l].credits > 0 & line[l].far_next < far_limit(l)
      & l = 0
    ==>
    begin
      send_sop(l, true, false, 0, f);
    end;
  end;

  ruleset j: 1..REACH do
    rule "decoder repeats a number, passing"
      l = 0 & !line[l].sending & line[l].credits > 0 & line[l].age[j] < REACH
    ==>
    begin
      send_sop(l, false, true, line[l].far_next - j, wrap(line[l].far_next - j));
    end;

    ruleset f: seq_t do
      rule "decoder repeats a number, failed"
        l = 0 & !line[l].sending & line[l].credits > 0 & line[l].age[j] < REACH
      ==>
      begin
        send_sop(l, false, false, 0, f);
      end;
    end;
  end;

  rule "decoder sends the last word"
    line[l].sending & line[l].credits > 0
  ==>
  begin
    transmit(l, line[l].open_word);
    line[l].sending := false;
    undefine line[l].open_word;
  end;

  -- return side of the queue

  rule "word the input state does not expect"
    line[l].count > 0 & (line[l].buffer[0].sop != (line[l].input = IDLE))
  ==>
  begin
    error "unexpected word on the return link";
  end;

  rule "queue decides a DTU at its first word"
    line[l].count > 0 & line[l].buffer[0].sop & line[l].input = IDLE
    & !line[l].releasing & classify(l) != AHEAD
  ==>
  var c: class_t; w: word_t; d: seq_t;
  begin
    alias q: line[l] do
      c := classify(l);
      w := q.buffer[0];
      d := w.seq;

      if w.pass & w.rel >= 0 & w.rel <= FAR_LIMIT & c != FIRST then
        q.seen_pass[w.rel] := true;
      end;

      switch c
      case FAILED:
        if q.fail_run < RESYNC_AT then q.fail_run := q.fail_run + 1; end;
        count_run(l);
        q.input := DROPPING;

      case FIRST:
        shift_numbers(l, w.rel);
        q.seen_pass[0] := true;
        q.sync := SYNCED;
        q.run := 0;
        q.fail_run := 0;
        q.input := STORING;
        q.input_slot := 0;

      case STORE:
        assert line[l].buffer[0].rel = d "DTU stored under another number";
        q.sync := SYNCED;
        q.run := 0;
        q.fail_run := 0;
        q.input := STORING;
        q.input_slot := d;

      case DUPLICATE:
        assert q.rows[d][0].rel = line[l].buffer[0].rel "new DTU dropped as a duplicate";
        q.fail_run := 0;
        q.input := DROPPING;

      case BEHIND:
        assert q.fail_run < RESYNC_AT | line[l].buffer[0].rel < 0
          "line did not resynchronize after a long failure run";
        assert line[l].buffer[0].rel < 0 "new DTU dropped as behind the window";
        q.fail_run := 0;
        count_run(l);
        q.input := DROPPING;
      end;

      if q.input = STORING then
        q.rows[q.input_slot][0].rel := q.buffer[0].rel;
        q.rows[q.input_slot][0].pass := true;
        q.input_row := 1;
      end;
      pop_word(l);
    end;
  end;

  rule "queue takes a following word"
    line[l].count > 0 & !line[l].buffer[0].sop & line[l].input != IDLE
    & !line[l].releasing
  ==>
  begin
    alias q: line[l] do
      if q.input = STORING then
        q.rows[q.input_slot][q.input_row].rel := q.buffer[0].rel;
        q.rows[q.input_slot][q.input_row].pass := q.buffer[0].pass;
        if q.input_row = DTU_WORDS - 1 then
          q.valid[q.input_slot] := true;
          q.input := IDLE;
          undefine q.input_slot;
          undefine q.input_row;
        else
          q.input_row := q.input_row + 1;
        end;
      else
        q.input := IDLE;
      end;
      pop_word(l);
    end;
  end;

  rule "queue skips an empty head for a DTU ahead"
    line[l].count > 0 & line[l].buffer[0].sop & line[l].input = IDLE
    & !line[l].releasing & classify(l) = AHEAD & !line[l].valid[0]
  ==>
  begin
    skip_head(l);
  end;

  rule "timeout expires"
    line[l].sync != UNSYNCED & !line[l].valid[0]
    & (exists k: slot_t do line[l].valid[k] end)
    & !(line[l].input = STORING & line[l].input_slot = 0)
  ==>
  begin
    skip_head(l);
  end;

  -- release side

  rule "release port granted"
    line[l].valid[0] & !line[l].releasing & !port_busy
    & (isundefined(last_grant) | last_grant != l
       | !(exists m: line_t do m != l & line[m].valid[0] end))
  ==>
  begin
    for m: line_t do
      if m != l & line[m].valid[0] & !line[m].releasing then
        line[m].overtaken := line[m].overtaken + 1;
        assert line[m].overtaken <= 1 "line waited for the port behind two releases";
      end;
    end;
    line[l].overtaken := 0;
    port_busy := true;
    last_grant := l;
    line[l].releasing := true;
    line[l].release_row := 0;
  end;

  rule "release sends a word"
    line[l].releasing
  ==>
  begin
    alias q: line[l] do
      assert q.rows[0][q.release_row].rel = 0 "released word belongs to another number";
      assert q.rows[0][q.release_row].pass "released word from a failed copy";
      if q.release_row = DTU_WORDS - 1 then
        q.valid[0] := false;
        q.releasing := false;
        undefine q.release_row;
        port_busy := false;
        advance(l);
      else
        q.release_row := q.release_row + 1;
      end;
    end;
  end;

end;

startstate
begin
  for l: line_t do
    undefine line[l];
    alias q: line[l] do
      q.credits := BUFFER_WORDS;
      q.sending := false;
      q.far_next := 0;
      for j: 1..REACH do q.age[j] := REACH; end;
      q.count := 0;
      q.sync := UNSYNCED;
      for k: slot_t do q.valid[k] := false; end;
      q.input := IDLE;
      q.run := 0;
      q.releasing := false;
      for i: 0..FAR_LIMIT do q.seen_pass[i] := false; end;
      q.fail_run := 0;
      q.overtaken := 0;
    end;
  end;
  port_busy := false;
  undefine last_grant;
end;

-- properties

invariant "credits within the buffer"
  forall l: line_t do
    line[l].credits >= 0 & line[l].credits <= BUFFER_WORDS
    & line[l].credits + line[l].count = BUFFER_WORDS
  end;

invariant "one release at a time"
  !(exists l: line_t do exists m: line_t do
      l != m & line[l].releasing & line[m].releasing end end);

-- A line holding return words can always move by itself, or waits for the
-- port behind at most one release of the other line.
invariant "line moves by itself or waits for one release"
  forall l: line_t do
    line[l].count = 0 | line[l].releasing
    | (line[l].buffer[0].sop != (line[l].input = IDLE))
    | !line[l].buffer[0].sop
    | (line[l].input = IDLE & (classify(l) != AHEAD | !line[l].valid[0]))
    | (line[l].valid[0] & (!port_busy | line[l].overtaken <= 1))
  end;

liveness "return words of line 0 drain"
  line[0].count = 0 & !line[0].releasing;
