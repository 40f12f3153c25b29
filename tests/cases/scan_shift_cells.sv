// Sequential and physical-only cells of the kit for the scan shift testbench

// The clock tree has no delay in this simulation, so every flop output
// changes 10 ps after its edge. Without it a flop behind a deeper branch
// of the tree could take its neighbour's new value on the same edge.
`define SCAN_CELL_DELAY #0.010

`define SCAN_FLOP(name, edge) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(edge CLK) QN <= `SCAN_CELL_DELAY ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP_QN(name, edge) \
module name (output logic QN, input logic D, input logic CLK); \
  always @(edge CLK) QN <= `SCAN_CELL_DELAY ~D; \
endmodule

`define PLAIN_FLOP_Q(name, edge) \
module name (output logic Q, input logic D, input logic CLK); \
  always @(edge CLK) Q <= `SCAN_CELL_DELAY D; \
endmodule

`define RESET_FLOP(name) \
module name (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= `SCAN_CELL_DELAY 1'b1; \
    else if (!SETN) QN <= `SCAN_CELL_DELAY 1'b0; \
    else QN <= `SCAN_CELL_DELAY ~D; \
endmodule

`define LATCH(name, level) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (CLK == level) Q <= `SCAN_CELL_DELAY D; \
endmodule

// Clock gate: the enable is latched while CLK is low.
`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define EMPTY_CELL(name) \
module name; \
endmodule

`define FOR_VT(cell, kind) \
  `kind(cell``_ASAP7_75t_R) \
  `kind(cell``_ASAP7_75t_L) \
  `kind(cell``_ASAP7_75t_SL)

`define FOR_VT_EDGE(cell, kind, edge) \
  `kind(cell``_ASAP7_75t_R, edge) \
  `kind(cell``_ASAP7_75t_L, edge) \
  `kind(cell``_ASAP7_75t_SL, edge)

// scan flops
`FOR_VT_EDGE(SDFHx1, SCAN_FLOP, posedge)
`FOR_VT_EDGE(SDFHx2, SCAN_FLOP, posedge)
`FOR_VT_EDGE(SDFHx3, SCAN_FLOP, posedge)
`FOR_VT_EDGE(SDFHx4, SCAN_FLOP, posedge)
`FOR_VT_EDGE(SDFLx1, SCAN_FLOP, negedge)
`FOR_VT_EDGE(SDFLx2, SCAN_FLOP, negedge)
`FOR_VT_EDGE(SDFLx3, SCAN_FLOP, negedge)
`FOR_VT_EDGE(SDFLx4, SCAN_FLOP, negedge)

// flops left out of the chains
`FOR_VT_EDGE(DFFHQNx1, PLAIN_FLOP_QN, posedge)
`FOR_VT_EDGE(DFFHQNx2, PLAIN_FLOP_QN, posedge)
`FOR_VT_EDGE(DFFHQNx3, PLAIN_FLOP_QN, posedge)
`FOR_VT_EDGE(DFFHQx4, PLAIN_FLOP_Q, posedge)
`FOR_VT_EDGE(DFFLQNx1, PLAIN_FLOP_QN, negedge)
`FOR_VT_EDGE(DFFLQNx2, PLAIN_FLOP_QN, negedge)
`FOR_VT_EDGE(DFFLQNx3, PLAIN_FLOP_QN, negedge)
`FOR_VT_EDGE(DFFLQx4, PLAIN_FLOP_Q, negedge)
`FOR_VT(DFFASRHQNx1, RESET_FLOP)

// latches
`FOR_VT_EDGE(DHLx1, LATCH, 1'b1)
`FOR_VT_EDGE(DHLx2, LATCH, 1'b1)
`FOR_VT_EDGE(DHLx3, LATCH, 1'b1)
`FOR_VT_EDGE(DLLx1, LATCH, 1'b0)
`FOR_VT_EDGE(DLLx2, LATCH, 1'b0)
`FOR_VT_EDGE(DLLx3, LATCH, 1'b0)

// clock gates
`FOR_VT(ICGx1, CLOCK_GATE)
`FOR_VT(ICGx2, CLOCK_GATE)
`FOR_VT(ICGx2p67DC, CLOCK_GATE)
`FOR_VT(ICGx3, CLOCK_GATE)
`FOR_VT(ICGx4, CLOCK_GATE)
`FOR_VT(ICGx4DC, CLOCK_GATE)
`FOR_VT(ICGx5, CLOCK_GATE)
`FOR_VT(ICGx5p33DC, CLOCK_GATE)
`FOR_VT(ICGx6p67DC, CLOCK_GATE)
`FOR_VT(ICGx8DC, CLOCK_GATE)

// physical-only cells
`FOR_VT(TAPCELL, EMPTY_CELL)
`FOR_VT(FILLER, EMPTY_CELL)
`FOR_VT(FILLERxp5, EMPTY_CELL)
`FOR_VT(DECAPx1, EMPTY_CELL)
`FOR_VT(DECAPx2, EMPTY_CELL)
`FOR_VT(DECAPx4, EMPTY_CELL)
`FOR_VT(DECAPx6, EMPTY_CELL)
`FOR_VT(DECAPx10, EMPTY_CELL)
