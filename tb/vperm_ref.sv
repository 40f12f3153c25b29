// Reference model of the gather, the replay count and the registers
package vperm_ref;

  localparam logic [31:0] ID_VALUE = 32'h5650_1800;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_MODE = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_GROUP = 6'h03;
  localparam logic [5:0] ADDRESS_REPLAY = 6'h08;

  typedef logic [511:0] group_t [64];

  // index field of one element
  function automatic logic [63:0] index_of(input logic [511:0] indices, input logic [1:0] sew, input int element);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = '0;
    case (sew)
      2'd0: value[7:0] = indices[8*element +: 8];
      2'd1: value[15:0] = indices[16*element +: 16];
      2'd2: value[31:0] = indices[32*element +: 32];
      default: value = indices[64*element +: 64];
    endcase
    return value;
  endfunction

  function automatic logic [511:0] set_index(input logic [511:0] indices, input logic [1:0] sew, input int element,
                                             input logic [63:0] value);
    /* verilator no_inline_task */
    logic [511:0] result;
    result = indices;
    case (sew)
      2'd0: result[8*element +: 8] = value[7:0];
      2'd1: result[16*element +: 16] = value[15:0];
      2'd2: result[32*element +: 32] = value[31:0];
      default: result[64*element +: 64] = value;
    endcase
    return result;
  endfunction

  // first index out of range
  function automatic logic [63:0] index_limit(input int beats, input logic [1:0] sew);
    return 64'((beats * 64) >> sew);
  endfunction

  function automatic logic [7:0] group_byte(input group_t group, input int address);
    return group[address / 64][8 * (address % 64) +: 8];
  endfunction

  // Lanes of one slice conflict when they need different rows of one bank.
  function automatic logic clashes(input logic [511:0] indices, input logic [1:0] sew, input int beats,
                                   input int first, input int element);
    /* verilator no_inline_task */
    logic [63:0] index;
    logic [8:0] word;
    logic [8:0] other;
    index = index_of(indices, sew, element);
    if (index >= index_limit(beats, sew)) begin
      return 1'b0;
    end
    word = 9'((int'(index) << sew) >> 3);
    for (int earlier = first; earlier < element; earlier++) begin
      index = index_of(indices, sew, earlier);
      if (index < index_limit(beats, sew)) begin
        other = 9'((int'(index) << sew) >> 3);
        if (other[3:0] == word[3:0] && other != word) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The no_inline_task comments keep these functions out of line. Verilator
  // otherwise copies them into every caller, and the bench's C++ grew past a
  // gigabyte.

  // The comparison is made on the index itself, so that no 64-bit index can
  // wrap into range when it is scaled to a byte address.
  function automatic logic [511:0] gather(input group_t group, input int beats, input logic [1:0] sew,
                                          input logic generated, input logic [511:0] indices);
    /* verilator no_inline_task */
    logic [511:0] result;
    logic [63:0] index;
    int size;
    int address;
    result = '0;
    size = 1 << sew;
    if (!generated) begin
      for (int element = 0; element < (64 >> sew); element++) begin
        index = index_of(indices, sew, element);
        if (index < index_limit(beats, sew)) begin
          for (int k = 0; k < size; k++) begin
            address = int'(index) * size + k;
            result[8 * (element * size + k) +: 8] = group_byte(group, address);
          end
        end
      end
    end
    return result;
  endfunction

  // Each cycle every bank serves one word to all lanes that want it, so a
  // slice needs as many cycles as its busiest bank has distinct words.
  function automatic int pick_cycles(input int beats, input logic [1:0] sew, input logic generated,
                                     input logic [511:0] indices, input int slice);
    /* verilator no_inline_task */
    logic [8:0] word [8];
    logic wanted [8];
    logic [63:0] index;
    int result_byte;
    int size;
    int worst;
    int distinct;
    logic seen;
    size = 1 << sew;
    for (int lane = 0; lane < 8; lane++) begin
      result_byte = 8 * slice + lane;
      index = index_of(indices, sew, result_byte >> sew);
      wanted[lane] = !generated && index < index_limit(beats, sew);
      word[lane] = wanted[lane] ? 9'((int'(index) * size + (result_byte % size)) >> 3) : 9'd0;
    end
    worst = 1;
    for (int bank = 0; bank < 16; bank++) begin
      distinct = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (wanted[lane] && int'(word[lane][3:0]) == bank) begin
          seen = 1'b0;
          for (int earlier = 0; earlier < lane; earlier++) begin
            if (wanted[earlier] && word[earlier] == word[lane]) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            distinct++;
          end
        end
      end
      if (distinct > worst) begin
        worst = distinct;
      end
    end
    return worst;
  endfunction

  function automatic logic [15:0] replay_add(input logic [15:0] count, input int amount);
    int total;
    total = int'(count) + amount;
    return (total > 16'hFFFF) ? 16'hFFFF : 16'(total);
  endfunction

  // registers
  function automatic logic [31:0] mode_written(input logic [31:0] write_data);
    return {30'd0, write_data[1:0]};
  endfunction

  function automatic logic [31:0] status_written(input logic [31:0] status, input logic [31:0] write_data);
    return status & ~{30'd0, write_data[1:0]};
  endfunction

  function automatic logic [31:0] group_value(input logic [1:0] state0, input logic [1:0] state1,
                                              input logic load_half, input logic read_half,
                                              input int count0, input int count1);
    logic [31:0] value;
    value = '0;
    value[1:0] = state0;
    value[3:2] = state1;
    value[4] = load_half;
    value[5] = read_half;
    value[14:8] = 7'(count0);
    value[22:16] = 7'(count1);
    return value;
  endfunction

  function automatic logic mapped(input logic [5:0] address);
    return address <= ADDRESS_GROUP || (address >= ADDRESS_REPLAY && address <= ADDRESS_REPLAY + 6'd7);
  endfunction

endpackage
