// Core side of the register access. A request toggle from the APB domain starts one
// access: a top register is read or written at once, and a partition access is
// passed to the status fan-out and completes with the partition's answer. The
// outcome goes back with an acknowledge toggle. The handshake itself runs on the
// APB reset, so while the core is in reset every access completes with an error.
module dtuq_apb_core (
  input  logic        clk,
  input  logic        handshake_rst_n,
  input  logic        core_running,
  input  logic        core_rst_n,

  input  logic        request_toggle,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        done_toggle,
  output logic [31:0] done_rdata,
  output logic        done_error,

  output logic        register_access,
  output logic        register_write,
  output logic [7:2]  register_address,
  output logic [31:0] register_wdata,
  input  logic [31:0] register_rdata,

  output logic        status_issue,
  output logic [2:0]  status_partition,
  output logic        status_write,
  output logic [5:0]  status_address,
  output logic [31:0] status_wdata,
  input  logic        status_busy,
  input  logic        status_answer,
  input  logic [31:0] status_rdata
);

  logic in_reset;
  logic request_sync;
  logic request_seen;
  logic partition_access;
  logic accept;
  logic waiting;

  // Request from the APB domain
  dtuq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // The reset state is taken from the synchronizer itself, so that an access made
  // right after the reset pin rises is not refused. It is carried out once the
  // register access has left its own, later reset.
  assign in_reset = !core_running;

  // A new partition access waits while the fan-out still expects an answer, which
  // can happen only after an APB reset abandoned the previous access.
  assign partition_access = access_address[11:8] != 4'd0;
  assign accept = (request_sync != request_seen)
                & !waiting
                & !(partition_access & status_busy)
                & (in_reset | core_rst_n);

  assign register_access = accept & !in_reset & !partition_access;
  assign register_write = access_write;
  assign register_address = access_address[7:2];
  assign register_wdata = access_wdata;

  assign status_issue = accept & !in_reset & partition_access;
  assign status_partition = access_address[10:8] - 3'd1;
  assign status_write = access_write;
  assign status_address = access_address[7:2];
  assign status_wdata = access_wdata;

  // Outcome
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      waiting      <= 1'b0;
      done_toggle  <= 1'b0;
      done_rdata   <= 32'd0;
      done_error   <= 1'b0;
    end else begin
      if (accept) begin
        request_seen <= request_sync;
      end

      if (accept && in_reset) begin
        done_toggle <= !done_toggle;
        done_rdata  <= 32'd0;
        done_error  <= 1'b1;
      end else if (register_access) begin
        done_toggle <= !done_toggle;
        done_rdata  <= register_rdata & {32{!access_write}};
        done_error  <= 1'b0;
      end else if (status_issue) begin
        waiting <= 1'b1;
      end else if (waiting && in_reset) begin
        waiting     <= 1'b0;
        done_toggle <= !done_toggle;
        done_rdata  <= 32'd0;
        done_error  <= 1'b1;
      end else if (waiting && status_answer) begin
        waiting     <= 1'b0;
        done_toggle <= !done_toggle;
        done_rdata  <= status_rdata;
        done_error  <= 1'b0;
      end
    end
  end

endmodule
