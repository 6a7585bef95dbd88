// Tone packer: turns the partition's tone stream into data-frame bytes.
// Each beat takes two table entries from the current row of its line, appends
// that many low bits of its two tones to the bit queue, and the queue gives 0 to
// 3 bytes a cycle. Rows come from the table store one per 16 beats, with one row
// of prefetch per line; a beat that needs a row not yet read waits in the input
// stage and tone_ready falls behind it.
module dtuq_tone_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tone_valid,
  input  logic         tone_line,
  input  logic         tone_last,
  input  logic [31:0]  tone_data,
  output logic         tone_ready,

  input  logic         asm_room,
  output logic [1:0]   pack_count,
  output logic [23:0]  pack_bytes,
  output logic         pack_line,

  output logic [1:0]   fetch_request,
  output logic [6:0]   fetch_row0,
  output logic [6:0]   fetch_row1,
  input  logic [1:0]   fetch_busy,
  input  logic [1:0]   arm_check,
  input  logic [1:0]   row_load,
  input  logic [127:0] row_data0,
  input  logic [127:0] row_data1,
  input  logic [1:0]   tbl_valid,
  input  logic [1:0]   switch_pending,
  output logic [1:0]   symbol_start,
  output logic [1:0]   line_bursting,

  output logic [15:0]  pack_symbol_count0,
  output logic [15:0]  pack_symbol_count1,
  output logic [1:0]   ev_symbol_error
);

  // Input stage and skid entry
  // tone_ready comes from a register, so one more beat can arrive in the
  // cycle in which the input stage first waits; the skid entry holds it.
  logic        beat_valid;
  logic        beat_line;
  logic        beat_last;
  logic [23:0] beat_tones;
  logic        skid_valid;
  logic        skid_line;
  logic        skid_last;
  logic [23:0] skid_tones;
  logic        accept;
  logic        beat_go;
  logic        beat_free;

  assign accept    = tone_valid && tone_ready;
  assign beat_free = !beat_valid || beat_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      tone_ready <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid ? !beat_free : (accept && !beat_free);
      tone_ready <= asm_room && beat_free;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && skid_valid) begin
      beat_line  <= skid_line;
      beat_last  <= skid_last;
      beat_tones <= skid_tones;
    end else if (beat_free && accept) begin
      beat_line  <= tone_line;
      beat_last  <= tone_last;
      beat_tones <= {tone_data[27:16], tone_data[11:0]};
    end
    if (accept && !beat_free) begin
      skid_line  <= tone_line;
      skid_last  <= tone_last;
      skid_tones <= {tone_data[27:16], tone_data[11:0]};
    end
  end

  // Burst position
  logic [1:0]  bursting;
  logic [10:0] burst_index;
  logic        continuing;
  logic        interrupt;
  logic        interrupted_line;
  logic [10:0] beat_index;
  logic        row_start;
  logic        row_ready;
  logic        final_index;
  logic        symbol_end;
  logic        length_error;

  assign continuing       = bursting[beat_line];
  assign interrupt        = bursting[!beat_line];
  assign interrupted_line = !beat_line;
  assign beat_index       = continuing ? burst_index : 11'd0;
  assign row_start        = (beat_index[3:0] == 4'd0);
  assign final_index      = (beat_index == 11'd2047);
  assign symbol_end       = beat_last || final_index;
  assign length_error     = beat_last != final_index;
  assign line_bursting    = bursting;

  // A first beat also waits in a cycle in which an arm of its line is
  // checked, so that the switch decision sees that arm before the beat.
  assign row_ready = !fetch_request[beat_line] && !fetch_busy[beat_line] &&
                     !(arm_check[beat_line] && !continuing);
  assign beat_go   = beat_valid && (!row_start || row_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursting <= 2'b00;
    end else if (beat_go) begin
      bursting <= symbol_end ? 2'b00 : {beat_line, !beat_line};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go) begin
      burst_index <= beat_index + 11'd1;
    end
  end

  // Symbol counts and length errors
  logic [1:0]       symbol_done;
  logic [1:0]       symbol_error;
  logic [1:0][15:0] symbol_count;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      symbol_done[line]  = beat_go && ((symbol_end && beat_line == 1'(line)) ||
                                       (interrupt && interrupted_line == 1'(line)));
      symbol_error[line] = beat_go && ((symbol_end && length_error && beat_line == 1'(line)) ||
                                       (interrupt && interrupted_line == 1'(line)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count    <= '0;
      ev_symbol_error <= 2'b00;
      symbol_start    <= 2'b00;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if (symbol_done[line]) begin
          symbol_count[line] <= symbol_count[line] + 16'd1;
        end
      end
      ev_symbol_error <= symbol_error;
      symbol_start[0] <= beat_go && !continuing && !beat_line;
      symbol_start[1] <= beat_go && !continuing && beat_line;
    end
  end

  assign pack_symbol_count0 = symbol_count[0];
  assign pack_symbol_count1 = symbol_count[1];

  // Row requests
  // A symbol that ends before beat 2032 has not asked for the next symbol's
  // row 0 yet, so its end asks for it; an interrupted burst does the same.
  logic [1:0] request;
  logic [6:0] own_row;

  assign own_row = symbol_end ? 7'd0 : beat_index[10:4] + 7'd1;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      request[line] = beat_go && ((beat_line == 1'(line) && (row_start || (symbol_end && beat_index < 11'd2032))) ||
                                  (interrupted_line == 1'(line) && interrupt && burst_index <= 11'd2032));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 2'b00;
    end else begin
      fetch_request <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request[0]) begin
      fetch_row0 <= beat_line ? 7'd0 : own_row;
    end
    if (request[1]) begin
      fetch_row1 <= beat_line ? own_row : 7'd0;
    end
  end

  // Row buffers
  logic         current_load;
  logic         current_clk;
  logic         next0_clk;
  logic         next1_clk;
  logic [127:0] row_current;
  logic [127:0] row_next0;
  logic [127:0] row_next1;

  assign current_load = beat_go && row_start;

  dtuq_clock_gate u_gate_current (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  dtuq_clock_gate u_gate_next0 (
    .clk       (clk),
    .enable    (row_load[0]),
    .scan_en   (scan_en),
    .gated_clk (next0_clk)
  );

  dtuq_clock_gate u_gate_next1 (
    .clk       (clk),
    .enable    (row_load[1]),
    .scan_en   (scan_en),
    .gated_clk (next1_clk)
  );

  always_ff @(posedge current_clk) begin
    row_current <= beat_line ? row_next1 : row_next0;
  end

  always_ff @(posedge next0_clk) begin
    row_next0 <= row_data0;
  end

  always_ff @(posedge next1_clk) begin
    row_next1 <= row_data1;
  end

  // Entry lookup
  logic [7:0] current_pair;
  logic [7:0] next_pair;
  logic [7:0] entry_pair;
  logic       symbol_enable;
  logic       line_enable;

  assign current_pair = row_current[8 * beat_index[3:0] +: 8];
  assign next_pair    = beat_line ? row_next1[7:0] : row_next0[7:0];
  assign entry_pair   = row_start ? next_pair : current_pair;
  assign line_enable  = continuing ? symbol_enable : (tbl_valid[beat_line] || switch_pending[beat_line]);

  always_ff @(posedge clk) begin
    if (beat_go) begin
      symbol_enable <= line_enable;
    end
  end

  logic        look_valid;
  logic        look_first;
  logic        look_line;
  logic [3:0]  look_size0;
  logic [3:0]  look_size1;
  logic [23:0] look_tones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= beat_go;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go) begin
      look_first <= !continuing;
      look_line  <= beat_line;
      look_size0 <= line_enable ? entry_pair[3:0] : 4'd0;
      look_size1 <= line_enable ? entry_pair[7:4] : 4'd0;
      look_tones <= beat_tones;
    end
  end

  // Beat contribution
  logic [11:0] value0;
  logic [11:0] value1;
  logic        part_valid;
  logic        part_first;
  logic        part_line;
  logic [23:0] part_bits;
  logic [4:0]  part_size;

  assign value0 = look_tones[11:0] & ~(12'hfff << look_size0);
  assign value1 = look_tones[23:12] & ~(12'hfff << look_size1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      part_first <= look_first;
      part_line  <= look_line;
      part_bits  <= {12'd0, value0} | ({12'd0, value1} << look_size0);
      part_size  <= {1'b0, look_size0} + {1'b0, look_size1};
    end
  end

  // Byte cut
  // Bits left over at the end of a symbol are dropped by the first beat of
  // the next one, which starts again at bit offset 0.
  logic [2:0]  fill;
  logic [6:0]  partial;
  logic [2:0]  offset;
  logic [30:0] merged;
  logic [4:0]  total;
  logic [1:0]  byte_count;

  assign offset     = part_first ? 3'd0 : fill;
  assign merged     = ({7'd0, part_bits} << offset) | {24'd0, part_first ? 7'd0 : partial};
  assign total      = {2'b00, offset} + part_size;
  assign byte_count = total[4:3];

  always_ff @(posedge clk) begin
    if (part_valid) begin
      fill    <= total[2:0];
      partial <= merged[8 * byte_count +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
    end else begin
      pack_count <= part_valid ? byte_count : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      pack_bytes <= merged[23:0];
      pack_line  <= part_line;
    end
  end

  // Invariants
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset(!(skid_valid && tone_ready)));
  assert property (after_reset(!(look_valid && (look_size0 > 4'd12 || look_size1 > 4'd12))));

endmodule
