// Result buffer of the slice, a FIFO whose output register is res_* with
// DEPTH-1 entries behind it. A set reserves a place on its final pick cycle
// and frees it when its beat leaves, and the pick judges a new set only while
// room is high. DEPTH 4 covers the three sets that a full-rate pick has in
// flight between the pick and the first edge at which a beat can leave.
module vperm_result_buffer
  import vperm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  gate_open,
  input  logic                  scan_en,

  // reservation
  input  logic                  reserve,
  output logic                  room,

  // from the assembly
  input  logic                  push,
  input  logic                  push_last,
  input  logic [LANES*8-1:0]    push_data,

  // result, north
  output logic                  res_valid,
  output logic                  res_last,
  output logic [LANES*8-1:0]    res_data,
  input  logic                  res_ready
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(ENTRIES - 1);
  localparam int ENTRY_BITS = LANES * 8 + 1;

  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    stored;
  logic [COUNT_BITS-1:0]    reserved;
  logic [COUNT_BITS-1:0]    reserved_next;
  logic [ENTRY_BITS-1:0]    entries [ENTRIES];
  logic                     pop;
  logic                     advance;
  logic                     read;
  logic [ENTRY_BITS-1:0]    stored_entry;
  logic [ENTRY_BITS-1:0]    next_entry;

  // reservations
  assign pop = res_valid & res_ready;
  assign reserved_next = reserved + COUNT_BITS'(reserve) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      room <= (reserved_next < COUNT_BITS'(DEPTH));
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic                  write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign write = push & (write_pointer == POINTER_BITS'(i));

    vperm_clock_gate u_gate (
      .clk(clk),
      .enable(gate_open | write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        entry <= {push_last, push_data};
      end
    end

    assign entries[i] = entry;
  end

  // A pushed beat is always written into an entry. When the buffer is empty
  // and the output register is free, the same beat also goes straight to the
  // output register and the read pointer passes it on that edge, so that
  // res_ready stays off the entry clock gates.
  assign advance = !res_valid | res_ready;
  assign read = advance & ((stored != '0) | push);
  always_comb begin
    stored_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        stored_entry = stored_entry | entries[i];
      end
    end
  end

  assign next_entry = (stored == '0) ? {push_last, push_data} : stored_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(read);
      if (advance) begin
        res_valid <= read;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (read) begin
      {res_last, res_data} <= next_entry;
    end
  end

endmodule
