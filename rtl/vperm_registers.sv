// Registers on the clk side of the register port. A request toggle from the
// cfg_clk front end is served once, on the edge where its synchronized value
// first differs from the answer toggle: a write updates its register and a
// read copies the addressed register into the read hold register. The
// answer toggle then takes the request's value and goes back to the front
// end, which samples the read hold register only after seeing it.
module vperm_registers
  import vperm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // request from the front end
  input  logic                   request_toggle,
  input  logic                   hold_write,
  input  logic [5:0]             hold_address,
  input  logic [1:0]             hold_wdata,

  // ID's revision field, from the revision wrapper
  input  logic [7:0]             revision,

  // answer to the front end
  output logic                   answer_toggle,
  output logic [31:0]            read_hold,

  // events
  input  logic                   no_last,
  input  logic                   gen_refused,
  input  logic [SLICES-1:0]      replay_pulse,

  // group state
  input  logic [1:0][1:0]        half_state,
  input  logic [1:0][6:0]        half_beats,
  input  logic                   load_half,
  input  logic                   read_half,

  // mode bits
  output logic [1:0]             mode
);

  logic                    request_seen;
  logic                    serve;
  logic                    write_mode;
  logic                    write_status;
  logic                    write_replay;
  logic [1:0]              status;
  logic [1:0]              status_clear;
  logic [SLICES-1:0]       replay_seen;
  logic [15:0]             replay_count [SLICES];
  logic [31:0]             read_value;

  // request synchronizer
  vperm_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  // service
  // The hold registers are stable here, because the front end wrote them on
  // the edge that flipped the request toggle.
  assign serve = (request_seen != answer_toggle);
  assign write_mode = serve && hold_write && (hold_address == ADDR_MODE);
  assign write_status = serve && hold_write && (hold_address == ADDR_STATUS);
  assign write_replay = serve && hold_write && (hold_address[5:3] == ADDR_REPLAY[5:3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
    end else if (serve) begin
      answer_toggle <= request_seen;
    end
  end

  // MODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 2'd0;
    end else if (write_mode) begin
      mode <= hold_wdata;
    end
  end

  // STATUS, a bit set on the clearing edge stays set
  assign status_clear = write_status ? hold_wdata : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 2'd0;
    end else begin
      status <= (status & ~status_clear) | {gen_refused, no_last};
    end
  end

  // REPLAY counters, a write wins over a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seen <= '0;
    end else begin
      replay_seen <= replay_pulse;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        replay_count[s] <= 16'd0;
      end else if (write_replay && (hold_address[2:0] == 3'(s))) begin
        replay_count[s] <= 16'd0;
      end else if (replay_seen[s] && (replay_count[s] != 16'hffff)) begin
        replay_count[s] <= replay_count[s] + 16'd1;
      end
    end
  end

  // read
  always_comb begin
    read_value = 32'd0;
    case (hold_address)
      ADDR_ID: read_value = {16'h5650, 8'(IQ_DEPTH), revision};
      ADDR_MODE: read_value = {30'd0, mode};
      ADDR_STATUS: read_value = {30'd0, status};
      ADDR_GROUP: read_value = {9'd0, half_beats[1], 1'b0, half_beats[0], 2'd0, read_half, load_half, half_state[1], half_state[0]};
      default: begin
        if (hold_address[5:3] == ADDR_REPLAY[5:3]) begin
          read_value = {16'd0, replay_count[hold_address[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !hold_write) begin
      read_hold <= read_value;
    end
  end

endmodule
