// Register port front end on cfg_clk. It owns cfg_ack, holds each request's
// write flag, address and data, and passes the request to the clk side as a
// toggle, whose answer toggle comes back through a synchronizer. While the
// clk domain is in reset we complete a transfer in flight here (a write is
// lost, a read returns zero), hold new ones, and clear the request toggle so
// that both toggles restart from zero together. No request is issued while
// the front end is in its own reset, nor one first sampled later than the
// first cfg_clk edge after rst_n falls.
module vperm_cfg_front (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // clk domain's synchronized reset, crosses here
  input  logic        clk_rst_n,
  // the unit's rst_n port, whose fall is seen here at once
  input  logic        rst_n,

  // register port
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [1:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,

  // request to the clk side
  output logic        request_toggle,
  output logic        hold_write,
  output logic [5:0]  hold_address,
  output logic [1:0]  hold_wdata,

  // answer from the clk side
  input  logic        answer_toggle,
  input  logic [31:0] read_hold
);

  logic clk_active;
  logic rst_n_seen;
  logic clk_open;
  logic answer_seen;
  logic waiting;
  logic issue;
  logic complete_reset;
  logic complete_answer;

  // synchronizers
  // Neither is reset by cfg_rst_n, so that a reset of cfg_clk alone keeps
  // the front end's view of the clk side and of the answer in flight.
  vperm_sync u_clk_reset_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(clk_rst_n),
    .q(clk_active)
  );

  vperm_sync u_answer_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(answer_toggle),
    .q(answer_seen)
  );

  // rst_n on cfg_clk: low from the moment rst_n falls, released on the
  // second cfg_clk edge after it rises.
  vperm_reset_sync u_rst_n_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_n_seen)
  );

  // The same one edge later. A request that the front end first samples on
  // the first cfg_clk edge after rst_n falls may have been raised before the
  // fall: it is still issued and completes as one in flight. From the
  // second edge on clk_open is low and a new request waits until both
  // clk_open and clk_active are high again.
  always_ff @(posedge cfg_clk) begin
    clk_open <= rst_n_seen;
  end

  // handshake
  // A new request waits until the answer to any request in flight is back,
  // which also covers a request left in flight by a cfg_clk reset. Nothing
  // is issued in the front end's own reset. An answer is taken only while
  // clk_active is high: the clk side's reset clears its answer toggle, and
  // that change reaches answer_seen no earlier than clk_active falls, so it
  // is never taken for an answer.
  assign issue = cfg_req && cfg_rst_n && !waiting && !cfg_ack && clk_open && clk_active &&
                 (request_toggle == answer_seen);
  assign complete_reset = waiting && !clk_active;
  assign complete_answer = waiting && clk_active && (answer_seen == request_toggle);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      waiting <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (issue) begin
      waiting <= 1'b1;
    end else if (complete_reset) begin
      waiting <= 1'b0;
      cfg_ack <= 1'b1;
      cfg_rdata <= 32'd0;
    end else if (complete_answer) begin
      waiting <= 1'b0;
      cfg_ack <= 1'b1;
      cfg_rdata <= hold_write ? 32'd0 : read_hold;
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

  // request toggle
  // It is cleared only while the clk domain is in reset, never by
  // cfg_rst_n, because the clk side's answer toggle is not reset then.
  always_ff @(posedge cfg_clk) begin
    if (!clk_active) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  // hold registers
  always_ff @(posedge cfg_clk) begin
    if (issue) begin
      hold_write <= cfg_write;
      hold_address <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

endmodule
