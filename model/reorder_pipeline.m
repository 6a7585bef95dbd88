-- Reorder pipeline, cycle by cycle

-- One line of a partition in full: return buffer, decide stage, write stage,
-- the slot tables, next and head, and the release reads. The other line is
-- reduced to its use of the release port. One rule is one clock
-- cycle, and its parameters are that cycle's inputs. Every table update
-- reads the values at the start of the cycle, as registers do.

const
  NUM_SPACE: 8;
  HALF: NUM_SPACE / 2;
  SLOTS: 2;
  DTU_WORDS: 2;
  BUFFER_WORDS: 2;
  REACH: 2;

  -- The far end stays within FAR_LIMIT of next, inside half the space, so the
  -- resync count is reached here but never needed. The messages model
  -- covers it.
  RESYNC_AT: HALF - SLOTS;
  FAR_LIMIT: SLOTS + 1;
  TAGS: 8;

type
  seq_t: 0..NUM_SPACE-1;
  rel_t: -NUM_SPACE..NUM_SPACE;
  slot_t: 0..SLOTS-1;
  row_t: 0..DTU_WORDS-1;
  tag_t: 0..TAGS-1;
  sync_t: enum { UNSYNCED, SYNCED, LOST };
  mode_t: enum { IDLE, STORING, DROPPING };
  release_t: enum { NONE, REQUEST, READING };
  arrival_t: enum { NOTHING, LAST_WORD, NEW_PASS, NEW_FAIL, REPEAT_PASS, REPEAT_FAIL };

  -- rel and tag are ghosts: the copy's number relative to next, and which copy
  word_t: record
    sop: boolean;
    pass: boolean;
    seq: seq_t;
    rel: rel_t;
    tag: tag_t;
  end;

  row_data_t: record
    rel: rel_t;
    tag: tag_t;
    pass: boolean;
  end;

var
  -- tables
  next: seq_t;
  head: slot_t;
  sync: sync_t;
  run: 0..RESYNC_AT;
  valid: array [slot_t] of boolean;
  writing: array [slot_t] of boolean;
  writing_seq: array [slot_t] of seq_t;
  rows: array [slot_t] of array [row_t] of row_data_t;
  owner: array [slot_t] of tag_t;

  -- return buffer and credits
  buffer: array [0..BUFFER_WORDS-1] of word_t;
  count: 0..BUFFER_WORDS;
  credits: 0..BUFFER_WORDS;

  -- decide stage
  decide_full: boolean;
  decide_word: word_t;
  mode: mode_t;
  mode_slot: slot_t;

  -- write stage
  write_full: boolean;
  write_word: word_t;
  write_slot: slot_t;
  write_row: row_t;

  -- release and the port
  release: release_t;
  release_row: row_t;
  other_busy: 0..DTU_WORDS;
  other_waiting: boolean;
  last_grant_ours: boolean;
  overtaken: 0..2;

  -- decoder and far end
  sending: boolean;
  open_word: word_t;
  far_next: rel_t;
  age: array [1..REACH] of 0..REACH;
  seen_pass: array [0..FAR_LIMIT] of boolean;

-- functions

function wrap(value: -4 * NUM_SPACE .. 4 * NUM_SPACE): seq_t;
begin
  return (value + 2 * NUM_SPACE) % NUM_SPACE;
end;

function slot_of(d: seq_t): slot_t;
begin
  return (head + d) % SLOTS;
end;

function tag_in_use(t: tag_t): boolean;
begin
  for i: 0..BUFFER_WORDS-1 do
    if i < count & buffer[i].tag = t then return true; end;
  end;
  if decide_full & decide_word.tag = t then return true; end;
  if write_full & write_word.tag = t then return true; end;
  if sending & open_word.tag = t then return true; end;
  for k: slot_t do
    if (valid[k] | writing[k]) & owner[k] = t then return true; end;
  end;
  return false;
end;

function free_tag(): tag_t;
begin
  for t: tag_t do
    if !tag_in_use(t) then return t; end;
  end;
  error "out of copy tags";
  return 0;
end;

procedure shift_word(var w: word_t; amount: rel_t);
begin
  if !isundefined(w.rel) then w.rel := w.rel - amount; end;
end;

-- move the ghosts as next moves by amount
procedure shift_ghosts(amount: rel_t);
begin
  for i: 0..BUFFER_WORDS-1 do
    if i < count then shift_word(buffer[i], amount); end;
  end;
  if decide_full then shift_word(decide_word, amount); end;
  if write_full then shift_word(write_word, amount); end;
  if sending then shift_word(open_word, amount); end;
  for k: slot_t do
    for r: row_t do
      if !isundefined(rows[k][r].rel) then
        rows[k][r].rel := rows[k][r].rel - amount;
      end;
    end;
  end;
  far_next := far_next - amount;
end;

procedure advance_head();
begin
  undefine rows[head];
  valid[head] := false;
  next := wrap(next + 1);
  head := (head + 1) % SLOTS;
  for i: 0..FAR_LIMIT-1 do
    seen_pass[i] := seen_pass[i+1];
  end;
  seen_pass[FAR_LIMIT] := false;
  shift_ghosts(1);
