// One gather slice: it holds a full copy of both group halves in sixteen
// banks, takes index sets dealt by the top, picks one word per bank per
// cycle with replay on conflicts, and returns its 64 result bits through a
// byte crossbar. The source passes through to the next slice of its row.
module vperm_slice
  import vperm_pkg::*;
#(
  parameter int QUEUE_DEPTH = IQ_DEPTH
) (
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // source in, west
  input  logic         src_in_valid,
  input  logic         src_in_last,
  input  logic         src_in_half,
  input  logic [5:0]   src_in_beat,
  input  logic [511:0] src_in_data,

  // source out to the next slice, east
  output logic         src_out_valid,
  output logic         src_out_last,
  output logic         src_out_half,
  output logic [5:0]   src_out_beat,
  output logic [511:0] src_out_data,

  // deal, north
  input  logic         deal_valid,
  input  logic         deal_last,
  input  logic         deal_gen,
  input  logic         deal_half,
  input  logic [1:0]   deal_sew,
  input  logic [63:0]  deal_element,
  input  logic [7:0]   deal_range,
  output logic         deal_credit,

  // result, north
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // control, north
  input  logic [1:0]   ctl_mode,
  output logic         ctl_replay,
  output logic         ctl_release
);

endmodule
