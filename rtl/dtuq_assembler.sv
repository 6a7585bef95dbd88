// DTU assembler
//
// Each line gathers packer bytes into 16-byte rows and writes them in arrival
// order into its 128-row ring of the shared SRAM, line 0 in rows 0 to 127 and
// line 1 in rows 128 to 255. A DTU is offered to the request arbiter once its
// last row is written, oldest first within a line and alternating between the
// lines, and after the grant it is read out a row a cycle. Row writes take the
// SRAM ahead of reads, so a packet can carry bubbles.
module dtuq_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   pack_count,
  input  logic [23:0]  pack_bytes,
  input  logic         pack_line,
  input  logic [9:0]   cfg_dtu_bytes0,
  input  logic [9:0]   cfg_dtu_bytes1,
  output logic         asm_room,
  input  logic         req_grant,
  output logic         req_pending,
  output logic [6:0]   req_words,
  output logic         req_valid,
  output logic         req_sop,
  output logic         req_eop,
  output logic         req_line,
  output logic [127:0] req_data,
  output logic [1:0]   ev_dtu_sent
);

  // Up to eight beats can be held in the packer when the room is judged, and
  // two more are taken while our room register and its tone_ready register
  // catch up. A beat gives at most three bytes.
  localparam int PACKER_BEATS = 8;
  localparam int FLIGHT_BYTES = 3 * (PACKER_BEATS + 2);

  // Rows not yet in the ring (gather, full row, tail), the rows that the
  // flight bytes can open behind a full gather row, and one row of padding
  // for a DTU end among them.
  localparam int ROOM_ROWS  = 3 + (FLIGHT_BYTES + 14) / 16 + 1;
  localparam int ROOM_LIMIT = 128 - ROOM_ROWS;

  // Per-line gather
  logic [1:0]       row_valid;
  logic [1:0]       row_last;
  logic [1:0]       row_taken;
  logic [1:0]       tail_valid;
  logic [1:0]       tail_taken;
  logic [1:0][127:0] row_data;
  logic [1:0][15:0] tail_data;

  dtuq_byte_gather u_gather0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .byte_count (pack_line ? 2'd0 : pack_count),
    .byte_data  (pack_bytes),
    .dtu_bytes  (cfg_dtu_bytes0),
    .row_taken  (row_taken[0]),
    .tail_taken (tail_taken[0]),
    .row_valid  (row_valid[0]),
    .row_last   (row_last[0]),
    .row_data   (row_data[0]),
    .tail_valid (tail_valid[0]),
    .tail_data  (tail_data[0])
  );

  dtuq_byte_gather u_gather1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .byte_count (pack_line ? pack_count : 2'd0),
    .byte_data  (pack_bytes),
    .dtu_bytes  (cfg_dtu_bytes1),
    .row_taken  (row_taken[1]),
    .tail_taken (tail_taken[1]),
    .row_valid  (row_valid[1]),
    .row_last   (row_last[1]),
    .row_data   (row_data[1]),
    .tail_valid (tail_valid[1]),
    .tail_data  (tail_data[1])
  );

  // Row write, alternating when both lines wait
  logic [1:0]   write_want;
  logic         write_enable;
  logic         write_line;
  logic         write_row;
  logic         write_last;
  logic [127:0] write_data;
  logic         last_write_line;

  assign write_want   = row_valid | tail_valid;
  assign write_enable = |write_want;
  assign write_line   = write_want[1] && (!write_want[0] || !last_write_line);
  assign write_row    = row_valid[write_line];
  assign write_last   = !write_row || row_last[write_line];
  assign write_data   = write_row ? row_data[write_line] : {112'd0, tail_data[write_line]};

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      row_taken[l]  = write_enable && (write_line == 1'(l)) && row_valid[l];
      tail_taken[l] = write_enable && (write_line == 1'(l)) && !row_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_write_line <= 1'b0;
    else if (write_enable)
      last_write_line <= write_line;
  end

  // Grant input register
  logic grant;
  logic offer_line;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant <= 1'b0;
    else
      grant <= req_grant;
  end

  // Packet read engine
  logic [6:0] read_left;
  logic       read_line;
  logic       read_first;
  logic [6:0] read_count;
  logic       read_select;
  logic       read_sop;
  logic       read_issue;

  assign read_count  = grant ? req_words : read_left;
  assign read_select = grant ? offer_line : read_line;
  assign read_sop    = grant || read_first;
  assign read_issue  = (read_count != 7'd0) && !write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_left  <= 7'd0;
      read_line  <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_left  <= read_count - 7'(read_issue);
      read_line  <= read_select;
      read_first <= read_sop && !read_issue;
    end
  end

  // Ring pointers
  logic [1:0][7:0] write_pointer;
  logic [1:0][7:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_enable)
        write_pointer[write_line] <= write_pointer[write_line] + 8'd1;
      if (read_issue)
        read_pointer[read_select] <= read_pointer[read_select] + 8'd1;
    end
  end

  // SRAM
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_rdata;

  assign ram_enable  = write_enable || read_issue;
  assign ram_address = write_enable ? {write_line, write_pointer[write_line][6:0]}
                                    : {read_select, read_pointer[read_select][6:0]};

  dtuq_sram u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write_enable),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata)
  );

  // Read data stage
  logic issued;
  logic issued_sop;
  logic issued_eop;
  logic issued_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued      <= 1'b0;
      issued_sop  <= 1'b0;
      issued_eop  <= 1'b0;
      issued_line <= 1'b0;
    end else begin
      issued      <= read_issue;
      issued_sop  <= read_issue && read_sop;
      issued_eop  <= read_issue && (read_count == 7'd1);
      issued_line <= read_select;
    end
  end

  // Request packet port
  logic data_clk;

  dtuq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (issued),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      req_sop     <= 1'b0;
      req_eop     <= 1'b0;
      ev_dtu_sent <= 2'd0;
    end else begin
      req_valid      <= issued;
      req_sop        <= issued_sop;
      req_eop        <= issued_eop;
      ev_dtu_sent[0] <= issued_eop && !issued_line;
      ev_dtu_sent[1] <= issued_eop && issued_line;
    end
  end

  // Complete DTUs per line
  logic [1:0][5:0] complete;
  logic [1:0]      granted;
  logic [1:0]      finished;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      granted[l]  = grant && (offer_line == 1'(l));
      finished[l] = write_enable && write_last && (write_line == 1'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        complete[l] <= complete[l] + 6'(finished[l]) - 6'(granted[l]);
    end
  end

  // Offer
  logic [1:0][6:0] dtu_words;
  logic [1:0]      available;
  logic            offer_update;
  logic            offer_next;

  assign dtu_words[0] = {1'b0, cfg_dtu_bytes0[9:4]} + 7'(cfg_dtu_bytes0[3:0] != 4'd0);
  assign dtu_words[1] = {1'b0, cfg_dtu_bytes1[9:4]} + 7'(cfg_dtu_bytes1[3:0] != 4'd0);

  always_comb begin
    for (int l = 0; l < 2; l++)
      available[l] = (complete[l][5:1] != 5'd0) || (complete[l][0] && !granted[l]);
  end

  assign offer_update = !req_pending || grant;
  assign offer_next   = available[!offer_line] ? !offer_line : offer_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pending <= 1'b0;
      offer_line  <= 1'b0;
      req_words   <= 7'd0;
    end else if (offer_update) begin
      req_pending <= |available;
      offer_line  <= offer_next;
      req_words   <= dtu_words[offer_next];
    end
  end

  // req_line carries the packet's line while its words are on the port,
  // because the top tags each word with it, and the offer's line otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_line <= 1'b0;
    else if (issued)
      req_line <= issued_line;
    else
      req_line <= offer_update ? offer_next : offer_line;
  end

  // Room for the bytes in flight
  logic [1:0][7:0] ring_used;

  always_comb begin
    for (int l = 0; l < 2; l++)
      ring_used[l] = write_pointer[l] - read_pointer[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      asm_room <= 1'b0;
    else
      asm_room <= (ring_used[0] <= 8'(ROOM_LIMIT)) && (ring_used[1] <= 8'(ROOM_LIMIT));
  end

  // Ring and grant invariants
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset(ring_used[0] <= 8'd128));
  assert property (after_reset(ring_used[1] <= 8'd128));
  assert property (after_reset(!grant || (req_pending && (read_left == 7'd0))));
  assert property (after_reset(!granted[0] || (complete[0] != 6'd0)));
  assert property (after_reset(!granted[1] || (complete[1] != 6'd0)));

endmodule
