// The gather unit's top level: source and index ports on the west, the
// result port on the east, the register port on the south, and eight
// slices in two rows of four between them.
module vperm
  import vperm_pkg::*;
(
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // source
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_last,
  input  logic [511:0] src_data,

  // index
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic         idx_last,
  input  logic [1:0]   idx_sew,
  input  logic         idx_gen,
  input  logic [511:0] idx_data,

  // result
  output logic         res_valid,
  output logic         res_last,
  output logic [511:0] res_data,

  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

endmodule
