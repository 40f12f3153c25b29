// Result merge: one skid buffer for each slice and the result port register.
// A result beat leaves when all eight buffers hold a beat, and the eight
// heads are popped together, so that result beats keep the index order.
// Only slice 0's last flag is kept, because every slice carries the same one.
module vperm_result_merge
  import vperm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   gate_open,

  // from the slices
  input  logic [SLICES-1:0]      slice_valid,
  input  logic                   slice_last,
  input  logic [SLICES-1:0][63:0] slice_data,
  output logic [SLICES-1:0]      slice_ready,

  // result port register
  output logic                   res_valid,
  output logic                   res_last,
  output logic [511:0]           res_data
);

  logic                    pop;
  logic [SLICES-1:0]       head_valid;
  logic                    head_last;
  logic [SLICES-1:0][63:0] head_data;

  // skid buffers
  vperm_skid_buffer #(
    .WIDTH(65)
  ) u_skid_0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_open(gate_open),
    .in_valid(slice_valid[0]),
    .in_data({slice_last, slice_data[0]}),
    .in_ready(slice_ready[0]),
    .pop(pop),
    .out_valid(head_valid[0]),
    .out_data({head_last, head_data[0]})
  );

  for (genvar s = 1; s < SLICES; s++) begin : g_skid
    vperm_skid_buffer #(
      .WIDTH(64)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gate_open(gate_open),
      .in_valid(slice_valid[s]),
      .in_data(slice_data[s]),
      .in_ready(slice_ready[s]),
      .pop(pop),
      .out_valid(head_valid[s]),
      .out_data(head_data[s])
    );
  end

  // merge
  assign pop = &head_valid;

  // result port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= pop;
      if (pop) begin
        res_last <= head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= head_data;
    end
  end

endmodule
