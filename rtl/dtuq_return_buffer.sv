// Eight-word return buffer of one line: a front register and a seven-entry ring behind it
module dtuq_return_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_pass,
  input  logic [7:0]   in_seq,
  input  logic [127:0] in_data,

  input  logic         take,

  output logic         front_valid,
  output logic         front_sop,
  output logic         front_eop,
  output logic         front_pass,
  output logic [7:0]   front_seq,
  output logic [127:0] front_data,

  output logic         load,
  output logic [7:0]   load_seq
);

  localparam int ENTRIES = 7;
  localparam int WIDTH   = 139;

  logic [WIDTH-1:0] ring [ENTRIES];
  logic [2:0]       read_ptr;
  logic [2:0]       write_ptr;
  logic [2:0]       count;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] ring_word;
  logic [WIDTH-1:0] front_word;
  logic             ring_empty;
  logic             ring_pop;
  logic             ring_push;
  logic             from_ring;

  assign in_word    = {in_sop, in_eop, in_pass, in_seq, in_data};
  assign ring_empty = (count == 3'd0);

  always_comb begin
    ring_word = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (read_ptr == 3'(i))
        ring_word = ring[i];
  end

  // Moves
  assign ring_pop   = front_valid & take & !ring_empty;
  assign ring_push  = in_valid & front_valid & !(take & ring_empty);
  assign load       = front_valid ? take : in_valid;
  assign from_ring  = front_valid & !ring_empty;

  assign load_seq = from_ring ? ring_word[135:128] : in_seq;

  // Ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr    <= 3'd0;
      write_ptr   <= 3'd0;
      count       <= 3'd0;
      front_valid <= 1'b0;
    end else begin
      if (ring_pop)
        read_ptr <= (read_ptr == 3'(ENTRIES - 1)) ? 3'd0 : read_ptr + 3'd1;
      if (ring_push)
        write_ptr <= (write_ptr == 3'(ENTRIES - 1)) ? 3'd0 : write_ptr + 3'd1;
      count       <= count + 3'(ring_push) - 3'(ring_pop);
      front_valid <= front_valid ? (!take | !ring_empty | in_valid) : (in_valid & !take);
    end
  end

  // Ring entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    dtuq_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_push & (write_ptr == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= in_word;

    assign ring[i] = word;
  end

  // Front register
  logic front_clk;

  dtuq_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  always_ff @(posedge front_clk)
    front_word <= from_ring ? ring_word : in_word;

  assign {front_sop, front_eop, front_pass, front_seq, front_data} = front_word;

  // Credits bound the words in flight, so the ring never overflows
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  ring_room : assert property (after_reset(!ring_push || (count != 3'(ENTRIES)) || ring_pop));

endmodule
