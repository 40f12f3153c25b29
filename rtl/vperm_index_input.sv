// Index port register, range flags and the dealt register. An accepted beat
// always moves on to the dealt register on the next edge, because the group
// control accepts a beat only when every slice holds a credit for it. An
// element is in range when its index shifted right by 6 - SEW code is below
// the beat count of its half, so we compare six bits and require every
// higher bit to be zero, and no product of the 64-bit index is formed.
module vperm_index_input (
  input  logic         clk,
  input  logic         rst_n,

  // index bus
  input  logic         idx_valid,
  input  logic         idx_ready,
  input  logic         idx_last,
  input  logic [1:0]   idx_sew,
  input  logic         idx_gen,
  input  logic [511:0] idx_data,

  // read half and its beat count from the group control
  input  logic         read_half,
  input  logic [6:0]   read_beats,

  // dealt register, to all eight slices
  output logic         deal_valid,
  output logic         deal_last,
  output logic         deal_gen,
  output logic         deal_half,
  output logic [1:0]   deal_sew,
  output logic [511:0] deal_element,
  output logic [63:0]  deal_range,

  // sticky status event
  output logic         gen_refused
);

  logic         port_valid;
  logic         port_last;
  logic [1:0]   port_sew;
  logic         port_gen;
  logic         port_half;
  logic [6:0]   port_beats;
  logic [511:0] port_data;

  logic [63:0]  range_8;
  logic [31:0]  range_16;
  logic [15:0]  range_32;
  logic [7:0]   range_64;
  logic [63:0]  range_flags;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= idx_valid && idx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (idx_valid && idx_ready) begin
      port_last <= idx_last;
      port_sew <= idx_sew;
      port_gen <= idx_gen;
      port_half <= read_half;
      port_beats <= read_beats;
      port_data <= idx_data;
    end
  end

  // range flags for each element width
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      range_8[e] = {5'd0, port_data[8*e+6 +: 2]} < port_beats;
    end
    for (int e = 0; e < 32; e++) begin
      range_16[e] = (port_data[16*e+11 +: 5] == '0) && ({1'b0, port_data[16*e+5 +: 6]} < port_beats);
    end
    for (int e = 0; e < 16; e++) begin
      range_32[e] = (port_data[32*e+10 +: 22] == '0) && ({1'b0, port_data[32*e+4 +: 6]} < port_beats);
    end
    for (int e = 0; e < 8; e++) begin
      range_64[e] = (port_data[64*e+9 +: 55] == '0) && ({1'b0, port_data[64*e+3 +: 6]} < port_beats);
    end
  end

  // one flag per byte lane
  // A refused generated beat gets no lane in range, so that it returns zero.
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      case (port_sew)
        2'd0: range_flags[b] = range_8[b];
        2'd1: range_flags[b] = range_16[b/2];
        2'd2: range_flags[b] = range_32[b/4];
        default: range_flags[b] = range_64[b/8];
      endcase
      range_flags[b] = range_flags[b] && !port_gen;
    end
  end

  // dealt register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid <= 1'b0;
      gen_refused <= 1'b0;
    end else begin
      deal_valid <= port_valid;
      gen_refused <= port_valid && port_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      deal_last <= port_last;
      deal_half <= port_half;
      deal_sew <= port_sew;
      deal_element <= port_data;
      deal_range <= range_flags;
    end
  end

  // generated indices belong to the final drop
  assign deal_gen = 1'b0;

endmodule
