// APB3 slave side of the register access. The access is held in registers while a
// request toggle crosses to the core domain, and the core's acknowledge toggle,
// with its read data and error bit held stable, comes back through a synchronizer.
// Addresses without a target are answered here at once with an error.
module dtuq_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        done_toggle,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic start;
  logic no_target;
  logic pending;
  logic done_sync;
  logic done_seen;
  logic done_event;

  // An access starts on apb_psel alone, also in its access phase, so that one whose
  // setup phase fell in the last cycles of an APB reset is still answered. The
  // one-cycle apb_pready ends it, so apb_penable is not needed.
  assign start = apb_psel & !pending & !apb_pready;
  assign no_target = apb_paddr[11] & (apb_paddr[10:8] != 3'd0);

  // Acknowledge from the core domain
  dtuq_sync u_done_sync (
    .clk      (apb_clk),
    .rst_n    (rst_n),
    .async_in (done_toggle),
    .sync_out (done_sync)
  );

  assign done_event = done_sync ^ done_seen;

  // Access control
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      done_seen      <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'd0;
    end else begin
      done_seen <= done_sync;
      if (start && no_target) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end else if (start) begin
        request_toggle <= !request_toggle;
        pending        <= 1'b1;
      end else if (pending && done_event) begin
        pending     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= done_error;
        apb_prdata  <= done_rdata;
      end else begin
        apb_pready <= 1'b0;
      end
    end
  end

  // Held access, read by the core domain while the request is open
  always_ff @(posedge apb_clk) begin
    if (start && !no_target) begin
      access_write   <= apb_pwrite;
      access_address <= apb_paddr[11:2];
      access_wdata   <= apb_pwdata;
    end
  end

endmodule
