// Reorder queue of a partition. It stores the passing DTUs of both lines in their SRAMs and
// releases the DTUs of each line in sequence order on the shared release port.
// Returned words go from the input register to their line. A line with a valid head is offered
// on out_request (round robin when both have one), and a grant starts one SRAM read per cycle,
// which takes priority over the return writes of that line.
module dtuq_reorder #(
  parameter int PAGES_PER_LINE = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic         ret_sop,
  input  logic         ret_eop,
  input  logic         ret_line,
  input  logic [7:0]   ret_seq,
  input  logic         ret_pass,
  input  logic [127:0] ret_data,
  output logic [1:0]   ret_credit,

  input  logic         out_grant,
  output logic         out_request,
  output logic [6:0]   out_words,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_line,
  output logic [7:0]   out_seq,
  output logic [127:0] out_data,

  input  logic [9:0]   cfg_dtu_bytes0,
  input  logic [9:0]   cfg_dtu_bytes1,
  input  logic [19:0]  cfg_timeout0,
  input  logic [19:0]  cfg_timeout1,

  output logic [1:0]   ev_released,
  output logic [1:0]   ev_failed,
  output logic [1:0]   ev_lost,
  output logic [1:0]   ev_duplicate,
  output logic [7:0]   win_next0,
  output logic [7:0]   win_next1,
  output logic [1:0]   win_synced,
  output logic [5:0]   win_slots0,
  output logic [5:0]   win_slots1
);

  localparam int PAGE_BITS = $clog2(PAGES_PER_LINE);
  localparam int ROW_BITS  = 8 - PAGE_BITS;

  // Return input register
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic         in_line;
  logic [7:0]   in_seq;
  logic         in_pass;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
      in_line  <= 1'b0;
      in_seq   <= 8'd0;
      in_pass  <= 1'b0;
    end else begin
      in_valid <= ret_valid;
      in_sop   <= ret_sop;
      in_eop   <= ret_eop;
      in_line  <= ret_line;
      in_seq   <= ret_seq;
      in_pass  <= ret_pass;
    end
  end

  always_ff @(posedge clk)
    in_data <= ret_data;

  // Grant input register
  logic grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant <= 1'b0;
    else
      grant <= out_grant;
  end

  // Lines
  logic [1:0]           line_valid;
  logic [1:0]           take;
  logic [1:0]           sram_busy;
  logic [1:0]           release_start;
  logic [1:0]           head_ready;
  logic [PAGE_BITS-1:0] head_page [2];
  logic [7:0]           head_seq [2];
  logic [6:0]           dtu_words [2];
  logic [1:0]           ram_write;
  logic [7:0]           ram_addr [2];
  logic [127:0]         ram_wdata [2];

  assign line_valid = {in_valid & in_line, in_valid & !in_line};

  dtuq_reorder_line #(
    .PAGES_PER_LINE (PAGES_PER_LINE)
  ) u_line0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (line_valid[0]),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_pass       (in_pass),
    .in_seq        (in_seq),
    .in_data       (in_data),
    .take          (take[0]),
    .cfg_dtu_bytes (cfg_dtu_bytes0),
    .cfg_timeout   (cfg_timeout0),
    .sram_busy     (sram_busy[0]),
    .release_start (release_start[0]),
    .head_ready    (head_ready[0]),
    .head_page     (head_page[0]),
    .head_seq      (head_seq[0]),
    .dtu_words     (dtu_words[0]),
    .ram_write     (ram_write[0]),
    .ram_addr      (ram_addr[0]),
    .ram_wdata     (ram_wdata[0]),
    .ev_released   (ev_released[0]),
    .ev_failed     (ev_failed[0]),
    .ev_lost       (ev_lost[0]),
    .ev_duplicate  (ev_duplicate[0]),
    .win_next      (win_next0),
    .win_synced    (win_synced[0]),
    .win_slots     (win_slots0)
  );

  dtuq_reorder_line #(
    .PAGES_PER_LINE (PAGES_PER_LINE)
  ) u_line1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (line_valid[1]),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_pass       (in_pass),
    .in_seq        (in_seq),
    .in_data       (in_data),
    .take          (take[1]),
    .cfg_dtu_bytes (cfg_dtu_bytes1),
    .cfg_timeout   (cfg_timeout1),
    .sram_busy     (sram_busy[1]),
    .release_start (release_start[1]),
    .head_ready    (head_ready[1]),
    .head_page     (head_page[1]),
    .head_seq      (head_seq[1]),
    .dtu_words     (dtu_words[1]),
    .ram_write     (ram_write[1]),
    .ram_addr      (ram_addr[1]),
    .ram_wdata     (ram_wdata[1]),
    .ev_released   (ev_released[1]),
    .ev_failed     (ev_failed[1]),
    .ev_lost       (ev_lost[1]),
    .ev_duplicate  (ev_duplicate[1]),
    .win_next      (win_next1),
    .win_synced    (win_synced[1]),
    .win_slots     (win_slots1)
  );

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_credit <= 2'b00;
    else
      ret_credit <= take;
  end

  // Offer
  logic                 offer_line;
  logic [PAGE_BITS-1:0] offer_page;
  logic [7:0]           offer_seq;
  logic                 offer_open;
  logic                 pick;

  assign offer_open = !out_request | grant;
  assign pick       = head_ready[1] & (!head_ready[0] | !offer_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_request <= 1'b0;
      offer_line  <= 1'b0;
      out_words   <= 7'd0;
      offer_page  <= '0;
      offer_seq   <= 8'd0;
    end else if (offer_open) begin
      out_request <= |head_ready;
      if (|head_ready) begin
        offer_line <= pick;
        out_words  <= dtu_words[pick];
        offer_page <= head_page[pick];
        offer_seq  <= head_seq[pick];
      end
    end
  end

  // Release reads
  logic       read;
  logic       read_busy;
  logic       read_line;
  logic [7:0] read_addr;
  logic [6:0] read_count;
  logic [7:0] read_seq;
  logic       busy_line;
  logic [7:0] busy_addr;
  logic [6:0] busy_count;
  logic [7:0] busy_seq;

  assign read       = grant | read_busy;
  assign read_line  = grant ? offer_line : busy_line;
  assign read_addr  = grant ? {offer_page, ROW_BITS'(0)} : busy_addr;
  assign read_count = grant ? out_words : busy_count;
  assign read_seq   = grant ? offer_seq : busy_seq;

  assign release_start = {grant & offer_line, grant & !offer_line};
  assign sram_busy     = {read & read_line, read & !read_line};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy  <= 1'b0;
      busy_line  <= 1'b0;
      busy_addr  <= 8'd0;
      busy_count <= 7'd0;
      busy_seq   <= 8'd0;
    end else if (read) begin
      read_busy  <= (read_count != 7'd1);
      busy_line  <= read_line;
      busy_addr  <= read_addr + 8'd1;
      busy_count <= read_count - 7'd1;
      busy_seq   <= read_seq;
    end
  end

  // SRAMs
  logic [127:0] ram_rdata0;
  logic [127:0] ram_rdata1;

  dtuq_sram u_ram0 (
    .clk   (clk),
    .ce    (sram_busy[0] | ram_write[0]),
    .we    (ram_write[0]),
    .addr  (sram_busy[0] ? read_addr : ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata0)
  );

  dtuq_sram u_ram1 (
    .clk   (clk),
    .ce    (sram_busy[1] | ram_write[1]),
    .we    (ram_write[1]),
    .addr  (sram_busy[1] ? read_addr : ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata1)
  );

  // Read data stage
  logic       fetch_valid;
  logic       fetch_first;
  logic       fetch_last;
  logic       fetch_line;
  logic [7:0] fetch_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last  <= 1'b0;
      fetch_line  <= 1'b0;
      fetch_seq   <= 8'd0;
    end else begin
      fetch_valid <= read;
      fetch_first <= grant;
      fetch_last  <= read & (read_count == 7'd1);
      if (read) begin
        fetch_line <= read_line;
        fetch_seq  <= read_seq;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
      out_eop   <= 1'b0;
      out_line  <= 1'b0;
      out_seq   <= 8'd0;
    end else begin
      out_valid <= fetch_valid;
      out_sop   <= fetch_first;
      out_eop   <= fetch_last;
      if (fetch_valid) begin
        out_line <= fetch_line;
        out_seq  <= fetch_seq;
      end
    end
  end

  logic data_clk;

  dtuq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    out_data <= fetch_line ? ram_rdata1 : ram_rdata0;

  // Grant protocol
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  grant_on_offer : assert property (after_reset(!grant || out_request));
  grant_after_reads : assert property (after_reset(!grant || !read_busy));

endmodule