end;

procedure count_run();
begin
  if run < RESYNC_AT then run := run + 1; end;
  if run = RESYNC_AT & sync = SYNCED then sync := LOST; end;
end;

-- One clock cycle. A failed DTU carries its true number here, since the
-- messages model already covers arbitrary numbers on failed DTUs.

ruleset arrival: arrival_t; repeat: 1..REACH; expire: boolean; other_request: boolean do
  rule "cycle"
    -- legal decoder inputs only
    (arrival = NOTHING
     | (credits > 0
        & (arrival = LAST_WORD -> sending)
        & (arrival != LAST_WORD -> !sending)
        & ((arrival = NEW_PASS | arrival = NEW_FAIL) -> far_next < FAR_LIMIT)
        & ((arrival = REPEAT_PASS | arrival = REPEAT_FAIL) -> age[repeat] < REACH)))
    & ((arrival = REPEAT_PASS | arrival = REPEAT_FAIL) | repeat = 1)
    & (other_busy = 0 | !other_request)
  ==>
  var
    reading: boolean;
    read_row: row_t;
    release_done: boolean;
    skip: boolean;
    written: boolean;
    write_done_slot: slot_t;
    write_done: boolean;
    decide_leaves: boolean;
    store: boolean;
    store_slot: slot_t;
    ahead: boolean;
    first: boolean;
    d: seq_t;
    w: word_t;
    new_word: word_t;
    grant: boolean;
    timer_skip: boolean;
    head_empty: boolean;
    other_slot_valid: boolean;
  begin
    -- release reads own the SRAM this cycle
    reading := release = READING;
    release_done := false;
    if reading then
      read_row := release_row;
      alias data: rows[head][read_row] do
        assert valid[head] "release of a slot that is not valid";
        assert data.rel = 0 "released word belongs to another number";
        assert data.pass "released word from a failed copy";
        assert data.tag = rows[head][0].tag "released DTU mixes two copies";
      end;
      release_done := read_row = DTU_WORDS - 1;
    end;

    -- write stage
    written := false;
    write_done := false;
    if write_full & !reading then
      alias x: write_word do
        assert writing[write_slot] & owner[write_slot] = x.tag
          "slot written by a copy that does not own it";
        assert x.rel = (write_slot - head + SLOTS) % SLOTS
          "write lands in a slot that now holds another number";
        rows[write_slot][write_row].rel := x.rel;
        rows[write_slot][write_row].tag := x.tag;
        rows[write_slot][write_row].pass := x.pass;
      end;
      written := true;
      if write_row = DTU_WORDS - 1 then
        write_done := true;
        write_done_slot := write_slot;
      end;
    end;

    -- decide stage, on the tables as they stand at the start of the cycle
    decide_leaves := false;
    store := false;
    ahead := false;
    first := false;
    if decide_full then
      w := decide_word;
      if w.sop then
        assert mode = IDLE "first word while a DTU is open";
        if !w.pass then
          decide_leaves := true;
        elsif sync = UNSYNCED then
          first := true;
          store := true;
          store_slot := head;
        else
          d := wrap(w.seq - next);
          if d < SLOTS then
            if !valid[slot_of(d)] & !writing[slot_of(d)] then
              store := true;
              store_slot := slot_of(d);
            else
              decide_leaves := true;
            end;
          elsif sync = LOST | d < HALF then
            ahead := true;
          else
            decide_leaves := true;
          end;
        end;
        if store then
          decide_leaves := !write_full | written;
        end;
      else
        assert mode != IDLE "following word with no DTU open";
        if mode = STORING then
          store := true;
          store_slot := mode_slot;
          decide_leaves := !write_full | written;
        else
          decide_leaves := true;
        end;
      end;
    end;

    -- skips: one for a DTU ahead, one for the timeout
    other_slot_valid := false;
    for k: 1..SLOTS-1 do
      if valid[slot_of(k)] then other_slot_valid := true; end;
    end;
    -- The head is not empty while a copy of its number is in the write stage
    -- or being accepted by the decide stage this cycle, whose writing flag
    -- only shows next cycle.
    head_empty := !valid[head] & !(writing[head] & writing_seq[head] = next)
                  & !(decide_full & w.sop & store & store_slot = head);
    timer_skip := expire & sync != UNSYNCED & other_slot_valid & head_empty;
    skip := (ahead | timer_skip) & head_empty;

    -- commit the write stage
    if written then
      if write_done then
        valid[write_done_slot] := true;
        writing[write_done_slot] := false;
        undefine writing_seq[write_done_slot];
      end;
      write_full := false;
      undefine write_word;
      undefine write_slot;
      undefine write_row;
    end;

    -- commit the decision
    if decide_full & decide_leaves then
      if w.sop then
        if store then
          if first then
            next := w.seq;
            shift_ghosts(w.rel);
            w.rel := 0;
            sync := SYNCED;
          else
            assert w.rel = d "DTU stored under another number";
            sync := SYNCED;
          end;
          run := 0;
          writing[store_slot] := true;
          writing_seq[store_slot] := w.seq;
          owner[store_slot] := w.tag;
          mode := STORING;
          mode_slot := store_slot;
          if w.rel >= 0 & w.rel <= FAR_LIMIT then seen_pass[w.rel] := true; end;
        else
          if w.pass then
            if d < SLOTS then
              assert (valid[slot_of(d)] & rows[slot_of(d)][0].rel = w.rel)
                     | (writing[slot_of(d)] & writing_seq[slot_of(d)] = w.seq)
                "new DTU dropped as a duplicate";
            else
              assert w.rel < 0 "new DTU dropped as behind the window";
              count_run();
            end;
            if w.rel >= 0 & w.rel <= FAR_LIMIT then seen_pass[w.rel] := true; end;
          else
            count_run();
          end;
          mode := DROPPING;
        end;
      else
        mode := IDLE;
        undefine mode_slot;
      end;
      if store then
        write_full := true;
        write_word := w;
        write_slot := store_slot;
        write_row := w.sop ? 0 : DTU_WORDS - 1;
      end;
      decide_full := false;
      undefine decide_word;
    end;

    -- head moves at most once a cycle
    if release_done then
      assert !skip "skip and release in one cycle";
      advance_head();
      release := NONE;
      undefine release_row;
    elsif skip then
      assert !seen_pass[0] "lost counted for a number that was returned passing";
      assert other_slot_valid | (ahead & w.pass & w.rel > 0)
        "number skipped before a later one passed";
      advance_head();
    elsif reading then
      release_row := release_row + 1;
    end;

    -- buffer to decide stage; words wait while the line releases
    if count > 0 & !decide_full & !reading then
      decide_full := true;
      decide_word := buffer[0];
      for i: 0..BUFFER_WORDS-2 do
        buffer[i] := buffer[i+1];
      end;
      undefine buffer[BUFFER_WORDS-1];
      count := count - 1;
      credits := credits + 1;
    end;

    -- decoder
    if arrival != NOTHING then
      if arrival = LAST_WORD then
        new_word := open_word;
        sending := false;
        undefine open_word;
      else
        for j: 1..REACH do
          if age[j] < REACH then age[j] := age[j] + 1; end;
        end;
        if arrival = NEW_PASS | arrival = NEW_FAIL then
          new_word.rel := far_next;
          far_next := far_next + 1;
          for j := REACH to 2 by -1 do age[j] := age[j-1]; end;
          age[1] := 0;
        else
          new_word.rel := far_next - repeat;
        end;
        new_word.sop := true;
        new_word.tag := free_tag();
        new_word.seq := wrap(next + new_word.rel);
        new_word.pass := arrival = NEW_PASS | arrival = REPEAT_PASS;
        if !new_word.pass then undefine new_word.rel; end;
        sending := true;
        open_word := new_word;
        open_word.sop := false;
        undefine open_word.seq;
      end;
      assert count < BUFFER_WORDS "word arrived at a full buffer";
      buffer[count] := new_word;
      count := count + 1;
      credits := credits - 1;
    end;
    assert credits + count = BUFFER_WORDS "credit lost or duplicated";

    -- release request and the port
    if other_busy > 0 then other_busy := other_busy - 1; end;
    if other_request then other_waiting := true; end;
    grant := false;
    if release = REQUEST & other_busy = 0 & !reading
       & (!other_waiting | !last_grant_ours) then
      grant := true;
    end;
    if grant then
      release := READING;
      release_row := 0;
      last_grant_ours := true;
      overtaken := 0;
    elsif other_waiting & other_busy = 0 & !reading then
      other_waiting := false;
      other_busy := DTU_WORDS;
      last_grant_ours := false;
      if release = REQUEST then
        overtaken := overtaken + 1;
        assert overtaken <= 1 "line waited for the port behind two releases";
      end;
    end;
    if release = NONE & valid[head] then
      release := REQUEST;
    end;
  end;
end;

startstate
begin
  next := 0;
  head := 0;
  sync := UNSYNCED;
  run := 0;
  for k: slot_t do
    valid[k] := false;
    writing[k] := false;
    undefine writing_seq[k];
    undefine rows[k];
    undefine owner[k];
  end;
  undefine buffer;
  count := 0;
  credits := BUFFER_WORDS;
  decide_full := false;
  undefine decide_word;
  mode := IDLE;
  undefine mode_slot;
  write_full := false;
  undefine write_word;
  undefine write_slot;
  undefine write_row;
  release := NONE;
  undefine release_row;
  other_busy := 0;
  other_waiting := false;
  last_grant_ours := false;
  overtaken := 0;
  sending := false;
  undefine open_word;
  far_next := 0;
  for j: 1..REACH do age[j] := REACH; end;
  for i: 0..FAR_LIMIT do seen_pass[i] := false; end;
end;

invariant "one writer per slot"
  forall k: slot_t do !(valid[k] & writing[k]) end;

invariant "credits within the buffer"
  credits >= 0 & credits <= BUFFER_WORDS;

liveness "return words drain"
  count = 0 & !decide_full & !write_full & release = NONE;
