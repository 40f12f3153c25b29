// First crossbar level, in the channel of banks PAIR and PAIR+8
module vperm_crossbar_pair
  import vperm_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic [LANES-1:0]        lane_served,
  input  logic [LANES-1:0][3:0]   lane_bank,
  input  logic [LANES-1:0][2:0]   lane_byte,
  input  logic [63:0]             low_data,
  input  logic [63:0]             high_data,
  output logic [LANES-1:0][7:0]   pair_data
);

  logic [127:0] pair_word;

  assign pair_word = {high_data, low_data};

  // byte of the serving bank, zero when neither serves the lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic grant;
      grant = lane_served[lane] & (lane_bank[lane][2:0] == 3'(PAIR));
      pair_data[lane] = pair_word[8*{lane_bank[lane][3], lane_byte[lane]} +: 8] & {8{grant}};
    end
  end

endmodule
