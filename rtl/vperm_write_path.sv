// Source write register, bank writes and pass-through to the next slice
module vperm_write_path
  import vperm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // source in, west
  input  logic                    src_in_valid,
  input  logic                    src_in_last,
  input  logic                    src_in_half,
  input  logic [5:0]              src_in_beat,
  input  logic [BEAT_BITS-1:0]    src_in_data,

  // write register, east
  output logic                    src_out_valid,
  output logic                    src_out_last,
  output logic                    src_out_half,
  output logic [5:0]              src_out_beat,
  output logic [BEAT_BITS-1:0]    src_out_data,

  // bank writes
  output logic [BANKS-1:0]        write_enable,
  output logic [5:0]              write_row,

  // half loaded
  output logic [1:0]              loaded_set
);

  // write register
  always_ff @(posedge clk) begin
    if (reset) begin
      src_out_valid <= 1'b0;
    end else begin
      src_out_valid <= src_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    src_out_last <= src_in_last;
    src_out_half <= src_in_half;
    src_out_beat <= src_in_beat;
    src_out_data <= src_in_data;
  end

  // bank writes
  assign write_enable[LANES-1:0] = {LANES{src_out_valid & !src_out_beat[0]}};
  assign write_enable[BANKS-1:LANES] = {LANES{src_out_valid & src_out_beat[0]}};
  assign write_row = {src_out_half, src_out_beat[5:1]};

  // A half counts as loaded while the write register holds its last beat,
  // because a read picked on the next edge is latched one edge after the
  // write.
  assign loaded_set[0] = src_in_valid & src_in_last & !src_in_half;
  assign loaded_set[1] = src_in_valid & src_in_last & src_in_half;

endmodule
