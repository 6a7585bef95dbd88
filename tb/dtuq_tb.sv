// Self-checking top-level testbench of dtuq
`timescale 1ns / 1ps

module dtuq_tb;
  import dtuq_ref_pkg::*;

  // Clocks
  // pclk is a little off 10 ns so that its phase against clk keeps moving.
  localparam real PCLK_PERIOD_NS = 10.03;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk_free = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk_free = ~pclk_free;
  end

  // In test mode the APB side runs on clk. pclk is then held high, so that an
  // APB side left on pclk would see no edge at all.
  logic pclk;
  logic apb_clock;

  assign pclk = test_mode ? 1'b1 : pclk_free;
  assign apb_clock = test_mode ? clk : pclk_free;

  // Ports
  logic [7:0]   tone_valid = '0;
  logic [7:0]   tone_line = '0;
  logic [7:0]   tone_last = '0;
  logic [255:0] tone_data = '0;
  logic [7:0]   tone_ready;

  logic         rs_req_valid;
  logic         rs_req_sop;
  logic         rs_req_eop;
  logic [3:0]   rs_req_line;
  logic [127:0] rs_req_data;
  logic         rs_req_credit = 1'b0;

  logic         rs_ret_valid = 1'b0;
  logic         rs_ret_sop = 1'b0;
  logic         rs_ret_eop = 1'b0;
  logic [3:0]   rs_ret_line = '0;
  logic [7:0]   rs_ret_seq = '0;
  logic         rs_ret_pass = 1'b0;
  logic [127:0] rs_ret_data = '0;
  logic [15:0]  rs_ret_credit;

  logic         dtu_out_valid;
  logic         dtu_out_sop;
  logic         dtu_out_eop;
  logic [3:0]   dtu_out_line;
  logic [7:0]   dtu_out_seq;
  logic [127:0] dtu_out_data;

  logic         olr_valid = 1'b0;
  logic [3:0]   olr_line = '0;
  logic [8:0]   olr_addr = '0;
  logic [31:0]  olr_data = '0;
  logic         olr_ready;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  dtuq dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .tone_valid    (tone_valid),
    .tone_line     (tone_line),
    .tone_last     (tone_last),
    .tone_data     (tone_data),
    .tone_ready    (tone_ready),
    .rs_req_valid  (rs_req_valid),
    .rs_req_sop    (rs_req_sop),
    .rs_req_eop    (rs_req_eop),
    .rs_req_line   (rs_req_line),
    .rs_req_data   (rs_req_data),
    .rs_req_credit (rs_req_credit),
    .rs_ret_valid  (rs_ret_valid),
    .rs_ret_sop    (rs_ret_sop),
    .rs_ret_eop    (rs_ret_eop),
    .rs_ret_line   (rs_ret_line),
    .rs_ret_seq    (rs_ret_seq),
    .rs_ret_pass   (rs_ret_pass),
    .rs_ret_data   (rs_ret_data),
    .rs_ret_credit (rs_ret_credit),
    .dtu_out_valid (dtu_out_valid),
    .dtu_out_sop   (dtu_out_sop),
    .dtu_out_eop   (dtu_out_eop),
    .dtu_out_line  (dtu_out_line),
    .dtu_out_seq   (dtu_out_seq),
    .dtu_out_data  (dtu_out_data),
    .olr_valid     (olr_valid),
    .olr_line      (olr_line),
    .olr_addr      (olr_addr),
    .olr_data      (olr_data),
    .olr_ready     (olr_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h004;
  localparam bit [11:0] ADDRESS_ARM = 12'h008;
  localparam bit [11:0] ADDRESS_REQ_CREDITS = 12'h00c;
  localparam bit [31:0] ID_VALUE = 32'h4454_5551;

  localparam int REG_DTU_BYTES = 0;
  localparam int REG_TIMEOUT = 1;
  localparam int REG_SWITCH_STATUS = 2;
  localparam int REG_ACTIVE_CAPACITY = 3;
  localparam int REG_STAGED_CAPACITY = 4;
  localparam int REG_SYMBOL_COUNT = 5;
  localparam int REG_DTUS_SENT = 6;
  localparam int REG_DTUS_RELEASED = 7;
  localparam int REG_DTUS_FAILED = 8;
  localparam int REG_DTUS_LOST = 9;
  localparam int REG_DTUS_DUPLICATE = 10;
  localparam int REG_SYMBOL_ERRORS = 11;
  localparam int REG_UPDATES_DISCARDED = 12;
  localparam int REG_SWITCH_ERRORS = 13;
  localparam int REG_WINDOW = 14;

  function automatic bit [11:0] switch_count_address(int line);
    return 12'(12'h040 + 4 * line);
  endfunction

  function automatic bit [11:0] line_address(int line, int index);
    return 12'(12'h100 + 12'h100 * (line / 2) + 4 * (32 * (line % 2) + index));
  endfunction

  // Run state
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  bit finished = 1'b0;

  line_model lines [LINES];
  reorder_model queues [LINES];

  function automatic void fail(string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  int active_polarity [LINES] = '{default: 0};

  // Core reset tracking
  // since_rise counts clk edges with rst_n high, low_edges those with it low.
  int since_rise = 0;
  int low_edges = 0;
  longint rise_cycle = 0;

  // Tone streams
  typedef struct {
    int local_line;
    int tag;
    int beats;
    int last_beat;
    longint start_at;
    int gap_percent;
    bit round_first;
    bit round_last;
    bit held_back;
  } burst_t;

  // Beats of a held-back burst reach the line model only when the test
  // replays them, once it knows whether an arm came before them.
  typedef struct {
    int stream;
    int local_line;
    bit [15:0] lane0;
    bit [15:0] lane1;
    bit last;
  } held_beat_t;

  held_beat_t held_beats[$];

  burst_t stream_queue [8][$];
  burst_t stream_burst [8];
  bit stream_active [8] = '{default: 0};
  bit stream_showing [8] = '{default: 0};
  int stream_beat [8] = '{default: 0};
  int stream_gap [8] = '{default: 0};
  longint burst_first [8] = '{default: 0};
  longint burst_last [8] = '{default: 0};
  longint line_first_beat [LINES] = '{default: 0};
  longint round_first [8] = '{default: 0};
  int next_tag [LINES] = '{default: 0};

  bit measuring = 1'b0;
  longint tone_stalls = 0;
  longint longest_burst = 0;
  longint longest_round = 0;
  int rounds_done = 0;

  // OLR stream
  typedef struct {
    int line;
    int address;
    bit [31:0] data;
    bit racing;
    longint not_before;
    longint taken;
  } olr_word_t;

  olr_word_t olr_queue[$];
  olr_word_t olr_current;
  // A racing word meets an arm, so the test applies it to the model once it
  // has read which came first.
  olr_word_t olr_raced[$];
  bit olr_showing = 1'b0;
  int olr_gap_percent = 0;
  longint olr_first_taken = -1;
  longint olr_waits = 0;

  // RS request link and decoder
  dtu_item request_packet;
  // A packet of a line with held-back beats waits until they are replayed.
  dtu_item request_stash[$];
  bit request_open = 1'b0;
  int request_outstanding = 0;
  int most_outstanding = 0;
  longint credit_due[$];
  int credit_latency = 12;
  int credit_slow_percent = 0;

  bit decoder_auto = 1'b0;
  int return_latency_min = 30;
  int return_latency_max = 150;
  int fate_percent_fail = 0;
  int fate_percent_hold = 0;
  int fate_percent_duplicate = 0;
  int fate_percent_late = 0;
  int decoder_seq [LINES] = '{default: 0};
  longint decoder_dtus = 0;

  typedef struct {
    dtu_item item;
    int countdown;
    longint created;
  } deferred_t;

  deferred_t deferred [LINES][$];

  // RS return link
  dtu_item return_queue [LINES][$];
  dtu_item return_current [LINES];
  bit return_open [LINES] = '{default: 0};
  int return_word [LINES] = '{default: 0};
  int return_credit [LINES] = '{default: 0};
  bit return_random_pick = 1'b1;
  int return_gap = 0;
  longint last_return_start = 0;
  longint return_first_word [LINES] = '{default: 0};
  longint return_last_word [LINES] = '{default: 0};
  bit return_quiet [LINES] = '{default: 0};
  longint return_word_cycle [LINES] = '{default: 0};
  int copy_count = 0;

  // DTU output
  dtu_item output_packet;
  bit output_open = 1'b0;
  longint output_first = 0;
  bit output_seen [LINES] = '{default: 0};
  int output_last_seq [LINES] = '{default: 0};
  longint output_last_cycle [LINES] = '{default: 0};
  longint output_start [LINES] = '{default: 0};
  longint longest_release = 0;

  // Release latency of uncontended DTUs
  localparam int RELEASE_LATENCY = 10;

  bit latency_armed = 1'b0;
  int latency_line;
  int latency_seq;
  longint latency_start;
  longint worst_latency = -1;
  int latency_samples = 0;

  function automatic int pending_releases();
    int total = 0;
    for (int line = 0; line < LINES; line++)
      total += queues[line].releases.size();
    return total;
  endfunction

  // Reset of every model and driver with the core
  function automatic void on_core_reset();
    for (int line = 0; line < LINES; line++) begin
      lines[line].core_reset();
      queues[line].core_reset();
      deferred[line].delete();
      return_queue[line].delete();
      return_open[line] = 1'b0;
      return_credit[line] = 8;
      output_seen[line] = 1'b0;
      active_polarity[line] = -1;
    end
    for (int stream = 0; stream < 8; stream++) begin
      stream_queue[stream].delete();
      stream_active[stream] = 1'b0;
      stream_showing[stream] = 1'b0;
    end
    olr_queue.delete();
    olr_raced.delete();
    held_beats.delete();
    request_stash.delete();
    olr_showing = 1'b0;
    olr_first_taken = -1;
    request_open = 1'b0;
    request_outstanding = 0;
    credit_due.delete();
    output_open = 1'b0;
    latency_armed = 1'b0;
    request_last_partition = -1;
    output_last_partition = -1;
  endfunction

  // Beat taken on stream p
  function automatic void take_beat(int stream);
    burst_t burst;
    int line;
    int beat;
    bit [15:0] lane0;
    bit [15:0] lane1;
    burst = stream_burst[stream];
    beat = stream_beat[stream];
    line = 2 * stream + burst.local_line;
    lane0 = tone_lane(seed, line, burst.tag, 2 * beat);
    lane1 = tone_lane(seed, line, burst.tag, 2 * beat + 1);
    if (burst.held_back) begin
      held_beat_t held;
      held.stream = stream;
      held.local_line = burst.local_line;
      held.lane0 = lane0;
      held.lane1 = lane1;
      held.last = beat == burst.last_beat;
      held_beats.push_back(held);
    end else begin
      lines[2 * stream + 1 - burst.local_line].interrupt();
      lines[line].beat(lane0, lane1, beat == burst.last_beat);
    end
    if (beat == 0) begin
      burst_first[stream] = cycle;
      line_first_beat[line] = cycle;
      if (burst.round_first)
        round_first[stream] = cycle;
    end
    stream_showing[stream] = 1'b0;
    stream_beat[stream]++;
    if (stream_beat[stream] == burst.beats) begin
      stream_active[stream] = 1'b0;
      burst_last[stream] = cycle;
      if (measuring && cycle - burst_first[stream] + 1 > longest_burst)
        longest_burst = cycle - burst_first[stream] + 1;
      if (burst.round_last) begin
        rounds_done++;
        if (cycle - round_first[stream] + 1 > longest_round)
          longest_round = cycle - round_first[stream] + 1;
      end
    end else if (burst.gap_percent > 0 && chance(burst.gap_percent)) begin
      stream_gap[stream] = random_range(1, 4);
    end
  endfunction

  function automatic void drive_tones();
    for (int stream = 0; stream < 8; stream++) begin
      if (stream_showing[stream])
        continue;
      if (!stream_active[stream] && stream_queue[stream].size() > 0
          && stream_queue[stream][0].start_at <= cycle) begin
        stream_burst[stream] = stream_queue[stream].pop_front();
        stream_active[stream] = 1'b1;
        stream_beat[stream] = 0;
        stream_gap[stream] = 0;
      end
      if (stream_active[stream] && stream_gap[stream] == 0) begin
        burst_t burst;
        int line;
        int beat;
        burst = stream_burst[stream];
        beat = stream_beat[stream];
        line = 2 * stream + burst.local_line;
        tone_data[32 * stream +: 32] <= {tone_lane(seed, line, burst.tag, 2 * beat + 1),
                                         tone_lane(seed, line, burst.tag, 2 * beat)};
        tone_line[stream] <= 1'(burst.local_line);
        tone_last[stream] <= beat == burst.last_beat;
        tone_valid[stream] <= 1'b1;
        stream_showing[stream] = 1'b1;
      end else begin
        if (stream_gap[stream] > 0)
          stream_gap[stream]--;
        tone_valid[stream] <= 1'b0;
        tone_last[stream] <= 1'b0;
        tone_data[32 * stream +: 32] <= random32();
      end
    end
  endfunction

  function automatic void drive_olr();
    if (olr_showing)
      return;
    if (olr_queue.size() > 0 && olr_queue[0].not_before <= cycle
        && !(olr_gap_percent > 0 && chance(olr_gap_percent))) begin
      olr_current = olr_queue.pop_front();
      olr_valid <= 1'b1;
      olr_line <= 4'(olr_current.line);
      olr_addr <= 9'(olr_current.address);
      olr_data <= olr_current.data;
      olr_showing = 1'b1;
    end else begin
      olr_valid <= 1'b0;
      olr_data <= random32();
    end
  endfunction

  // Request packets
  function automatic bit line_held(int line);
    foreach (held_beats[i])
      if (2 * held_beats[i].stream + held_beats[i].local_line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void finish_request(dtu_item item);
    int line;
    dtu_item want;
    line = item.line;
    if (line_held(line)) begin
      request_stash.push_back(item);
      return;
    end
    if (item.words.size() != rows_per_dtu(lines[line].dtu_bytes))
      fail($sformatf("rs_req packet of line %0d has %0d words, DTU_BYTES %0d needs %0d",
                     line, item.words.size(), lines[line].dtu_bytes, rows_per_dtu(lines[line].dtu_bytes)));
    lines[line].dtus_sent++;
    if (lines[line].expected.size() == 0)
      fail($sformatf("rs_req packet of line %0d that the model does not expect", line));
    want = lines[line].expected.pop_front();
    foreach (want.words[i])
      if (item.words[i] !== want.words[i])
        fail($sformatf("rs_req DTU %0d of line %0d word %0d is %032h, expected %032h",
                       lines[line].dtus_sent - 1, line, i, item.words[i], want.words[i]));
    decoder_take(item);
  endfunction

  // Round robin over the partitions, one DTU per turn. A partition whose
  // DTU was complete well before the previous packet ended must not be
  // passed over, if the credit left at that end already covered it. A DTU
  // that does not fit the credit may be passed over.
  localparam int REQUEST_READY_MARGIN = 30;
  localparam int REQUEST_CREDIT_MARGIN = 2;
  localparam int OUTPUT_READY_MARGIN = 16;

  int request_last_partition = -1;
  longint request_last_end = 0;
  int request_outstanding_at_end = 0;

  // Either line's DTU may be the one on offer, so both must fit the credit.
  function automatic longint partition_request_ready(int partition);
    longint ready;
    ready = -1;
    for (int local_line = 0; local_line < 2; local_line++) begin
      int line = 2 * partition + local_line;
      if (lines[line].expected.size() == 0)
        continue;
      if (lines[line].expected[0].words.size() + request_outstanding_at_end + REQUEST_CREDIT_MARGIN > 128)
        return -1;
      if (ready < 0 || lines[line].expected[0].ready_cycle < ready)
        ready = lines[line].expected[0].ready_cycle;
    end
    return ready;
  endfunction

  function automatic void check_request_order(int partition);
    if (request_last_partition < 0)
      return;
    for (int step = 1; step < 8; step++) begin
      int other;
      longint ready;
      other = (request_last_partition + step) % 8;
      if (other == partition)
        break;
      ready = partition_request_ready(other);
      if (ready >= 0 && ready + REQUEST_READY_MARGIN <= request_last_end)
        fail($sformatf("rs_req served partition %0d after %0d, passing over partition %0d whose DTU was ready in cycle %0d",
                       partition, request_last_partition, other, ready));
    end
  endfunction

  function automatic void monitor_request();
    if (rs_req_credit)
      request_outstanding--;
    if (rs_req_valid !== 1'b1)
      return;
    if (rs_req_sop) begin
      int words;
      if (request_open)
        fail("rs_req_sop inside a packet");
      request_packet = new(int'(rs_req_line));
      check_request_order(int'(rs_req_line) / 2);
      words = rows_per_dtu(lines[rs_req_line].dtu_bytes);
      if (request_outstanding + words > 128)
        fail($sformatf("rs_req packet of %0d words started with %0d credits", words, 128 - request_outstanding));
      request_open = 1'b1;
    end else if (!request_open) begin
      fail("rs_req word outside a packet");
      return;
    end
    if (int'(rs_req_line) != request_packet.line)
      fail("rs_req_line changed inside a packet");
    request_packet.words.push_back(rs_req_data);
    request_outstanding++;
    if (request_outstanding > 128)
      fail("rs_req word sent without credit");
    if (request_outstanding > most_outstanding)
      most_outstanding = request_outstanding;
    credit_due.push_back(cycle + credit_latency);
    if (rs_req_eop) begin
      request_open = 1'b0;
      request_last_partition = request_packet.line / 2;
      request_last_end = cycle;
      request_outstanding_at_end = request_outstanding;
      finish_request(request_packet);
    end
  endfunction

  function automatic void drive_request_credit();
    if (rst_n && credit_due.size() > 0 && credit_due[0] <= cycle
        && !(credit_slow_percent > 0 && chance(credit_slow_percent))) begin
      void'(credit_due.pop_front());
      rs_req_credit <= 1'b1;
    end else begin
      rs_req_credit <= 1'b0;
    end
  endfunction

  // Decoder
  function automatic dtu_item make_copy(int line, int seq, bit pass, dtu_item source);
    dtu_item item;
    item = new(line);
    item.seq = seq & 255;
    item.pass = pass;
    item.copy = copy_count++;
    if (source != null && pass) begin
      foreach (source.words[i])
        item.words.push_back(source.words[i]);
    end else begin
      for (int i = 0; i < rows_per_dtu(lines[line].dtu_bytes); i++)
        item.words.push_back(random_word());
    end
    return item;
  endfunction

  function automatic void push_return(dtu_item item, int delay);
    item.not_before = cycle + delay;
    return_queue[item.line].push_back(item);
  endfunction

  function automatic void defer_return(dtu_item item, int countdown);
    deferred_t entry;
    entry.item = item;
    entry.countdown = countdown;
    entry.created = cycle;
    if (countdown == 0)
      push_return(item, 1);
    else
      deferred[item.line].push_back(entry);
  endfunction

  // Deferred copies follow the given number of later DTUs of their line,
  // never more than W - 1, so that they still land in the window.
  function automatic void count_down_deferred(int line);
    int i = 0;
    while (i < deferred[line].size()) begin
      deferred[line][i].countdown--;
      if (deferred[line][i].countdown <= 0) begin
        push_return(deferred[line][i].item, 1);
        deferred[line].delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void flush_old_deferred();
    for (int line = 0; line < LINES; line++)
      while (deferred[line].size() > 0 && deferred[line][0].created + 1500 <= cycle) begin
        push_return(deferred[line][0].item, 1);
        deferred[line].delete(0);
      end
  endfunction

  function automatic void decoder_take(dtu_item request);
    int line;
    int seq;
    int delay;
    int roll;
    int spread;
    if (!decoder_auto)
      return;
    line = request.line;
    seq = decoder_seq[line];
    decoder_seq[line] = (seq + 1) & 255;
    decoder_dtus++;
    delay = random_range(return_latency_min, return_latency_max);
    spread = queues[line].window - 1;
    roll = random_range(0, 99);
    if (roll < fate_percent_fail) begin
      push_return(make_copy(line, chance(50) ? seq : int'(random32()), 1'b0, null), delay);
      count_down_deferred(line);
      defer_return(make_copy(line, seq, 1'b1, request), random_range(0, spread));
    end else if (roll < fate_percent_fail + fate_percent_hold) begin
      count_down_deferred(line);
      defer_return(make_copy(line, seq, 1'b1, request), random_range(1, spread));
    end else if (roll < fate_percent_fail + fate_percent_hold + fate_percent_duplicate) begin
      push_return(make_copy(line, seq, 1'b1, request), delay);
      count_down_deferred(line);
      defer_return(make_copy(line, seq, 1'b1, request), random_range(0, spread));
    end else if (roll < fate_percent_fail + fate_percent_hold + fate_percent_duplicate + fate_percent_late) begin
      push_return(make_copy(line, seq, 1'b1, request), delay);
      push_return(make_copy(line, seq - random_range(queues[line].window + 1, 40), 1'b1, null), delay);
      count_down_deferred(line);
    end else begin
      push_return(make_copy(line, seq, 1'b1, request), delay);
      count_down_deferred(line);
    end
  endfunction

  bit trace = 1'b0;

  // Returned packet complete at the port
  function automatic void packet_returned(dtu_item item, longint word_cycle);
    int releases;
    int line;
    line = item.line;
    if (trace)
      note($sformatf("returned %s", item.describe()));
    return_last_word[line] = word_cycle;
    item.last_word = word_cycle;
    if (item.racing)
      return;
    releases = queues[line].packet_end(item);
    if (releases > 0) begin
      // Contention includes a release of the same line during the packet,
      // which holds its words in the line's buffer, and packets of the
      // partition just before or beside it.
      if (!latency_armed && pending_releases() == releases && !output_open && return_quiet[line]
          && output_last_cycle[line] < return_first_word[line]
          && return_word_cycle[line ^ 1] + 8 < return_first_word[line]) begin
        latency_armed = 1'b1;
        latency_line = line;
        latency_seq = item.seq;
        latency_start = word_cycle;
      end else begin
        latency_armed = 1'b0;
      end
    end
  endfunction

  function automatic void drive_return();
    int candidates [LINES];
    int count;
    int line;
    dtu_item item;
    int word;
    flush_old_deferred();
    if (!rst_n || since_rise < 4) begin
      rs_ret_valid <= 1'b0;
      return;
    end
    count = 0;
    for (int l = 0; l < LINES; l++) begin
      bit ready;
      ready = return_open[l] || (return_queue[l].size() > 0
              && return_queue[l][0].not_before <= cycle && cycle >= last_return_start + return_gap);
      if (ready && return_credit[l] > 0) begin
        candidates[count] = l;
        count++;
      end
    end
    if (count == 0) begin
      rs_ret_valid <= 1'b0;
      rs_ret_sop <= 1'b0;
      rs_ret_eop <= 1'b0;
      rs_ret_data <= random_word();
      return;
    end
    line = return_random_pick ? candidates[random_range(0, count - 1)] : candidates[0];
    if (!return_open[line]) begin
      return_current[line] = return_queue[line].pop_front();
      return_open[line] = 1'b1;
      return_word[line] = 0;
      return_first_word[line] = cycle + 1;
      return_current[line].first_word = cycle + 1;
      last_return_start = cycle;
      return_quiet[line] = queues[line].releases.size() == 0 && !(output_open && output_packet.line == line)
                           && return_last_word[line] + 8 < cycle + 1;
      if (return_current[line].racing)
        queues[line].racing = return_current[line];
      else
        queues[line].packet_start(return_current[line]);
    end
    item = return_current[line];
    word = return_word[line];
    rs_ret_valid <= 1'b1;
    rs_ret_sop <= word == 0;
    rs_ret_eop <= word == item.words.size() - 1;
    rs_ret_line <= 4'(line);
    rs_ret_seq <= word == 0 ? 8'(item.seq) : 8'(random32());
    rs_ret_pass <= word == 0 ? item.pass : 1'(random32());
    rs_ret_data <= item.words[word];
    return_word_cycle[line] = cycle + 1;
    return_credit[line]--;
    return_word[line]++;
    if (return_word[line] == item.words.size()) begin
      return_open[line] = 1'b0;
      packet_returned(item, cycle + 1);
    end
  endfunction

  function automatic void monitor_return_credits();
    for (int line = 0; line < LINES; line++)
      if (rs_ret_credit[line]) begin
        return_credit[line]++;
        if (return_credit[line] > 8)
          fail($sformatf("rs_ret_credit[%0d] returned a credit for no word", line));
      end
  endfunction

  // DTU output
  function automatic void finish_output(dtu_item item);
    int line;
    string problem;
    line = item.line;
    if (item.words.size() != rows_per_dtu(lines[line].dtu_bytes))
      fail($sformatf("dtu_out packet of line %0d has %0d words, expected %0d", line, item.words.size(),
                     rows_per_dtu(lines[line].dtu_bytes)));
    if (output_seen[line]) begin
      int step = (item.seq - output_last_seq[line]) & 255;
      if (step == 0 || (step >= 128 && !queues[line].jumped))
        fail($sformatf("dtu_out_seq of line %0d went from %0d to %0d", line, output_last_seq[line], item.seq));
    end
    output_seen[line] = 1'b1;
    output_last_seq[line] = item.seq;
    queues[line].jumped = 1'b0;
    output_last_cycle[line] = cycle;
    output_start[line] = output_first;
    if (item.words.size() == 64 && cycle - output_first + 1 > longest_release)
      longest_release = cycle - output_first + 1;
    if (trace)
      note($sformatf("released line %0d seq %0d", line, item.seq));
    problem = queues[line].observe(item);
    if (problem != "")
      fail(problem);
  endfunction

  // Round robin over the partitions' releases, and packets back to back
  // while a releasable DTU waits
  int output_last_partition = -1;
  longint output_last_end = 0;

  // A line's own release delays the return words that come in meanwhile,
  // so a DTU counts as releasable only some cycles after that release.
  function automatic longint release_ready(int line);
    longint ready;
    if (queues[line].releases.size() == 0)
      return -1;
    ready = queues[line].releases[0].ready_cycle;
    if (output_seen[line] && output_last_cycle[line] + 8 > ready)
      ready = output_last_cycle[line] + 8;
    return ready;
  endfunction

  function automatic longint partition_release_ready(int partition);
    longint ready;
    ready = -1;
    for (int local_line = 0; local_line < 2; local_line++) begin
      longint line_ready;
      line_ready = release_ready(2 * partition + local_line);
      if (line_ready >= 0 && (ready < 0 || line_ready < ready))
        ready = line_ready;
    end
    return ready;
  endfunction

  function automatic void check_output_order(int line, int seq);
    longint ready;
    if (output_last_partition < 0)
      return;
    for (int step = 1; step < 8; step++) begin
      int other;
      other = (output_last_partition + step) % 8;
      if (other == line / 2)
        break;
      ready = partition_release_ready(other);
      if (ready >= 0 && ready + OUTPUT_READY_MARGIN <= output_last_end)
        fail($sformatf("dtu_out served partition %0d after %0d, passing over partition %0d releasable since cycle %0d",
                       line / 2, output_last_partition, other, ready));
    end
    if (cycle > output_last_end + 1 && queues[line].releases.size() > 0 && queues[line].releases[0].seq == seq) begin
      ready = release_ready(line);
      if (ready + OUTPUT_READY_MARGIN <= output_last_end)
        fail($sformatf("dtu_out idle for %0d cycles while line %0d seq %0d was releasable since cycle %0d",
                       cycle - output_last_end - 1, line, seq, ready));
    end
  endfunction

  function automatic void monitor_output();
    if (dtu_out_valid !== 1'b1) begin
      if (output_open)
        fail("bubble inside a dtu_out packet");
      return;
    end
    if (dtu_out_sop) begin
      if (output_open)
        fail("dtu_out_sop inside a packet");
      output_packet = new(int'(dtu_out_line));
      output_packet.seq = int'(dtu_out_seq);
      output_first = cycle;
      output_open = 1'b1;
      check_output_order(output_packet.line, output_packet.seq);
      if (latency_armed) begin
        if (output_packet.line == latency_line && output_packet.seq == latency_seq) begin
          latency_samples++;
          if (trace)
            note($sformatf("release latency %0d on line %0d seq %0d", cycle - latency_start, latency_line, latency_seq));
          if (cycle - latency_start > worst_latency)
            worst_latency = cycle - latency_start;
          if (cycle - latency_start != RELEASE_LATENCY)
            fail($sformatf("line %0d seq %0d met no contention and left %0d cycles after its last returned word",
                           latency_line, latency_seq, cycle - latency_start));
        end
        latency_armed = 1'b0;
      end
    end else if (!output_open) begin
      fail("dtu_out word outside a packet");
      return;
    end
    if (int'(dtu_out_line) != output_packet.line)
      fail("dtu_out_line changed inside a packet");
    output_packet.words.push_back(dtu_out_data);
    if (dtu_out_eop) begin
      output_open = 1'b0;
      output_last_partition = output_packet.line / 2;
      output_last_end = cycle;
      finish_output(output_packet);
    end
  endfunction

  // Outputs during reset and unknown values
  function automatic void monitor_reset_outputs();
    if (!rst_n && low_edges > 8) begin
      if (tone_ready !== 8'h00)
        fail("tone_ready high during core reset");
      if (olr_ready !== 1'b0)
        fail("olr_ready high during core reset");
      if (rs_ret_credit !== 16'h0000)
        fail("rs_ret_credit high during core reset");
      if (rs_req_valid !== 1'b0)
        fail("rs_req_valid high during core reset");
      if (dtu_out_valid !== 1'b0)
        fail("dtu_out_valid high during core reset");
    end
    if (rst_n && since_rise > 4) begin
      if ($isunknown({tone_ready, olr_ready, rs_req_valid, rs_ret_credit, dtu_out_valid}))
        fail("unknown value on a control output");
      if (rs_req_valid && $isunknown({rs_req_sop, rs_req_eop, rs_req_line, rs_req_data}))
        fail("unknown value on rs_req with rs_req_valid");
      if (dtu_out_valid && $isunknown({dtu_out_sop, dtu_out_eop, dtu_out_line, dtu_out_seq, dtu_out_data}))
        fail("unknown value on dtu_out with dtu_out_valid");
    end
  endfunction

  // Reorder SRAM rows
  // A line's W slots each own a fixed group of G pages of R rows, so between
  // two layout changes the line writes no more than W x G x R distinct rows of
  // its SRAM, whichever rows they are.
  function automatic int rows_allowed(int dtu_bytes);
    int rows_per_page;
    int pages_per_dtu;
    rows_per_page = SRAM_ROWS / pages_per_line;
    pages_per_dtu = (rows_per_dtu(dtu_bytes) + rows_per_page - 1) / rows_per_page;
    return window_size(dtu_bytes) * pages_per_dtu * rows_per_page;
  endfunction

  function automatic void monitor_sram_rows();
    for (int line = 0; line < LINES; line++) begin
      int allowed;
      if (!rst_n) begin
        dtuq_rows_pkg::forget_rows(line);
        continue;
      end
      allowed = rows_allowed(lines[line].dtu_bytes);
      if (dtuq_rows_pkg::rows_counted[line] > allowed)
        fail($sformatf("line %0d wrote %0d distinct rows of its reorder SRAM with DTU_BYTES at %0d, over the %0d rows of its %0d slots",
                       line, dtuq_rows_pkg::rows_counted[line], lines[line].dtu_bytes, allowed,
                       window_size(lines[line].dtu_bytes)));
    end
  endfunction

  // Every clk edge
  always @(posedge clk) begin
    cycle++;
    model_now = cycle;
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog at %0d cycles", watchdog_limit));
    if (!rst_n) begin
      if (since_rise > 0)
        on_core_reset();
      since_rise = 0;
      low_edges++;
    end else begin
      since_rise++;
      low_edges = 0;
      if (since_rise == 1)
        rise_cycle = cycle;
    end
    monitor_reset_outputs();
    monitor_sram_rows();
    if (rst_n) begin
      for (int stream = 0; stream < 8; stream++) begin
        if (measuring && tone_valid[stream] && !tone_ready[stream])
          tone_stalls++;
        if (tone_valid[stream] && tone_ready[stream] === 1'b1)
          take_beat(stream);
      end
      if (olr_valid && olr_ready === 1'b1) begin
        olr_current.taken = cycle;
        if (olr_current.racing)
          olr_raced.push_back(olr_current);
        else
          lines[olr_current.line].olr_word(olr_current.address, olr_current.data);
        olr_showing = 1'b0;
        if (olr_first_taken < 0)
          olr_first_taken = cycle;
      end else if (olr_valid) begin
        olr_waits++;
      end
      monitor_request();
      monitor_return_credits();
      monitor_output();
    end
    drive_tones();
    drive_olr();
    drive_request_credit();
    drive_return();
  end

  // APB master
  // One process carries out every access, so that the tasks that tests call
  // stay small (Verilator expands a task at each place it is called).
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued = 0;
  int apb_completed = 0;
  bit [31:0] apb_last_rdata;
  bit apb_last_error;
  bit apb_last_aborted;

  initial begin
    apb_request_t request;
    int waited;
    forever begin
      while (apb_requests.size() == 0 || !presetn)
        @(posedge apb_clock);
      request = apb_requests.pop_front();
      apb_last_aborted = 1'b0;
      apb_last_rdata = '0;
      apb_last_error = 1'b0;
      @(posedge apb_clock);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.wdata;
      @(posedge apb_clock);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clock);
        if (!presetn) begin
          apb_last_aborted = 1'b1;
          break;
        end
        if ($isunknown(apb_pready))
          fail("apb_pready unknown in an access");
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 500)
          fail($sformatf("APB access to %03h never completed", request.address));
      end
      if (!apb_last_aborted) begin
        if ($isunknown(apb_pslverr) || (!request.write && $isunknown(apb_prdata)))
          fail($sformatf("unknown APB response from %03h", request.address));
        apb_last_rdata = apb_prdata;
        apb_last_error = apb_pslverr;
        // A partition answers a write with zero data, and the access returns its answer
        if (request.write && request.address[11:8] inside {[4'h1:4'h8]} && apb_pslverr === 1'b0
            && apb_prdata !== 32'h0)
          fail($sformatf("APB write to %03h answered with read data %08h", request.address, apb_prdata));
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_completed++;
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    while (apb_issued != apb_completed)
      @(posedge apb_clock);
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    while (apb_completed < ticket)
      @(posedge apb_clock);
    rdata = apb_last_rdata;
    error = apb_last_error;
    aborted = apb_last_aborted;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, error, aborted);
    if (error)
      fail($sformatf("APB write to %03h answered with pslverr", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    if (error)
      fail($sformatf("APB read of %03h answered with pslverr", address));
  endtask

  // Register reads checked against expected values
  typedef struct {
    bit [11:0] address;
    bit [31:0] mask;
    bit [31:0] value;
    string name;
  } register_check_t;

  register_check_t register_checks[$];

  function automatic void expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name);
    register_check_t check;
    check.address = address;
    check.mask = mask;
    check.value = value;
    check.name = name;
    register_checks.push_back(check);
  endfunction

  task automatic check_registers();
    register_check_t check;
    bit [31:0] data;
    while (register_checks.size() > 0) begin
      check = register_checks.pop_front();
      apb_read(check.address, data);
      if ((data & check.mask) !== (check.value & check.mask))
        fail($sformatf("%s: read %08h at %03h, expected %08h (mask %08h)", check.name, data, check.address,
                       check.value, check.mask));
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name);
    expect_register(address, mask, value, name);
    check_registers();
  endtask

  // Test steps
  // Test programs are tasks of a class, which Verilator compiles once each
  // rather than expanding them at every call.
  class test_steps;

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_until_cycle(longint target);
      while (cycle < target)
        @(posedge clk);
    endtask

    task automatic start_run(longint limit);
      watchdog_limit = limit;
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (6) @(posedge apb_clock);
      #(0.3 * PCLK_PERIOD_NS);
      presetn = 1'b1;
      @(posedge clk);
      rst_n <= 1'b1;
      wait_cycles(12);
      read_config();
    endtask

    task automatic read_config();
      bit [31:0] data;
      apb_read(ADDRESS_CONFIG, data);
      if (data[5:0] != 8 && data[5:0] != 16 && data[5:0] != 32)
        fail($sformatf("CONFIG gives %0d pages per line", data[5:0]));
      pages_per_line = int'(data[5:0]);
      for (int line = 0; line < LINES; line++) begin
        queues[line].resize(lines[line].dtu_bytes);
        if (dtuq_rows_pkg::models[line] != 1)
          fail($sformatf("%0d SRAM models took the reorder SRAM of line %0d, expected 1", dtuq_rows_pkg::models[line],
                         line));
      end
    endtask

    function automatic void queue_burst(int stream, int local_line, longint start_at = 0, int beats = BEATS,
                                        int last_beat = BEATS - 1, int gap_percent = 0,
                                        bit round_first = 1'b0, bit round_last = 1'b0, bit held_back = 1'b0);
      burst_t burst;
      int line;
      line = 2 * stream + local_line;
      burst.local_line = local_line;
      burst.tag = next_tag[line]++;
      burst.beats = beats;
      burst.last_beat = last_beat;
      burst.start_at = start_at;
      burst.gap_percent = gap_percent;
      burst.round_first = round_first;
      burst.round_last = round_last;
      burst.held_back = held_back;
      stream_queue[stream].push_back(burst);
    endfunction

    function automatic bit streams_idle();
      for (int stream = 0; stream < 8; stream++)
        if (stream_active[stream] || stream_queue[stream].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic wait_streams_idle(int limit);
      longint deadline;
      deadline = cycle + limit;
      while (!streams_idle()) begin
        if (cycle > deadline)
          fail("tone streams did not finish");
        @(posedge clk);
      end
    endtask

    task automatic wait_stream_idle(int stream, int limit);
      longint deadline;
      deadline = cycle + limit;
      while (stream_active[stream] || stream_queue[stream].size() > 0) begin
        if (cycle > deadline)
          fail($sformatf("tone stream %0d did not finish", stream));
        @(posedge clk);
      end
    endtask

    // Waits for beat index `beat` of symbol `symbol` of a line
    task automatic wait_symbol_beat(int line, int symbol, int beat, int limit);
      longint deadline;
      deadline = cycle + limit;
      while (!(lines[line].symbol_count == symbol && lines[line].in_burst && lines[line].beat_index >= beat)
             && !(lines[line].symbol_count > symbol)) begin
        if (cycle > deadline)
          fail($sformatf("line %0d never reached beat %0d of symbol %0d", line, beat, symbol));
        @(posedge clk);
      end
    endtask

    function automatic void download(int line, bit_table entries);
      olr_word_t word;
      for (int address = 0; address < TABLE_WORDS; address++) begin
        word.line = line;
        word.address = address;
        word.data = entries.word(address);
        olr_queue.push_back(word);
      end
    endfunction

    task automatic wait_olr_idle(int limit);
      longint deadline;
      deadline = cycle + limit;
      while (olr_queue.size() > 0 || olr_showing) begin
        if (cycle > deadline)
          fail("OLR words were not taken");
        @(posedge clk);
      end
      wait_cycles(4);
    endtask

    // The model takes the arm when the register write has completed. Tests
    // keep the line's next decision clear of that moment.
    task automatic arm(int line, int count, bit write_count = 1'b1, bit expect_accept = 1'b1);
      bit accepted;
      if (write_count)
        apb_write(switch_count_address(line), 32'(count));
      apb_write(ADDRESS_ARM, 32'(line));
      accepted = lines[line].arm(count);
      if (accepted != expect_accept)
        fail($sformatf("test set-up: arm of line %0d %s by the model", line, accepted ? "accepted" : "refused"));
    endtask

    // The row count starts again once the write is answered. The register
    // takes the write well before the answer comes back, and the line takes
    // no return word while it lays out the new size, so every row written from
    // then on belongs to the new layout.
    task automatic set_dtu_bytes(int line, bit [31:0] bytes);
      dtuq_rows_pkg::forget_rows(line);
      apb_write(line_address(line, REG_DTU_BYTES), bytes);
      lines[line].dtu_bytes = clamp_dtu_bytes(bytes);
      queues[line].resize(lines[line].dtu_bytes);
      dtuq_rows_pkg::forget_rows(line);
    endtask

    task automatic set_timeout(int line, bit [31:0] cycles);
      queues[line].timeout_write(cycles);
      apb_write(line_address(line, REG_TIMEOUT), cycles);
      queues[line].timeout_written();
    endtask

    function automatic bit decoder_idle();
      for (int line = 0; line < LINES; line++)
        if (return_open[line] || return_queue[line].size() > 0 || deferred[line].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic string drain_state();
      for (int line = 0; line < LINES; line++) begin
        if (lines[line].expected.size() > 0)
          return $sformatf("line %0d has %0d DTUs not sent on rs_req", line, lines[line].expected.size());
        if (queues[line].releases.size() > 0)
          return $sformatf("line %0d has %0d DTUs (first seq %0d) not released on dtu_out", line,
                           queues[line].releases.size(), queues[line].releases[0].seq);
        if (queues[line].racing != null)
          return $sformatf("line %0d has an unresolved copy of seq %0d", line, queues[line].racing.seq);
        if (return_open[line] || return_queue[line].size() > 0 || deferred[line].size() > 0)
          return $sformatf("decoder has packets of line %0d to return", line);
      end
      if (!streams_idle())
        return "tone streams busy";
      if (olr_queue.size() > 0 || olr_showing)
        return "OLR words waiting";
      if (request_open || output_open)
        return "packet in progress";
      return "";
    endfunction

    task automatic wait_drain(int limit);
      longint deadline;
      int quiet;
      deadline = cycle + limit;
      quiet = 0;
      while (quiet < 40) begin
        string state;
        state = drain_state();
        if (state == "")
          quiet++;
        else
          quiet = 0;
        if (cycle > deadline)
          fail($sformatf("traffic did not drain: %s", state));
        @(posedge clk);
      end
    endtask


    function automatic void expect_line_status(int line, bit full);
      line_model packer;
      reorder_model queue;
      string where;
      bit [31:0] status;
      bit [31:0] status_mask;
      packer = lines[line];
      queue = queues[line];
      where = $sformatf("line %0d", line);

      status = {16'(packer.arm_count), 11'h0, packer.switch_error, packer.staged_complete(), packer.armed,
                packer.table_valid, 1'(packer.active ^ active_polarity[line])};
      status_mask = packer.armed ? 32'hffff_001e : 32'h0000_001e;
      if (active_polarity[line] >= 0)
        status_mask[0] = 1'b1;
      expect_register(line_address(line, REG_SWITCH_STATUS), status_mask, status, {where, " SWITCH_STATUS"});
      if (packer.table_valid)
        expect_register(line_address(line, REG_ACTIVE_CAPACITY), 32'h0000_ffff, 32'(packer.active_capacity),
                        {where, " ACTIVE_CAPACITY"});
      if (!packer.armed)
        expect_register(line_address(line, REG_STAGED_CAPACITY), 32'h0001_ffff,
                        {15'h0, packer.over_twelve, 16'(packer.staged_sum)}, {where, " STAGED_CAPACITY"});
      expect_register(line_address(line, REG_SYMBOL_COUNT), 32'h0000_ffff, 32'(packer.symbol_count), {where, " SYMBOL_COUNT"});
      expect_register(line_address(line, REG_DTUS_SENT), 32'h0000_ffff, 32'(packer.dtus_sent), {where, " DTUS_SENT"});
      expect_register(line_address(line, REG_SWITCH_ERRORS), 32'h0000_ffff, 32'(packer.switch_errors), {where, " SWITCH_ERRORS"});
      expect_register(line_address(line, REG_SYMBOL_ERRORS), 32'h0000_ffff, 32'(packer.symbol_errors), {where, " SYMBOL_ERRORS"});
      expect_register(line_address(line, REG_UPDATES_DISCARDED), 32'h0000_ffff, 32'(packer.updates_discarded),
                      {where, " UPDATES_DISCARDED"});
      if (!full)
        return;
      expect_register(line_address(line, REG_DTU_BYTES), 32'h0000_03ff, 32'(packer.dtu_bytes), {where, " DTU_BYTES"});
      expect_register(line_address(line, REG_TIMEOUT), 32'h000f_ffff, 32'(queue.timeout), {where, " TIMEOUT"});
      expect_register(line_address(line, REG_DTUS_RELEASED), 32'h0000_ffff, 32'(queue.released), {where, " DTUS_RELEASED"});
      expect_register(line_address(line, REG_DTUS_FAILED), 32'h0000_ffff, 32'(queue.failed), {where, " DTUS_FAILED"});
      expect_register(line_address(line, REG_DTUS_LOST), 32'h0000_ffff, 32'(queue.lost), {where, " DTUS_LOST"});
      expect_register(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, 32'(queue.duplicate), {where, " DTUS_DUPLICATE"});
      expect_register(line_address(line, REG_WINDOW), queue.ever_synchronized ? 32'h003f_01ff : 32'h003f_0100,
                      {10'h0, 6'(queue.window), 7'h0, queue.synchronized, 8'(queue.next)}, {where, " WINDOW"});
    endfunction

    function automatic void expect_counters(int line);
    string where;
    where = $sformatf("line %0d", line);
    expect_register(line_address(line, REG_SYMBOL_COUNT), 32'h0000_ffff, 32'(lines[line].symbol_count), {where, " SYMBOL_COUNT"});
    expect_register(line_address(line, REG_DTUS_SENT), 32'h0000_ffff, 32'(lines[line].dtus_sent), {where, " DTUS_SENT"});
    expect_register(line_address(line, REG_DTUS_RELEASED), 32'h0000_ffff, 32'(queues[line].released), {where, " DTUS_RELEASED"});
    expect_register(line_address(line, REG_DTUS_FAILED), 32'h0000_ffff, 32'(queues[line].failed), {where, " DTUS_FAILED"});
    expect_register(line_address(line, REG_DTUS_LOST), 32'h0000_ffff, 32'(queues[line].lost), {where, " DTUS_LOST"});
    expect_register(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, 32'(queues[line].duplicate), {where, " DTUS_DUPLICATE"});
  endfunction

  // The active half's reset value is not specified, so its polarity is
    // learned from the first read and followed from then on.
    task automatic check_line_status(int line, bit full = 1'b1);
      bit [31:0] data;
      if (active_polarity[line] < 0) begin
        apb_read(line_address(line, REG_SWITCH_STATUS), data);
        active_polarity[line] = int'(data[0]) ^ lines[line].active;
      end
      expect_line_status(line, full);
      check_registers();
    endtask

    // Scripted returns
    function automatic dtu_item send(int line, int seq, bit pass = 1'b1, int delay = 0);
      dtu_item item;
      item = make_copy(line, seq, pass, null);
      push_return(item, delay);
      return item;
    endfunction

    task automatic wait_returned(int line, int limit = 5000);
      longint deadline;
      deadline = cycle + limit;
      while (return_open[line] || return_queue[line].size() > 0) begin
        if (cycle > deadline)
          fail($sformatf("returns of line %0d did not go out", line));
        @(posedge clk);
      end
    endtask

    task automatic wait_output(int line, int seq, int limit = 5000);
      longint deadline;
      deadline = cycle + limit;
      while (!(output_seen[line] && output_last_seq[line] == seq)) begin
        if (cycle > deadline)
          fail($sformatf("line %0d never released seq %0d", line, seq));
        @(posedge clk);
      end
    endtask

    task automatic wait_released(int line, int limit = 5000);
      longint deadline;
      deadline = cycle + limit;
      while (return_open[line] || return_queue[line].size() > 0 || queues[line].releases.size() > 0
             || queues[line].racing != null) begin
        if (cycle > deadline)
          fail($sformatf("line %0d: %0d DTUs were not released", line, queues[line].releases.size()));
        @(posedge clk);
      end
    endtask

    task automatic expect_counts(int line, int released, int lost, int duplicate, int failed);
      if (queues[line].released != released || queues[line].lost != lost
          || queues[line].duplicate != duplicate || queues[line].failed != failed)
        fail($sformatf("test set-up: model of line %0d counts released %0d lost %0d duplicate %0d failed %0d",
                       line, queues[line].released, queues[line].lost, queues[line].duplicate, queues[line].failed));
    endtask

    // Figures
    task automatic print_latency();
      if (latency_samples == 0)
        fail("no uncontended release was seen to measure the release latency");
      $display("FIGURE release_latency_cycles %0d", worst_latency);
      note($sformatf("release latency measured on %0d DTUs", latency_samples));
    endtask

    `include "dtuq_tb_tests.svh"
  endclass


  // Run selection
  test_steps steps;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_seed(seed);
    for (int line = 0; line < LINES; line++) begin
      lines[line] = new(line);
      queues[line] = new(line);
      return_credit[line] = 8;
      active_polarity[line] = -1;
      decoder_seq[line] = (37 * line + 11) & 255;
    end
    steps = new();
    case (test_name)
      "workload": steps.run_workload();
      "full_load": steps.run_full_load();
      "table_switch": steps.run_table_switch();
      "table_errors": steps.run_table_errors();
      "reorder": steps.run_reorder();
      "timeout": steps.run_timeout();
      "timeout_turned_on": steps.run_timeout_writes(1'b1, 1'b0, 1'b0);
      "timeout_raised": steps.run_timeout_writes(1'b0, 1'b1, 1'b0);
      "timeout_lowered": steps.run_timeout_writes(1'b0, 1'b0, 1'b1);
      "core_reset": steps.run_core_reset();
      "apb_reset": steps.run_apb_reset();
      "apb_map": steps.run_apb_map();
      "table_races": steps.run_table_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      note($sformatf("at most %0d words of RS request credit were in use", most_outstanding));
      $display("FIGURE cycles %0d", cycle);
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
