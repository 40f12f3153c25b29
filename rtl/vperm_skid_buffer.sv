// Two-entry skid buffer between one slice's result register and the merge.
// The ready that goes back to the slice is a register, set when the buffer
// will still have a free entry after the current edge, so that the beat
// which the slice launches on that ready always finds room. Each entry sits
// behind its own clock gate and is written only on a push into it.
module vperm_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             gate_open,

  // from the slice
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // to the merge
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // two entries plus one for each register stage on the result path (none)
  localparam int DEPTH = 2;

  logic             push;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  assign push = in_valid && in_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_ready <= (count_next < 2'(DEPTH));
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = push && (write_pointer == i[0]);

    vperm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i] || gate_open),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      if (entry_write[i]) begin
        value <= in_data;
      end
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_data = read_pointer ? g_entry[1].value : g_entry[0].value;

endmodule
