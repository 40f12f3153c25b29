// Request decode and the decoded-request register at the queue head. Each
// lane's element number becomes a byte address by SEW, split into bank, row
// and byte select. The register also keeps, for every pair of lanes, whether
// they share a bank and whether they conflict there (same bank, other row),
// so that the pick needs no compare inside its loop.
module vperm_request_decode
  import vperm_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // queue head
  input  logic                                load,
  input  logic                                source_valid,
  input  logic                                source_last,
  input  logic                                source_half,
  input  logic [1:0]                          source_sew,
  input  logic [63:0]                         source_element,

  // decoded-request register
  output logic                                head_valid,
  output logic                                head_last,
  output logic                                head_half,
  output logic [LANES-1:0][3:0]               head_bank,
  output logic [LANES-1:0][4:0]               head_row,
  output logic [LANES-1:0][2:0]               head_byte,
  output logic [LANES*(LANES-1)/2-1:0]        head_same_bank,
  output logic [LANES*(LANES-1)/2-1:0]        head_conflict
);

  localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;

  // Lane pairs (earlier, later) with earlier < later, numbered row by row
  function automatic int pair_index(int later, int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [LANES-1:0][11:0]    address;
  logic [LANES-1:0][3:0]     bank;
  logic [LANES-1:0][4:0]     row;
  logic [LANE_PAIRS-1:0]     same_bank;
  logic [LANE_PAIRS-1:0]     conflict;

  // byte address of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] lane_number;
      lane_number = 3'(lane);
      case (source_sew)
        2'd0: address[lane] = {4'b0000, source_element[8*lane +: 8]};
        2'd1: address[lane] = {source_element[16*(lane/2) +: 11], lane_number[0]};
        2'd2: address[lane] = {source_element[32*(lane/4) +: 10], lane_number[1:0]};
        default: address[lane] = {source_element[8:0], lane_number};
      endcase
      bank[lane] = address[lane][6:3];
      row[lane] = address[lane][11:7];
    end
  end

  // lane pair compares
  always_comb begin
    for (int later = 1; later < LANES; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        same_bank[pair_index(later, earlier)] = (bank[later] == bank[earlier]);
        conflict[pair_index(later, earlier)] = (bank[later] == bank[earlier]) & (row[later] != row[earlier]);
      end
    end
  end

  // decoded-request register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_last <= source_last;
      head_half <= source_half;
      for (int lane = 0; lane < LANES; lane++) begin
        head_bank[lane] <= bank[lane];
        head_row[lane] <= row[lane];
        head_byte[lane] <= address[lane][2:0];
      end
      head_same_bank <= same_bank;
      head_conflict <= conflict;
    end
  end

endmodule
