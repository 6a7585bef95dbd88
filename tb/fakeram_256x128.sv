// Behavioural model of the 256x128 single-port SRAM macro
`timescale 1ns / 1ps

// Rows written to each line's reorder SRAM, which the testbench counts. The
// model logs its own writes here, because only its pins are the same in the
// RTL and in a netlist.
package dtuq_rows_pkg;

  localparam int WATCHED_LINES = 16;

  // Rows written since the line's last layout change
  bit [255:0] rows_written [WATCHED_LINES] = '{default: '0};
  int rows_counted [WATCHED_LINES] = '{default: 0};

  // Models that took each line's SRAM
  int models [WATCHED_LINES] = '{default: 0};

  function automatic void forget_rows(int line);
    rows_written[line] = '0;
    rows_counted[line] = 0;
  endfunction

  function automatic void row_written(int line, bit [7:0] row);
    if (!rows_written[line][row]) begin
      rows_written[line][row] = 1'b1;
      rows_counted[line]++;
    end
  endfunction

  function automatic int find(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int digit_at(string text, int at);
    if (at < 0 || at >= text.len() || text[at] < byte'("0") || text[at] > byte'("9"))
      return -1;
    return int'(text[at] - byte'("0"));
  endfunction

  // Line of a reorder SRAM from the path of its model, or -1 for another SRAM.
  // The RTL has u_pairP.u_reorder.u_ramK.u_macro, and a netlist keeps these
  // names inside the flattened instance name, so the path is read as text.
  function automatic int reorder_line(string path);
    int pair_at;
    int reorder_at;
    int ram_at;
    int pair;
    int ram;
    reorder_at = find(path, "u_reorder", 0);
    if (reorder_at < 0)
      return -1;
    pair = -1;
    pair_at = find(path, "u_pair", 0);
    while (pair_at >= 0 && pair < 0) begin
      pair = digit_at(path, pair_at + 6);
      if (pair < 0)
        pair_at = find(path, "u_pair", pair_at + 1);
    end
    ram_at = find(path, "u_ram", reorder_at);
    ram = ram_at < 0 ? -1 : digit_at(path, ram_at + 5);
    if (pair < 0 || pair >= WATCHED_LINES / 2 || ram < 0 || ram > 1)
      return -1;
    return 2 * pair + ram;
  endfunction

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // A write returns the old contents of the row, as the kit's macro does.
  // After an idle cycle the output is unknown, so a design that keeps using
  // stale read data is caught. Verilator has no X, so it gets random bits.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
`else
      rd_out <= 'x;
`endif
    end
  end

  // Write log
  int line;

  initial begin
    line = dtuq_rows_pkg::reorder_line($sformatf("%m"));
    if (line >= 0)
      dtuq_rows_pkg::models[line]++;
  end

  always @(posedge clk)
    if (line >= 0 && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      dtuq_rows_pkg::row_written(line, addr_in);

endmodule
