// Second crossbar level and result assembly, in the centre of the slice. The
// eight pair outputs are ORed, and a lane that no bank served this cycle
// reads zero, which is how out-of-range lanes are zeroed. Bytes served in
// earlier cycles of a replayed set wait in the assembly register and are
// ORed in on the set's final cycle, when the whole result goes to the buffer.
module vperm_crossbar_merge
  import vperm_pkg::*;
(
  input  logic                            clk,
  input  logic                            gate_open,
  input  logic                            scan_en,

  // lane controls and pair outputs
  input  logic                            read_valid,
  input  logic                            read_done,
  input  logic                            read_replay,
  input  logic                            read_last,
  input  logic [BANKS/2-1:0][LANES*8-1:0] pair_data,

  // to the result buffer
  output logic                            push,
  output logic                            push_last,
  output logic [LANES*8-1:0]              push_data
);

  logic [LANES*8-1:0] gathered;
  logic               assemble;
  logic               assembly_clk;
  logic [LANES*8-1:0] assembly;

  // pair OR
  always_comb begin
    gathered = '0;
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      gathered = gathered | pair_data[pair];
    end
  end

  // assembly across replays
  assign push_data = gathered | (assembly & {LANES*8{read_replay}});
  assign push = read_valid & read_done;
  assign push_last = read_last;

  assign assemble = read_valid & !read_done;

  vperm_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(gate_open | assemble),
    .test_enable(scan_en),
    .gated_clk(assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (assemble) begin
      assembly <= push_data;
    end
  end

endmodule
