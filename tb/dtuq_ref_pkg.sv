// Transaction-level reference model of dtuq for the testbench scoreboards
`timescale 1ns / 1ps

package dtuq_ref_pkg;

  localparam int LINES = 16;
  localparam int TONES = 4096;
  localparam int BEATS = 2048;
  localparam int TABLE_WORDS = 512;
  // Set from the CONFIG register at the start of each run
  int pages_per_line = 16;
  localparam int SRAM_ROWS = 256;

  // A line leaves synchronization after RESYNC_COUNT - W bad DTUs in a row
  localparam int RESYNC_COUNT = 81;

  typedef bit [127:0] word_t;

  // Current clk cycle, kept by the testbench, for the ready time of DTUs
  longint model_now = 0;

  // Random numbers
  // An own generator keeps every run the same in every simulator.
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void random_seed(int seed);
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic word_t random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] x);
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  // Tone lanes
  // Bits 15:12 of a lane are filler that the packer must ignore.
  function automatic bit [15:0] tone_lane(int seed, int line, int tag, int tone);
    bit [31:0] base;
    base = mix32(seed ^ (line << 20) ^ (tag << 4) ^ 32'h5bd1_e995);
    return mix32(base ^ tone)[15:0];
  endfunction

  // Reorder sizes
  function automatic int rows_per_dtu(int dtu_bytes);
    return (dtu_bytes + 15) / 16;
  endfunction

  function automatic int window_size(int dtu_bytes);
    int rows_per_page;
    int pages_per_dtu;
    rows_per_page = SRAM_ROWS / pages_per_line;
    pages_per_dtu = (rows_per_dtu(dtu_bytes) + rows_per_page - 1) / rows_per_page;
    return pages_per_line / pages_per_dtu;
  endfunction

  function automatic int clamp_dtu_bytes(bit [31:0] value);
    if (value < 64)
      return 64;
    if (value > 1020)
      return 1020;
    return value;
  endfunction

  // One DTU or one returned copy
  class dtu_item;
    int line;
    int seq;
    bit pass;
    int copy;
    longint not_before;
    longint ready_cycle;
    longint first_word;
    longint last_word;
    bit racing;
    word_t words[$];

    function new(int line = 0);
      this.line = line;
    endfunction

    function string describe();
      return $sformatf("line %0d seq %0d pass %0d copy %0d (%0d words)", line, seq, pass, copy, words.size());
    endfunction
  endclass

  // Tables, packing and DTU cutting of one line
  class line_model;
    int line;
    bit [3:0] entries [2][TONES];
    int active;
    bit table_valid;
    int active_capacity;
    int switches;

    int expect_address;
    bit in_order;
    bit over_twelve;
    int staged_sum;

    bit armed;
    int arm_count;
    bit switch_error;

    int symbol_count;
    bit in_burst;
    int beat_index;
    bit [63:0] bit_buffer;
    int bit_count;
    bit [7:0] pending_bytes[$];
    int dtu_bytes;

    dtu_item expected[$];
    int bytes_made;

    int symbol_errors;
    int updates_discarded;
    int switch_errors;
    int dtus_sent;

    function new(int line);
      this.line = line;
      for (int half = 0; half < 2; half++)
        for (int tone = 0; tone < TONES; tone++)
          entries[half][tone] = 0;
      active = 0;
      core_reset();
    endfunction

    // The table contents stay, as the SRAMs are not cleared.
    function void core_reset();
      table_valid = 0;
      active_capacity = 0;
      expect_address = 0;
      in_order = 0;
      over_twelve = 0;
      staged_sum = 0;
      armed = 0;
      arm_count = 0;
      switch_error = 0;
      symbol_count = 0;
      in_burst = 0;
      beat_index = 0;
      bit_buffer = 0;
      bit_count = 0;
      pending_bytes.delete();
      dtu_bytes = 1020;
      expected.delete();
      bytes_made = 0;
      symbol_errors = 0;
      updates_discarded = 0;
      switch_errors = 0;
      dtus_sent = 0;
    endfunction

    function bit staged_complete();
      return in_order && expect_address == TABLE_WORDS;
    endfunction

    function int capacity(int half);
      int sum = 0;
      for (int tone = 0; tone < TONES; tone++)
        sum += entries[half][tone];
      return sum;
    endfunction

    // OLR word taken from the port
    function void olr_word(int address, bit [31:0] data);
      int sum = 0;
      bit high = 0;
      if (armed) begin
        updates_discarded++;
        return;
      end
      for (int i = 0; i < 8; i++) begin
        entries[1 - active][8 * address + i] = data[4 * i +: 4];
        sum += data[4 * i +: 4];
        if (data[4 * i +: 4] > 12)
          high = 1;
      end
      if (address == 0) begin
        in_order = 1;
        expect_address = 1;
        staged_sum = 0;
        over_twelve = 0;
      end else if (in_order && address == expect_address) begin
        expect_address++;
      end else begin
        in_order = 0;
      end
      staged_sum += sum;
      over_twelve |= high;
    endfunction

    // ARM register write; returns 0 when refused
    function bit arm(int count);
      if (!staged_complete() || over_twelve) begin
        switch_errors++;
        switch_error = 1;
        return 0;
      end
      armed = 1;
      arm_count = count & 16'hffff;
      return 1;
    endfunction

    // Switch decision for the coming symbol
    function void decide();
      int ahead;
      if (!armed)
        return;
      ahead = (arm_count - symbol_count) & 16'hffff;
      if (ahead == 0) begin
        active = 1 - active;
        table_valid = 1;
        active_capacity = capacity(active);
        armed = 0;
        in_order = 0;
        expect_address = 0;
        staged_sum = 0;
        over_twelve = 0;
        switches++;
      end else if (ahead >= 32768) begin
        armed = 0;
        switch_errors++;
        switch_error = 1;
      end
    endfunction

    function void push_byte(bit [7:0] value);
      dtu_item item;
      pending_bytes.push_back(value);
      bytes_made++;
      if (pending_bytes.size() < dtu_bytes)
        return;
      item = new(line);
      for (int row = 0; row < rows_per_dtu(dtu_bytes); row++) begin
        word_t word = 0;
        for (int i = 0; i < 16; i++)
          if (16 * row + i < pending_bytes.size())
            word[8 * i +: 8] = pending_bytes[16 * row + i];
        item.words.push_back(word);
      end
      item.ready_cycle = model_now;
      expected.push_back(item);
      pending_bytes.delete();
    endfunction

    function void pack(bit [11:0] value, int bits);
      bit [63:0] field;
      if (bits == 0)
        return;
      field = 64'(value) & ((64'd1 << bits) - 1);
      bit_buffer |= field << bit_count;
      bit_count += bits;
      while (bit_count >= 8) begin
        push_byte(bit_buffer[7:0]);
        bit_buffer >>= 8;
        bit_count -= 8;
      end
    endfunction

    function void end_symbol();
      bit_buffer = 0;
      bit_count = 0;
      in_burst = 0;
      symbol_count = (symbol_count + 1) & 16'hffff;
    endfunction

    // A beat of the other line of the stream cut this line's burst short
    function void interrupt();
      if (!in_burst)
        return;
      symbol_errors++;
      end_symbol();
    endfunction

    // Beat taken from the tone stream
    function void beat(bit [15:0] lane0, bit [15:0] lane1, bit last);
      bit final_beat;
      if (!in_burst) begin
        decide();
        in_burst = 1;
        beat_index = 0;
      end
      if (table_valid) begin
        pack(lane0[11:0], entries[active][2 * beat_index]);
        pack(lane1[11:0], entries[active][2 * beat_index + 1]);
      end
      final_beat = beat_index == BEATS - 1;
      if (last || final_beat) begin
        if (last != final_beat)
          symbol_errors++;
        end_symbol();
      end else begin
        beat_index++;
      end
    endfunction
  endclass

  // A TIMEOUT value and the cycles in which the line may have used it
  typedef struct {
    int value;
    longint first;
    longint last;
  } timeout_span_t;

  // Reorder queue of one line
  // A packet is decided at its first word and becomes valid at its last, as
  // the queue does; `held` covers both, `valid` only complete copies.
  class reorder_model;
    int line;
    int window;
    int next;
    bit ever_synchronized;
    bit synchronized;
    int bad_run;
    int timeout;
    bit jumped;

    // Head timer
    // A write may reach the line at any point of its access, so the value it
    // replaces stays possible until the access is answered. A span still
    // open has last at -1.
    timeout_span_t timeout_spans[$];
    int wait_head;
    longint wait_start;

    bit held [256];
    bit valid [256];
    dtu_item stored [256];
    dtu_item writing;
    dtu_item releases[$];
    dtu_item racing;

    int failed;
    int lost;
    int duplicate;
    int released;

    function new(int line);
      this.line = line;
      core_reset();
    endfunction

    function void clear_slots();
      for (int i = 0; i < 256; i++) begin
        held[i] = 0;
        valid[i] = 0;
        stored[i] = null;
      end
      writing = null;
    endfunction

    function void core_reset();
      window = window_size(1020);
      next = 0;
      ever_synchronized = 0;
      synchronized = 0;
      bad_run = 0;
      timeout_spans.delete();
      timeout_write(0);
      wait_head = -1;
      jumped = 0;
      clear_slots();
      releases.delete();
      racing = null;
      failed = 0;
      lost = 0;
      duplicate = 0;
      released = 0;
    endfunction

    // A new page count per DTU empties the slots without counting them
    function void resize(int dtu_bytes);
      int size;
      size = window_size(dtu_bytes);
      if (size == window)
        return;
      window = size;
      clear_slots();
      follow_wait();
    endfunction

    function int distance(int seq);
      return (seq - next) & 255;
    endfunction

    function bit head_waiting();
      if (held[next])
        return 0;
      for (int d = 1; d < window; d++)
        if (held[(next + d) & 255])
          return 1;
      return 0;
    endfunction

    // The model takes a number as held from its first word on, so a wait
    // starts here no later than in the queue.
    function void follow_wait();
      if (!head_waiting()) begin
        wait_head = -1;
      end else if (wait_head != next) begin
        wait_head = next;
        wait_start = model_now;
      end
    endfunction

    // TIMEOUT write, as the access starts and once it is answered
    function void timeout_write(bit [31:0] value);
      timeout_span_t span;
      timeout = int'(value[19:0]);
      span.value = timeout;
      span.first = model_now;
      span.last = -1;
      timeout_spans.push_back(span);
    endfunction

    function void timeout_written();
      longint oldest;
      for (int i = 0; i < timeout_spans.size() - 1; i++)
        if (timeout_spans[i].last < 0)
          timeout_spans[i].last = model_now;
      oldest = wait_head >= 0 ? wait_start : model_now;
      while (timeout_spans.size() > 1 && timeout_spans[0].last >= 0 && timeout_spans[0].last < oldest)
        void'(timeout_spans.pop_front());
    endfunction

    // First cycle in which a wait from cycle start may end in a skip, the
    // count having reached a non-zero TIMEOUT that the line may hold by
    // then; -1 when there is none
    function longint earliest_skip(longint start);
      longint earliest;
      earliest = -1;
      foreach (timeout_spans[i]) begin
        longint at;
        if (timeout_spans[i].value == 0)
          continue;
        at = start + timeout_spans[i].value;
        if (at < timeout_spans[i].first)
          at = timeout_spans[i].first;
        if (timeout_spans[i].last >= 0 && at > timeout_spans[i].last)
          continue;
        if (earliest < 0 || at < earliest)
          earliest = at;
      end
      return earliest;
    endfunction

    function void release_heads();
      while (valid[next]) begin
        stored[next].ready_cycle = model_now;
        releases.push_back(stored[next]);
        held[next] = 0;
        valid[next] = 0;
        stored[next] = null;
        released++;
        next = (next + 1) & 255;
      end
    endfunction

    function void count_bad();
      bad_run++;
      if (bad_run >= RESYNC_COUNT - window)
        synchronized = 0;
    endfunction

    function void store(dtu_item item);
      held[item.seq] = 1;
      stored[item.seq] = item;
      writing = item;
      bad_run = 0;
      synchronized = 1;
    endfunction

    // First word of a returned packet
    function void packet_start(dtu_item item);
      int d;
      writing = null;
      if (!item.pass) begin
        failed++;
        count_bad();
        return;
      end
      if (!ever_synchronized) begin
        ever_synchronized = 1;
        next = item.seq;
      end
      d = distance(item.seq);
      if (d < window) begin
        if (held[item.seq])
          duplicate++;
        else
          store(item);
      end else if (d < 128 || !synchronized) begin
        if (d >= 128)
          jumped = 1;
        while (distance(item.seq) >= window) begin
          if (valid[next]) begin
            release_heads();
          end else begin
            lost++;
            next = (next + 1) & 255;
          end
        end
        release_heads();
        store(item);
      end else begin
        duplicate++;
        count_bad();
      end
      follow_wait();
    endfunction

    // Last word of a returned packet; returns the number of releases it made
    function int packet_end(dtu_item item);
      int first_release;
      first_release = releases.size();
      if (writing == item) begin
        valid[item.seq] = 1;
        writing = null;
        release_heads();
        follow_wait();
      end
      return releases.size() - first_release;
    endfunction

    function int returned(dtu_item item);
      packet_start(item);
      return packet_end(item);
    endfunction

    // A packet seen on dtu_out; returns an empty string when it is legal.
    // A gap is only legal as a timeout skip of empty heads, or as the
    // outcome of a copy that raced the timeout.
    function string observe(dtu_item got);
      dtu_item want;
      if (releases.size() == 0) begin
        if (racing != null && got.seq == racing.seq && got.seq == next) begin
          void'(returned(racing));
          racing = null;
        end else begin
          longint skip_at;
          if (wait_head != next || earliest_skip(wait_start) < 0)
            return $sformatf("line %0d released seq %0d, expected nothing (next %0d)", line, got.seq, next);
          if (distance(got.seq) >= window || !valid[got.seq])
            return $sformatf("line %0d released seq %0d, which is not held (next %0d)", line, got.seq, next);

          // Each further head skipped waits from the cycle after the skip before
          skip_at = earliest_skip(wait_start);
          for (int d = distance(got.seq); d > 1 && skip_at >= 0; d--)
            skip_at = earliest_skip(skip_at + 1);
          if (skip_at < 0 || model_now < skip_at)
            return $sformatf("line %0d skipped to seq %0d %0d cycles into the wait of head %0d, and TIMEOUT allows %s",
                             line, got.seq, model_now - wait_start, next,
                             skip_at < 0 ? "no such skip" : $sformatf("it from %0d cycles", skip_at - wait_start));

          while (next != got.seq) begin
            lost++;
            if (racing != null && racing.seq == next) begin
              duplicate++;
              count_bad();
              racing = null;
            end
            next = (next + 1) & 255;
          end
          release_heads();
          wait_head = head_waiting() ? next : -1;
          wait_start = skip_at + 1;
        end
      end
      want = releases.pop_front();
      if (got.seq != want.seq)
        return $sformatf("line %0d released seq %0d, expected %0d", line, got.seq, want.seq);
      if (got.words.size() != want.words.size())
        return $sformatf("line %0d seq %0d released %0d words, expected %0d", line, got.seq, got.words.size(), want.words.size());
      foreach (want.words[i])
        if (got.words[i] != want.words[i])
          return $sformatf("line %0d seq %0d word %0d is %032h, the stored copy %0d has %032h", line, got.seq, i, got.words[i], want.copy, want.words[i]);
      return "";
    endfunction
  endclass

  // Bit-loading table of one line
  class bit_table;
    bit [3:0] entries [TONES];

    // Entries average exactly 6 bits, varying from 0 to 12 in pairs
    function void average_six();
      for (int tone = 0; tone < TONES; tone += 2) begin
        int offset = random_range(-6, 6);
        entries[tone] = 4'(6 + offset);
        entries[tone + 1] = 4'(6 - offset);
      end
    endfunction

    function void constant(int bits);
      for (int tone = 0; tone < TONES; tone++)
        entries[tone] = 4'(bits);
    endfunction

    function void random(int low, int high);
      for (int tone = 0; tone < TONES; tone++)
        entries[tone] = 4'(random_range(low, high));
    endfunction

    function bit [31:0] word(int address);
      bit [31:0] value;
      for (int i = 0; i < 8; i++)
        value[4 * i +: 4] = entries[8 * address + i];
      return value;
    endfunction
  endclass

endpackage
