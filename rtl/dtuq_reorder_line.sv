// One line of the reorder queue: return buffer, window of slots, SRAM writes and head skips.
// We keep the window by offset from next (offset 0 is the head), with the validity and page of
// each offset, so an advance of the head is a shift and no slot arithmetic sits on the write path.
// A start word straight from the input register is stored or failed in the same cycle, which
// keeps the writes at link rate. Any other start word waits in the front register, where its
// distance from next is kept up to date, and is decided from there.
module dtuq_reorder_line #(
  parameter int PAGES_PER_LINE = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_pass,
  input  logic [7:0]   in_seq,
  input  logic [127:0] in_data,
  output logic         take,

  input  logic [9:0]   cfg_dtu_bytes,
  input  logic [19:0]  cfg_timeout,

  input  logic         sram_busy,
  input  logic         release_start,
  output logic         head_ready,
  output logic [$clog2(PAGES_PER_LINE)-1:0] head_page,
  output logic [7:0]   head_seq,
  output logic [6:0]   dtu_words,

  output logic         ram_write,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,

  output logic         ev_released,
  output logic         ev_failed,
  output logic         ev_lost,
  output logic         ev_duplicate,
  output logic [7:0]   win_next,
  output logic         win_synced,
  output logic [5:0]   win_slots
);

  localparam int PAGES      = PAGES_PER_LINE;
  localparam int PAGE_BITS  = $clog2(PAGES);
  localparam int ROW_BITS   = 8 - PAGE_BITS;
  localparam int MAX_PAGES  = 64 >> ROW_BITS;
  localparam int COUNT_BITS = $clog2(MAX_PAGES + 1);
  localparam int SLOT_BITS  = $clog2(PAGES + 1);

  function automatic logic [SLOT_BITS-1:0] slot_count(input logic [COUNT_BITS-1:0] pages);
    slot_count = '0;
    for (int g = 1; g <= MAX_PAGES; g++)
      if (pages == COUNT_BITS'(g))
        slot_count = SLOT_BITS'(PAGES / g);
  endfunction

  // Return buffer
  logic         front_valid;
  logic         front_sop;
  logic         front_eop;
  logic         front_pass;
  logic [7:0]   front_seq;
  logic [127:0] front_data;
  logic         front_load;
  logic [7:0]   load_seq;

  dtuq_return_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_pass     (in_pass),
    .in_seq      (in_seq),
    .in_data     (in_data),
    .take        (take),
    .front_valid (front_valid),
    .front_sop   (front_sop),
    .front_eop   (front_eop),
    .front_pass  (front_pass),
    .front_seq   (front_seq),
    .front_data  (front_data),
    .load        (front_load),
    .load_seq    (load_seq)
  );

  // DTU size
  logic [6:0]            size_words;
  logic [COUNT_BITS-1:0] size_pages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_words <= 7'd0;
      size_pages <= '0;
    end else begin
      size_words <= 7'((11'(cfg_dtu_bytes) + 11'd15) >> 4);
      size_pages <= COUNT_BITS'((11'(cfg_dtu_bytes) + 11'((16 << ROW_BITS) - 1)) >> (ROW_BITS + 4));
    end
  end

  assign dtu_words = size_words;

  // Layout in use
  logic [COUNT_BITS-1:0] layout_pages;
  logic [SLOT_BITS-1:0]  layout_slots;
  logic [PAGES-1:0]      window_mask;
  logic [PAGES-1:0]      last_mask;
  logic                  layout_ok;
  logic                  relayout;

  assign layout_ok = (layout_pages == size_pages) && (layout_pages != '0);
  assign relayout  = (layout_pages != size_pages) && (size_pages != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layout_pages <= '0;
      layout_slots <= '0;
      window_mask  <= '0;
    end else if (relayout) begin
      layout_pages <= size_pages;
      layout_slots <= slot_count(size_pages);
      for (int i = 0; i < PAGES; i++)
        window_mask[i] <= (i < int'(slot_count(size_pages)));
    end
  end

  for (genvar i = 0; i < PAGES; i++) begin : g_last
    assign last_mask[i] = (layout_slots == SLOT_BITS'(i + 1));
  end

  // Window state
  logic [7:0]           next;
  logic [PAGES-1:0]     held;
  logic [PAGE_BITS-1:0] page [PAGES];
  logic                 fresh;
  logic                 synced;
  logic [6:0]           miss;
  logic [19:0]          waited;
  logic                 writing;
  logic [7:0]           write_addr;
  logic [PAGES-1:0]     write_offset;
  logic [7:0]           front_distance;

  logic [PAGES-1:0] free;

  assign free = window_mask & ~held;

  // Start word from the input register
  logic [7:0]           direct_distance;
  logic [PAGE_BITS-1:0] direct_index;
  logic                 direct_store;

  assign direct_distance = in_seq - next;
  assign direct_index    = direct_distance[PAGE_BITS-1:0];
  assign direct_store    = in_pass & (fresh | ((direct_distance[7:PAGE_BITS] == '0) & free[direct_index]));

  // Start word in the front register
  logic [PAGE_BITS-1:0] front_index;
  logic                 front_window;
  logic                 front_behind;
  logic                 front_store;
  logic                 front_duplicate;
  logic                 front_ahead;

  assign front_index     = front_distance[PAGE_BITS-1:0];
  assign front_window    = (front_distance[7:PAGE_BITS] == '0) & window_mask[front_index];
  assign front_behind    = synced & front_distance[7];
  assign front_store     = front_pass & (fresh | (front_window & !held[front_index]));
  assign front_duplicate = front_pass & !fresh & (front_window ? held[front_index] : front_behind);
  assign front_ahead     = front_pass & !fresh & !front_window & !front_behind;

  // Word taken from the buffer
  logic                 accept;
  logic                 source_sop;
  logic                 source_pass;
  logic                 source_eop;
  logic                 sop_taken;
  logic                 store_start;
  logic                 fail;
  logic                 duplicate;
  logic                 behind_taken;
  logic                 complete;
  logic [PAGE_BITS-1:0] store_index;
  logic [PAGE_BITS-1:0] store_page;

  assign accept      = layout_ok & !sram_busy;
  assign source_sop  = front_valid ? front_sop : (in_valid & in_sop);
  assign source_pass = front_valid ? front_pass : in_pass;
  assign source_eop  = front_valid ? front_eop : in_eop;

  always_comb begin
    if (front_valid)
      take = accept & !(front_sop & front_ahead);
    else
      take = accept & in_valid & (!in_sop | !in_pass | direct_store);
  end

  assign sop_taken    = take & source_sop;
  assign store_start  = sop_taken & (front_valid ? front_store : direct_store);
  assign fail         = sop_taken & !source_pass;
  assign duplicate    = sop_taken & front_valid & front_duplicate;
  assign behind_taken = duplicate & !front_window;
  assign complete     = take & !source_sop & writing & source_eop;

  assign store_index = fresh ? '0 : (front_valid ? front_index : direct_index);
  assign store_page  = page[store_index];

  assign ram_write = store_start | (take & !source_sop & writing);
  assign ram_addr  = source_sop ? {store_page, ROW_BITS'(0)} : write_addr;
  assign ram_wdata = front_valid ? front_data : in_data;

  // Head skips and advance
  logic head_written;
  logic waiting;
  logic expired;
  logic timeout_skip;
  logic ahead_skip;
  logic skip;
  logic advance;

  assign head_written = writing & write_offset[0];
  assign waiting      = !held[0] & (|held[PAGES-1:1]);
  assign expired      = (cfg_timeout != 20'd0) & (waited >= cfg_timeout);
  assign timeout_skip = layout_ok & waiting & expired & !head_written & !source_sop;
  assign ahead_skip   = layout_ok & front_valid & front_sop & front_ahead & !held[0];
  assign skip         = timeout_skip | ahead_skip;
  assign advance      = skip | release_start;

  // Offer of the head
  assign head_ready = layout_ok & (release_start ? held[1] : (held[0] | (complete & write_offset[0])));
  assign head_page  = release_start ? page[1] : page[0];
  assign head_seq   = release_start ? next + 8'd1 : next;

  // Slots
  logic [PAGES-1:0] held_set;

  assign held_set = held | (complete ? write_offset : '0);

  always_ff @(posedge clk) begin
    if (!rst_n || relayout)
      held <= '0;
    else if (advance)
      held <= held_set >> 1;
    else
      held <= held_set;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAGES; i++) begin
      if (relayout)
        page[i] <= PAGE_BITS'(i * int'(size_pages));
      else if (advance)
        page[i] <= last_mask[i] ? page[0] : page[(i + 1) % PAGES];
    end
  end

  // Sequence and synchronization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next   <= 8'd0;
      fresh  <= 1'b1;
      synced <= 1'b0;
      miss   <= 7'd0;
    end else begin
      if (store_start & fresh)
        next <= front_valid ? front_seq : in_seq;
      else if (advance)
        next <= next + 8'd1;

      if (store_start) begin
        fresh  <= 1'b0;
        synced <= 1'b1;
        miss   <= 7'd0;
      end else if (fail | behind_taken) begin
        miss <= miss + 7'd1;
        // The count reaches 81 - W here. That is 128 - W - 48 + 1, so a far
        // end that repeats a number up to 48 DTUs after its first copy can't
        // make a new number look behind, nor a late copy look ahead.
        if (miss == 7'(80) - 7'(layout_slots))
          synced <= 1'b0;
      end
    end
  end

  // Head timer
  // We count the cycles waited and compare them with TIMEOUT as it stands, so a
  // write to TIMEOUT during a wait takes effect at once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      waited <= 20'd0;
    else if (!waiting | advance)
      waited <= 20'd0;
    else if (waited != 20'hFFFFF)
      waited <= waited + 20'd1;
  end

  // Copy being written
  logic [PAGES-1:0] start_offset;

  assign start_offset = PAGES'(1) << store_index;

  always_ff @(posedge clk) begin
    if (!rst_n || relayout)
      writing <= 1'b0;
    else if (sop_taken)
      writing <= store_start;
    else if (complete)
      writing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (store_start)
      write_offset <= start_offset;
    else if (advance)
      write_offset <= write_offset >> 1;

    if (store_start)
      write_addr <= {store_page, ROW_BITS'(1)};
    else if (ram_write)
      write_addr <= write_addr + 8'd1;
  end

  // Distance of the front word from next
  always_ff @(posedge clk) begin
    if (front_load)
      front_distance <= advance ? load_seq + ~next : load_seq - next;
    else if (advance)
      front_distance <= front_distance - 8'd1;
  end

  // Events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_released  <= 1'b0;
      ev_failed    <= 1'b0;
      ev_lost      <= 1'b0;
      ev_duplicate <= 1'b0;
    end else begin
      ev_released  <= release_start;
      ev_failed    <= fail;
      ev_lost      <= skip;
      ev_duplicate <= duplicate;
    end
  end

  assign win_next   = next;
  assign win_synced = synced;
  assign win_slots  = 6'(layout_slots);

  // Invariants
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  release_of_valid_head : assert property (after_reset(!release_start || held[0]));
  head_copy_never_moved : assert property (after_reset(!advance || !head_written));
  store_not_on_advance : assert property (after_reset(!store_start || !advance));

endmodule
