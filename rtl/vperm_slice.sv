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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         deal_gen,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   slice_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   ctl_mode,
  output logic         ctl_replay,
  output logic         ctl_release
);

  localparam int PAIRS = BANKS / 2;
  localparam int RESULT_DEPTH = 4;

  logic                                reset;
  logic [1:0]                          mode;

  logic [BANKS-1:0]                    write_enable;
  logic [5:0]                          write_row;
  logic [1:0]                          loaded_set;

  logic                                take;
  logic                                next_valid;
  logic                                next_last;
  logic                                next_half;
  logic [1:0]                          next_sew;
  logic [63:0]                         next_element;
  logic [LANES-1:0]                    next_range;

  logic                                head_valid;
  logic                                head_last;
  logic                                head_half;
  logic [LANES-1:0][3:0]               head_bank;
  logic [LANES-1:0][4:0]               head_row;
  logic [LANES-1:0][2:0]               head_byte;
  logic [LANES*(LANES-1)/2-1:0]        head_same_bank;
  logic [LANES*(LANES-1)/2-1:0]        head_conflict;

  logic                                room;
  logic                                reserve;
  logic [BANKS-1:0]                    read_enable;
  logic [BANKS-1:0][5:0]               read_row;
  logic [BANKS-1:0][63:0]              read_data;
  logic                                read_valid;
  logic                                read_done;
  logic                                read_replay;
  logic                                read_last;
  logic [LANES-1:0]                    read_served;
  logic [LANES-1:0][3:0]               read_bank;
  logic [LANES-1:0][2:0]               read_byte;

  logic [PAIRS-1:0][LANES*8-1:0]       pair_data;
  logic                                push;
  logic                                push_last;
  logic [LANES*8-1:0]                  push_data;

  // reset and mode
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    mode <= ctl_mode;
  end

  // The chains are stitched in the layout, and deal_gen is always low in
  // this revision, so neither scan_in nor deal_gen is read here.
  assign scan_out = '0;

  // write path
  vperm_write_path u_write_path (
    .clk(clk),
    .reset(reset),
    .src_in_valid(src_in_valid),
    .src_in_last(src_in_last),
    .src_in_half(src_in_half),
    .src_in_beat(src_in_beat),
    .src_in_data(src_in_data),
    .src_out_valid(src_out_valid),
    .src_out_last(src_out_last),
    .src_out_half(src_out_half),
    .src_out_beat(src_out_beat),
    .src_out_data(src_out_data),
    .write_enable(write_enable),
    .write_row(write_row),
    .loaded_set(loaded_set)
  );

  // index queue
  vperm_index_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_index_queue (
    .clk(clk),
    .reset(reset),
    .gate_open(mode[0]),
    .scan_en(scan_en),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_half(deal_half),
    .deal_sew(deal_sew),
    .deal_element(deal_element),
    .deal_range(deal_range),
    .deal_credit(deal_credit),
    .take(take),
    .head_valid(next_valid),
    .head_last(next_last),
    .head_half(next_half),
    .head_sew(next_sew),
    .head_element(next_element),
    .head_range(next_range)
  );

  // request decode
  vperm_request_decode u_request_decode (
    .clk(clk),
    .reset(reset),
    .load(take),
    .source_valid(next_valid),
    .source_last(next_last),
    .source_half(next_half),
    .source_sew(next_sew),
    .source_element(next_element),
    .head_valid(head_valid),
    .head_last(head_last),
    .head_half(head_half),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_byte(head_byte),
    .head_same_bank(head_same_bank),
    .head_conflict(head_conflict)
  );

  // pick
  vperm_pick u_pick (
    .clk(clk),
    .reset(reset),
    .count_enable(mode[1]),
    .head_valid(head_valid),
    .head_last(head_last),
    .head_half(head_half),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_byte(head_byte),
    .head_same_bank(head_same_bank),
    .head_conflict(head_conflict),
    .next_range(next_range),
    .take(take),
    .loaded_set(loaded_set),
    .room(room),
    .reserve(reserve),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_valid(read_valid),
    .read_done(read_done),
    .read_replay(read_replay),
    .read_last(read_last),
    .read_served(read_served),
    .read_bank(read_bank),
    .read_byte(read_byte),
    .ctl_replay(ctl_replay),
    .ctl_release(ctl_release)
  );

  // banked copy, bank j and j+8 on write lane j
  for (genvar j = 0; j < BANKS; j++) begin : gen_bank
    vperm_bank u_bank (
      .clk(clk),
      .write_enable(write_enable[j]),
      .write_row(write_row),
      .write_data(src_out_data[64*(j%LANES) +: 64]),
      .read_enable(read_enable[j]),
      .read_row(read_row[j]),
      .read_data(read_data[j])
    );
  end

  // crossbar, first level beside each bank pair
  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    vperm_crossbar_pair #(
      .PAIR(p)
    ) u_crossbar_pair (
      .lane_served(read_served),
      .lane_bank(read_bank),
      .lane_byte(read_byte),
      .low_data(read_data[p]),
      .high_data(read_data[p+PAIRS]),
      .pair_data(pair_data[p])
    );
  end

  // crossbar merge and assembly
  vperm_crossbar_merge u_crossbar_merge (
    .clk(clk),
    .gate_open(mode[0]),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_done(read_done),
    .read_replay(read_replay),
    .read_last(read_last),
    .pair_data(pair_data),
    .push(push),
    .push_last(push_last),
    .push_data(push_data)
  );

  // result buffer
  vperm_result_buffer #(
    .DEPTH(RESULT_DEPTH)
  ) u_result_buffer (
    .clk(clk),
    .reset(reset),
    .gate_open(mode[0]),
    .scan_en(scan_en),
    .reserve(reserve),
    .room(room),
    .push(push),
    .push_last(push_last),
    .push_data(push_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready)
  );

endmodule
