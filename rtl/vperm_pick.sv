// Conflict pick of the slice. In every cycle each bank serves the word of
// its lowest pending lane, together with every other pending lane that needs
// that same word, and the other lanes stay pending for a replay. The head set
// is judged only while its half is loaded and the result buffer has room,
// and the next set is taken on the edge at which the pending mask empties.
// The bank address registers and the lane controls of each cycle leave on
// that edge, and the lane controls are held one more cycle to meet the read
// data.
module vperm_pick
  import vperm_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                count_enable,

  // decoded-request register
  input  logic                                head_valid,
  input  logic                                head_last,
  input  logic                                head_half,
  input  logic [LANES-1:0][3:0]               head_bank,
  input  logic [LANES-1:0][4:0]               head_row,
  input  logic [LANES-1:0][2:0]               head_byte,
  input  logic [LANES*(LANES-1)/2-1:0]        head_same_bank,
  input  logic [LANES*(LANES-1)/2-1:0]        head_conflict,
  input  logic [LANES-1:0]                    next_range,
  output logic                                take,

  // loaded halves and result room
  input  logic [1:0]                          loaded_set,
  input  logic                                room,
  output logic                                reserve,

  // bank address registers
  output logic [BANKS-1:0]                    read_enable,
  output logic [BANKS-1:0][5:0]               read_row,

  // lane controls aligned with the read data
  output logic                                read_valid,
  output logic                                read_done,
  output logic                                read_replay,
  output logic                                read_last,
  output logic [LANES-1:0]                    read_served,
  output logic [LANES-1:0][3:0]               read_bank,
  output logic [LANES-1:0][2:0]               read_byte,

  // control
  output logic                                ctl_replay,
  output logic                                ctl_release
);

  function automatic int pair_index(int later, int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [1:0]                 loaded;
  logic [LANES-1:0]           pending;
  logic                       started;
  logic [LANES-1:0]           first;
  logic [LANES-1:0]           served;
  logic [LANES-1:0]           remaining;
  logic                       go;
  logic                       done;
  logic [BANKS-1:0]           enable_next;
  logic [BANKS-1:0][4:0]      row_next;

  logic                       issue_valid;
  logic                       issue_done;
  logic                       issue_replay;
  logic                       issue_last;
  logic [LANES-1:0]           issue_served;
  logic [LANES-1:0][3:0]      issue_bank;
  logic [LANES-1:0][2:0]      issue_byte;

  // lowest pending lane of each bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic shadowed;
      shadowed = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        shadowed = shadowed | (pending[earlier] & head_same_bank[pair_index(lane, earlier)]);
      end
      first[lane] = pending[lane] & !shadowed;
    end
  end

  // lanes served with their bank's word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic blocked;
      blocked = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        blocked = blocked | (first[earlier] & head_conflict[pair_index(lane, earlier)]);
      end
      served[lane] = pending[lane] & !blocked;
    end
  end

  // judge and take
  assign go = head_valid & loaded[head_half] & room;
  assign remaining = pending & ~served;
  assign done = go & (remaining == '0);
  assign take = !head_valid | done;
  assign reserve = done;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      started <= 1'b0;
    end else begin
      if (take) begin
        pending <= next_range;
      end else if (go) begin
        pending <= remaining;
      end
      if (done) begin
        started <= 1'b0;
      end else if (go) begin
        started <= 1'b1;
      end
    end
  end

  // loaded halves
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (loaded_set[half]) begin
          loaded[half] <= 1'b1;
        end else if (done & head_last & (head_half == 1'(half))) begin
          loaded[half] <= 1'b0;
        end
      end
    end
  end

  // bank addresses from the winning lanes
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enable_next[bank] = 1'b0;
      row_next[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first[lane] & (head_bank[lane] == 4'(bank))) begin
          enable_next[bank] = 1'b1;
          row_next[bank] = row_next[bank] | head_row[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= enable_next & {BANKS{go}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_row[bank] <= {head_half, row_next[bank]};
    end
  end

  // issue stage, with the bank address registers
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    issue_done <= done;
    issue_replay <= started;
    issue_last <= head_last;
    issue_served <= served & {LANES{go}};
    issue_bank <= head_bank;
    issue_byte <= head_byte;
  end

  // read stage, with the macro read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_done <= issue_done;
    read_replay <= issue_replay;
    read_last <= issue_last;
    read_served <= issue_served;
    read_bank <= issue_bank;
    read_byte <= issue_byte;
  end

  // replay and release pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_replay <= 1'b0;
      ctl_release <= 1'b0;
    end else begin
      ctl_replay <= go & started & count_enable;
      ctl_release <= done & head_last;
    end
  end

endmodule
