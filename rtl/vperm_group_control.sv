// State of the two group halves, the load and read half pointers, and the
// flow control of the source and index buses. A half goes from empty to
// loading and loaded as its group arrives, to draining when the top accepts
// the last index beat of its gather, and back to empty once all eight slices
// have released it. Both ready outputs are registers computed from the state
// after the current edge, and idx_ready also needs a credit for every slice.
module vperm_group_control
  import vperm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // source acceptance
  input  logic                 src_accept,
  input  logic                 src_closing,
  input  logic [6:0]           src_beats,
  output logic                 src_ready,

  // index bus
  input  logic                 idx_valid,
  input  logic                 idx_last,
  output logic                 idx_ready,

  // from the slices
  input  logic [SLICES-1:0]    deal_credit,
  input  logic [SLICES-1:0]    release_pulse,

  // pointers and halves
  output logic                 load_half,
  output logic                 read_half,
  output logic [6:0]           read_beats,
  output logic [1:0][1:0]      half_state,
  output logic [1:0][6:0]      half_beats
);

  localparam int CREDIT_BITS = $clog2(IQ_DEPTH + 1);

  logic                        idx_accept;
  logic                        idx_finish;
  logic                        load_half_next;
  logic                        read_half_next;
  logic [1:0][1:0]             half_state_next;
  logic [1:0]                  drain_done;
  logic [1:0][SLICES-1:0]      released;
  logic [SLICES-1:0]           release_half;
  logic [SLICES-1:0]           credit_return;
  logic [CREDIT_BITS-1:0]      credit [SLICES];
  logic [SLICES-1:0]           credit_ok_next;
  logic                        src_ready_next;
  logic                        idx_ready_next;

  // acceptance
  assign idx_accept = idx_valid && idx_ready;
  assign idx_finish = idx_accept && idx_last;

  // pointers
  assign load_half_next = load_half ^ src_closing;
  assign read_half_next = read_half ^ idx_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_half <= 1'b0;
      read_half <= 1'b0;
    end else begin
      load_half <= load_half_next;
      read_half <= read_half_next;
    end
  end

  // release collection
  // Each slice releases its gathers in order, and gathers alternate halves,
  // so a one-bit pointer per slice tells which half a release belongs to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      release_half <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (drain_done[h]) begin
          released[h] <= '0;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (release_pulse[s]) begin
          released[release_half[s]][s] <= 1'b1;
          release_half[s] <= !release_half[s];
        end
      end
    end
  end

  // half states
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      drain_done[h] = (half_state[h] == HALF_DRAINING) && (&released[h]);
      half_state_next[h] = half_state[h];
      case (half_state[h])
        HALF_EMPTY: begin
          if (src_accept && (load_half == h[0])) begin
            half_state_next[h] = src_closing ? HALF_LOADED : HALF_LOADING;
          end
        end
        HALF_LOADING: begin
          if (src_closing && (load_half == h[0])) begin
            half_state_next[h] = HALF_LOADED;
          end
        end
        HALF_LOADED: begin
          if (idx_finish && (read_half == h[0])) begin
            half_state_next[h] = HALF_DRAINING;
          end
        end
        default: begin
          if (drain_done[h]) begin
            half_state_next[h] = HALF_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state <= {HALF_EMPTY, HALF_EMPTY};
      half_beats <= '0;
    end else begin
      half_state <= half_state_next;
      for (int h = 0; h < 2; h++) begin
        if (src_accept && (load_half == h[0])) begin
          half_beats[h] <= src_beats;
        end else if (drain_done[h]) begin
          half_beats[h] <= 7'd0;
        end
      end
    end
  end

  assign read_beats = half_beats[read_half];

  // credits
  // A returned credit is registered first, because deal_credit comes from
  // the far end of each row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= deal_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit[s] <= CREDIT_BITS'(IQ_DEPTH);
      end else begin
        credit[s] <= credit[s] - CREDIT_BITS'(idx_accept) + CREDIT_BITS'(credit_return[s]);
      end
    end
  end

  // idx_valid arrives late, so it only picks between two flags per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (idx_accept) begin
        credit_ok_next[s] = credit_return[s] || (credit[s] > CREDIT_BITS'(1));
      end else begin
        credit_ok_next[s] = credit_return[s] || (credit[s] != '0);
      end
    end
  end

  // ready registers
  // idx_ready looks at the half state before this edge, so that it rises no
  // earlier than the edge after the one that accepts the group's last beat.
  assign src_ready_next = (half_state_next[load_half_next] == HALF_EMPTY) || (half_state_next[load_half_next] == HALF_LOADING);
  assign idx_ready_next = (half_state[read_half_next] == HALF_LOADED) && (&credit_ok_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
      idx_ready <= 1'b0;
    end else begin
      src_ready <= src_ready_next;
      idx_ready <= idx_ready_next;
    end
  end

endmodule
