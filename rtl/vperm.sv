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

  // clk domain
  logic                   rst_sync_n;
  logic [1:0]             mode;

  // source
  logic                   source_accept;
  logic                   source_closing;
  logic [6:0]             source_beats;
  logic                   source_port_valid;
  logic                   source_port_last;
  logic                   source_port_half;
  logic [5:0]             source_port_beat;
  logic [511:0]           source_port_data;
  logic                   no_last;

  // source hops along each row
  // The outputs of u_slice_3 and u_slice_7 end their rows and stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             hop_valid;
  logic [7:0]             hop_last;
  logic [7:0]             hop_half;
  logic [5:0]             hop_beat [8];
  logic [511:0]           hop_data [8];
  /* verilator lint_on UNUSEDSIGNAL */

  // group control
  logic                   load_half;
  logic                   read_half;
  logic [6:0]             read_beats;
  logic [1:0][1:0]        half_state;
  logic [1:0][6:0]        half_beats;

  // deal
  logic                   deal_valid;
  logic                   deal_last;
  logic                   deal_gen;
  logic                   deal_half;
  logic [1:0]             deal_sew;
  logic [511:0]           deal_element;
  logic [63:0]            deal_range;
  logic [SLICES-1:0]      deal_credit;
  logic                   gen_refused;

  // results and control from the slices
  logic [SLICES-1:0]      slice_res_valid;
  logic                   slice_res_last;
  logic [7:1]             unused_res_last;
  logic [SLICES-1:0][63:0] slice_res_data;
  logic [SLICES-1:0]      slice_res_ready;
  logic [SLICES-1:0]      replay_pulse;
  logic [SLICES-1:0]      release_pulse;

  // register port
  logic                   cfg_rst_sync_n;
  logic                   request_toggle;
  logic                   hold_write;
  logic [5:0]             hold_address;
  logic [1:0]             hold_wdata;
  logic [7:0]             revision;
  logic [31:2]            unused_cfg_wdata;
  logic                   answer_toggle;
  logic [31:0]            read_hold;

  // scan
  logic [7:0]             scan_chain [8];
  logic                   unused_scan_in;

  // resets
  vperm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_sync_n)
  );

  vperm_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .rst_n_sync(cfg_rst_sync_n)
  );

  // source input
  vperm_source_input u_source_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_last(src_last),
    .src_data(src_data),
    .load_half(load_half),
    .accept(source_accept),
    .closing(source_closing),
    .beats(source_beats),
    .port_valid(source_port_valid),
    .port_last(source_port_last),
    .port_half(source_port_half),
    .port_beat(source_port_beat),
    .port_data(source_port_data),
    .no_last(no_last)
  );

  // group control
  vperm_group_control u_group_control (
    .clk(clk),
    .rst_n(rst_sync_n),
    .src_accept(source_accept),
    .src_closing(source_closing),
    .src_beats(source_beats),
    .src_ready(src_ready),
    .idx_valid(idx_valid),
    .idx_last(idx_last),
    .idx_ready(idx_ready),
    .deal_credit(deal_credit),
    .release_pulse(release_pulse),
    .load_half(load_half),
    .read_half(read_half),
    .read_beats(read_beats),
    .half_state(half_state),
    .half_beats(half_beats)
  );

  // index input and deal
  vperm_index_input u_index_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_last(idx_last),
    .idx_sew(idx_sew),
    .idx_gen(idx_gen),
    .idx_data(idx_data),
    .read_half(read_half),
    .read_beats(read_beats),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element),
    .deal_range(deal_range),
    .gen_refused(gen_refused)
  );

  // slices, north row then south row
  // slice_id is each slice's place among the 64-bit result lanes. The base
  // reads it nowhere; it is there so that the slice's pins hold for the
  // final drop, whose generated indices need the position.

  vperm_slice u_slice_0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_chain[0]),
    .src_in_valid(source_port_valid),
    .src_in_last(source_port_last),
    .src_in_half(source_port_half),
    .src_in_beat(source_port_beat),
    .src_in_data(source_port_data),
    .src_out_valid(hop_valid[0]),
    .src_out_last(hop_last[0]),
    .src_out_half(hop_half[0]),
    .src_out_beat(hop_beat[0]),
    .src_out_data(hop_data[0]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[0*64 +: 64]),
    .deal_range(deal_range[0*8 +: 8]),
    .deal_credit(deal_credit[0]),
    .res_valid(slice_res_valid[0]),
    .res_last(slice_res_last),
    .res_data(slice_res_data[0]),
    .res_ready(slice_res_ready[0]),
    .slice_id(3'd0),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[0]),
    .ctl_release(release_pulse[0])
  );

  vperm_slice u_slice_1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .src_in_valid(hop_valid[0]),
    .src_in_last(hop_last[0]),
    .src_in_half(hop_half[0]),
    .src_in_beat(hop_beat[0]),
    .src_in_data(hop_data[0]),
    .src_out_valid(hop_valid[1]),
    .src_out_last(hop_last[1]),
    .src_out_half(hop_half[1]),
    .src_out_beat(hop_beat[1]),
    .src_out_data(hop_data[1]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[1*64 +: 64]),
    .deal_range(deal_range[1*8 +: 8]),
    .deal_credit(deal_credit[1]),
    .res_valid(slice_res_valid[1]),
    .res_last(unused_res_last[1]),
    .res_data(slice_res_data[1]),
    .res_ready(slice_res_ready[1]),
    .slice_id(3'd1),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[1]),
    .ctl_release(release_pulse[1])
  );

  vperm_slice u_slice_2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .src_in_valid(hop_valid[1]),
    .src_in_last(hop_last[1]),
    .src_in_half(hop_half[1]),
    .src_in_beat(hop_beat[1]),
    .src_in_data(hop_data[1]),
    .src_out_valid(hop_valid[2]),
    .src_out_last(hop_last[2]),
    .src_out_half(hop_half[2]),
    .src_out_beat(hop_beat[2]),
    .src_out_data(hop_data[2]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[2*64 +: 64]),
    .deal_range(deal_range[2*8 +: 8]),
    .deal_credit(deal_credit[2]),
    .res_valid(slice_res_valid[2]),
    .res_last(unused_res_last[2]),
    .res_data(slice_res_data[2]),
    .res_ready(slice_res_ready[2]),
    .slice_id(3'd2),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[2]),
    .ctl_release(release_pulse[2])
  );

  vperm_slice u_slice_3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .src_in_valid(hop_valid[2]),
    .src_in_last(hop_last[2]),
    .src_in_half(hop_half[2]),
    .src_in_beat(hop_beat[2]),
    .src_in_data(hop_data[2]),
    .src_out_valid(hop_valid[3]),
    .src_out_last(hop_last[3]),
    .src_out_half(hop_half[3]),
    .src_out_beat(hop_beat[3]),
    .src_out_data(hop_data[3]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[3*64 +: 64]),
    .deal_range(deal_range[3*8 +: 8]),
    .deal_credit(deal_credit[3]),
    .res_valid(slice_res_valid[3]),
    .res_last(unused_res_last[3]),
    .res_data(slice_res_data[3]),
    .res_ready(slice_res_ready[3]),
    .slice_id(3'd3),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[3]),
    .ctl_release(release_pulse[3])
  );

  vperm_slice u_slice_4 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .src_in_valid(source_port_valid),
    .src_in_last(source_port_last),
    .src_in_half(source_port_half),
    .src_in_beat(source_port_beat),
    .src_in_data(source_port_data),
    .src_out_valid(hop_valid[4]),
    .src_out_last(hop_last[4]),
    .src_out_half(hop_half[4]),
    .src_out_beat(hop_beat[4]),
    .src_out_data(hop_data[4]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[4*64 +: 64]),
    .deal_range(deal_range[4*8 +: 8]),
    .deal_credit(deal_credit[4]),
    .res_valid(slice_res_valid[4]),
    .res_last(unused_res_last[4]),
    .res_data(slice_res_data[4]),
    .res_ready(slice_res_ready[4]),
    .slice_id(3'd4),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[4]),
    .ctl_release(release_pulse[4])
  );

  vperm_slice u_slice_5 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .src_in_valid(hop_valid[4]),
    .src_in_last(hop_last[4]),
    .src_in_half(hop_half[4]),
    .src_in_beat(hop_beat[4]),
    .src_in_data(hop_data[4]),
    .src_out_valid(hop_valid[5]),
    .src_out_last(hop_last[5]),
    .src_out_half(hop_half[5]),
    .src_out_beat(hop_beat[5]),
    .src_out_data(hop_data[5]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[5*64 +: 64]),
    .deal_range(deal_range[5*8 +: 8]),
    .deal_credit(deal_credit[5]),
    .res_valid(slice_res_valid[5]),
    .res_last(unused_res_last[5]),
    .res_data(slice_res_data[5]),
    .res_ready(slice_res_ready[5]),
    .slice_id(3'd5),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[5]),
    .ctl_release(release_pulse[5])
  );

  vperm_slice u_slice_6 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .src_in_valid(hop_valid[5]),
    .src_in_last(hop_last[5]),
    .src_in_half(hop_half[5]),
    .src_in_beat(hop_beat[5]),
    .src_in_data(hop_data[5]),
    .src_out_valid(hop_valid[6]),
    .src_out_last(hop_last[6]),
    .src_out_half(hop_half[6]),
    .src_out_beat(hop_beat[6]),
    .src_out_data(hop_data[6]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[6*64 +: 64]),
    .deal_range(deal_range[6*8 +: 8]),
    .deal_credit(deal_credit[6]),
    .res_valid(slice_res_valid[6]),
    .res_last(unused_res_last[6]),
    .res_data(slice_res_data[6]),
    .res_ready(slice_res_ready[6]),
    .slice_id(3'd6),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[6]),
    .ctl_release(release_pulse[6])
  );

  vperm_slice u_slice_7 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .src_in_valid(hop_valid[6]),
    .src_in_last(hop_last[6]),
    .src_in_half(hop_half[6]),
    .src_in_beat(hop_beat[6]),
    .src_in_data(hop_data[6]),
    .src_out_valid(hop_valid[7]),
    .src_out_last(hop_last[7]),
    .src_out_half(hop_half[7]),
    .src_out_beat(hop_beat[7]),
    .src_out_data(hop_data[7]),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_gen(deal_gen),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element[7*64 +: 64]),
    .deal_range(deal_range[7*8 +: 8]),
    .deal_credit(deal_credit[7]),
    .res_valid(slice_res_valid[7]),
    .res_last(unused_res_last[7]),
    .res_data(slice_res_data[7]),
    .res_ready(slice_res_ready[7]),
    .slice_id(3'd7),
    .ctl_mode(mode),
    .ctl_replay(replay_pulse[7]),
    .ctl_release(release_pulse[7])
  );

  // result merge
  vperm_result_merge u_result_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .gate_open(mode[0]),
    .slice_valid(slice_res_valid),
    .slice_last(slice_res_last),
    .slice_data(slice_res_data),
    .slice_ready(slice_res_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data)
  );

  // register port
  // No register has a writable bit above bit 1, so only two data bits are held.
  assign unused_cfg_wdata = cfg_wdata[31:2];

  vperm_cfg_front u_cfg_front (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .clk_rst_n(rst_sync_n),
    .rst_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[1:0]),
    .cfg_rdata(cfg_rdata),
    .request_toggle(request_toggle),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_wdata(hold_wdata),
    .answer_toggle(answer_toggle),
    .read_hold(read_hold)
  );

  // ID's revision field, settable in metal
  vperm_revision u_revision (
    .revision(revision)
  );

  vperm_registers u_registers (
    .clk(clk),
    .rst_n(rst_sync_n),
    .request_toggle(request_toggle),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_wdata(hold_wdata),
    .revision(revision),
    .answer_toggle(answer_toggle),
    .read_hold(read_hold),
    .no_last(no_last),
    .gen_refused(gen_refused),
    .replay_pulse(replay_pulse),
    .half_state(half_state),
    .half_beats(half_beats),
    .load_half(load_half),
    .read_half(read_half),
    .mode(mode)
  );

  // scan outputs
  // Chain 8 on cfg_clk is stitched in the layout with the top's own chains.
  assign scan_out[7:0] = scan_chain[7];
  assign scan_out[8] = 1'b0;
  assign unused_scan_in = scan_in[8];

endmodule
