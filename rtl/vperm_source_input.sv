// Source port register and group beat counter. Every accepted beat is
// numbered within its group and registered with its half, and a group is
// closed by src_last or by its 64th beat, so that no beat wraps onto row 0
// of its half. The port register drives the first slice of each row.
module vperm_source_input (
  input  logic         clk,
  input  logic         rst_n,

  // source bus
  input  logic         src_valid,
  input  logic         src_ready,
  input  logic         src_last,
  input  logic [511:0] src_data,

  // load half from the group control
  input  logic         load_half,

  // to the group control
  output logic         accept,
  output logic         closing,
  output logic [6:0]   beats,

  // port register, to u_slice_0 and u_slice_4
  output logic         port_valid,
  output logic         port_last,
  output logic         port_half,
  output logic [5:0]   port_beat,
  output logic [511:0] port_data,

  // sticky status event
  output logic         no_last
);

  logic [5:0] beat_number;
  logic       final_beat;

  // acceptance
  assign accept = src_valid && src_ready;
  assign final_beat = (beat_number == 6'd63);
  assign closing = accept && (src_last || final_beat);
  assign beats = {1'b0, beat_number} + 7'd1;

  // beat counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_number <= 6'd0;
    end else if (closing) begin
      beat_number <= 6'd0;
    end else if (accept) begin
      beat_number <= beat_number + 6'd1;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_last <= src_last || final_beat;
      port_half <= load_half;
      port_beat <= beat_number;
      port_data <= src_data;
    end
  end

  // group closed without src_last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_last <= 1'b0;
    end else begin
      no_last <= accept && final_beat && !src_last;
    end
  end

endmodule
