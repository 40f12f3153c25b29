// Index queue of the slice, with the deal input register in front of
// QUEUE_DEPTH entries. Every dealt set is written into the entry at the write
// pointer, and the head is the oldest entry, or the deal input register itself
// while the queue is empty (fall-through). The decoded-request register takes
// the head with take, and each set taken returns a credit to the top.
module vperm_index_queue
  import vperm_pkg::*;
#(
  parameter int QUEUE_DEPTH = IQ_DEPTH
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    gate_open,
  input  logic                    scan_en,

  // deal, from the top
  input  logic                    deal_valid,
  input  logic                    deal_last,
  input  logic                    deal_half,
  input  logic [1:0]              deal_sew,
  input  logic [63:0]             deal_element,
  input  logic [LANES-1:0]        deal_range,
  output logic                    deal_credit,

  // head, to the decoded-request register
  input  logic                    take,
  output logic                    head_valid,
  output logic                    head_last,
  output logic                    head_half,
  output logic [1:0]              head_sew,
  output logic [63:0]             head_element,
  output logic [LANES-1:0]        head_range
);

  localparam int ENTRY_BITS = 2 + 2 + 64 + LANES;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(QUEUE_DEPTH - 1);

  logic                         deal_valid_q;
  logic [ENTRY_BITS-1:0]        deal_entry_q;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [COUNT_BITS-1:0]        count;
  logic [ENTRY_BITS-1:0]        entries [QUEUE_DEPTH];
  logic                         queue_empty;
  logic                         read;
  logic [ENTRY_BITS-1:0]        stored_entry;
  logic [ENTRY_BITS-1:0]        head_entry;

  // deal input register
  always_ff @(posedge clk) begin
    if (reset) begin
      deal_valid_q <= 1'b0;
    end else begin
      deal_valid_q <= deal_valid;
    end
  end

  always_ff @(posedge clk) begin
    deal_entry_q <= {deal_last, deal_half, deal_sew, deal_range, deal_element};
  end

  // The write enable stays behind the gate, because gate_open must change no
  // result.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic                  write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign write = deal_valid_q & (write_pointer == POINTER_BITS'(i));

    vperm_clock_gate u_gate (
      .clk(clk),
      .enable(gate_open | write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        entry <= deal_entry_q;
      end
    end

    assign entries[i] = entry;
  end

  // head, with fall-through when empty
  assign queue_empty = (count == '0);
  assign head_valid = !queue_empty | deal_valid_q;
  always_comb begin
    stored_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        stored_entry = stored_entry | entries[i];
      end
    end
  end

  assign head_entry = queue_empty ? deal_entry_q : stored_entry;
  assign {head_last, head_half, head_sew, head_range, head_element} = head_entry;
  assign read = take & head_valid;

  // The deal input register is written into the queue even when it falls
  // through, and the read pointer then passes it on the same edge. This keeps
  // the late take signal off the entry clock gates.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      deal_credit <= 1'b0;
    end else begin
      if (deal_valid_q) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(deal_valid_q) - COUNT_BITS'(read);
      deal_credit <= read;
    end
  end

endmodule
