// Self-checking top-level testbench of vperm
`timescale 1ns / 1ps

module vperm_tb;
  import vperm_ref::*;

  localparam int MAX_GROUPS = 160;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int STALL_CYCLES = 3000;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_CLEAN = 1;
  localparam int KIND_INSIDE = 2;

  localparam int SEW_MIXED = 4;

  localparam int PLACE_LAST = 0;
  localparam int PLACE_EVERY = 1;
  localparam int PLACE_BEFORE_LAST = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ports
  logic [8:0] scan_out;
  logic src_valid = 1'b0;
  logic src_ready;
  logic src_last = 1'b0;
  logic [511:0] src_data = '0;
  logic idx_valid = 1'b0;
  logic idx_ready;
  logic idx_last = 1'b0;
  logic [1:0] idx_sew = 2'd0;
  logic idx_gen = 1'b0;
  logic [511:0] idx_data = '0;
  logic res_valid;
  logic res_last;
  logic [511:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;

  vperm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_last(src_last),
    .src_data(src_data),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_last(idx_last),
    .idx_sew(idx_sew),
    .idx_gen(idx_gen),
    .idx_data(idx_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int verbose = 0;
  int errors = 0;
  int cycle = 0;
  int last_progress = 0;
  logic checking = 1'b0;
  logic traffic_hold = 1'b1;
  logic clk_reset_check = 1'b0;
  logic cfg_reset_window = 1'b0;
  int src_stall_percent = 0;
  int idx_stall_percent = 0;

  // Our own generator keeps the stimulus the same in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int bound);
    return int'(next_random() % 64'(bound));
  endfunction

  function automatic void report_error();
    errors++;
    if (errors >= 20) begin
      $display("ERROR: too many errors, stopping at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // stored groups
  group_t group_data [MAX_GROUPS];
  int group_beats [MAX_GROUPS];
  int group_count = 0;
  int epoch_first_group = 0;
  logic group_loaded [MAX_GROUPS];
  int group_first_edge [MAX_GROUPS];
  int group_last_edge [MAX_GROUPS];
  logic gather_closed [MAX_GROUPS];
  int gather_last_edge [MAX_GROUPS];
  int gather_first_edge [MAX_GROUPS];
  int gather_first_result [MAX_GROUPS];
  int gather_last_result [MAX_GROUPS];
  int gather_results [MAX_GROUPS];

  typedef struct packed {
    logic [511:0] data;
    logic last;
    logic closes;
    int group;
    int beat;
  } source_beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic [511:0] expected;
    logic [1:0] sew;
    logic last;
    logic generated;
    logic first;
    logic [7:0][3:0] replays;
    int group;
  } index_beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic last;
    logic first;
    logic clean;
    int accepted;
    int group;
  } expected_t;

  source_beat_t source_queue [$];
  source_beat_t held_source [$];
  index_beat_t index_queue [$];
  expected_t expected_queue [$];
  source_beat_t source_presented;
  index_beat_t index_presented;

  // register model
  logic [31:0] mode_model = '0;
  logic [31:0] status_model = '0;
  logic [15:0] replay_model [8];
  int groups_loaded = 0;
  int gathers_closed = 0;

  // figures
  int max_latency = 0;
  int max_boundary_latency = 0;
  int results_seen = 0;
  int last_source_accept = -1;
  int first_source_after_reset = -1;
  int first_index_accept = -1;
  int last_ack_cycle = 0;
  int last_generated_accept = 0;
  int index_accepts = 0;
  int last_presented = -1000;

  initial begin
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_beats[g] = 0;
      group_loaded[g] = 1'b0;
      group_first_edge[g] = 0;
      group_last_edge[g] = 0;
      gather_closed[g] = 1'b0;
      gather_last_edge[g] = 0;
      gather_first_edge[g] = 0;
      gather_first_result[g] = 0;
      gather_last_result[g] = 0;
      gather_results[g] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      replay_model[s] = '0;
    end
  end

  // source driver and monitor
  always @(posedge clk) begin
    if (src_valid && src_ready === 1'b1 && !traffic_hold) begin
      source_accepted(source_presented);
    end
    if (traffic_hold) begin
      src_valid <= 1'b0;
    end else if (!src_valid || src_ready === 1'b1) begin
      if (source_queue.size() > 0 && random_below(100) >= src_stall_percent) begin
        source_presented = source_queue.pop_front();
        src_valid <= 1'b1;
        src_last <= source_presented.last;
        src_data <= source_presented.data;
      end else begin
        src_valid <= 1'b0;
        src_last <= 1'b0;
      end
    end
  end

  function automatic void source_accepted(input source_beat_t beat);
    int older;
    last_progress = cycle;
    last_source_accept = cycle;
    if (first_source_after_reset < 0) begin
      first_source_after_reset = cycle;
    end
    if (beat.beat == 0) begin
      group_first_edge[beat.group] = cycle;
      older = beat.group - 2;
      if (older >= epoch_first_group && !(gather_closed[older] && gather_last_edge[older] < cycle)) begin
        $display("ERROR: cycle %0d group %0d accepted while both halves hold unreleased groups", cycle, beat.group);
        report_error();
      end
    end
    if (verbose > 0 && (beat.closes || beat.beat == 0)) begin
      $display("cycle %0d group %0d beat %0d of %0d taken", cycle, beat.group, beat.beat, group_beats[beat.group]);
    end
    if (beat.closes) begin
      group_last_edge[beat.group] = cycle;
      group_loaded[beat.group] = 1'b1;
      groups_loaded++;
      if (!beat.last) begin
        status_model[0] = 1'b1;
      end
    end
  endfunction

  // index driver and monitor
  always @(posedge clk) begin
    if (idx_valid && idx_ready === 1'b1 && !traffic_hold) begin
      index_accepted(index_presented);
    end
    if (traffic_hold) begin
      idx_valid <= 1'b0;
    end else if (!idx_valid || idx_ready === 1'b1) begin
      if (index_queue.size() > 0 && random_below(100) >= idx_stall_percent) begin
        index_presented = index_queue.pop_front();
        idx_valid <= 1'b1;
        idx_last <= index_presented.last;
        idx_sew <= index_presented.sew;
        idx_gen <= index_presented.generated;
        idx_data <= index_presented.data;
      end else begin
        idx_valid <= 1'b0;
        idx_last <= 1'b0;
        idx_gen <= 1'b0;
      end
    end
  end

  function automatic void index_accepted(input index_beat_t beat);
    expected_t entry;
    last_progress = cycle;
    index_accepts++;
    if (first_index_accept < 0) begin
      first_index_accept = cycle;
    end
    if (!group_loaded[beat.group] || group_last_edge[beat.group] > cycle - 2) begin
      $display("ERROR: cycle %0d index beat of gather %0d accepted before the second edge after its group's last beat",
               cycle, beat.group);
      report_error();
    end
    entry.data = beat.expected;
    entry.last = beat.last;
    entry.first = beat.first;
    entry.clean = beat.replays == '0;
    entry.accepted = cycle;
    entry.group = beat.group;
    expected_queue.push_back(entry);
    if (beat.first) begin
      gather_first_edge[beat.group] = cycle;
    end
    if (mode_model[1]) begin
      for (int s = 0; s < 8; s++) begin
        replay_model[s] = replay_add(replay_model[s], int'(beat.replays[s]));
      end
    end
    if (beat.generated) begin
      status_model[1] = 1'b1;
      last_generated_accept = cycle;
    end
    if (verbose > 0 && (beat.last || beat.first)) begin
      $display("cycle %0d gather %0d index beat taken, first %b last %b", cycle, beat.group, beat.first, beat.last);
    end
    if (beat.last) begin
      gather_closed[beat.group] = 1'b1;
      gather_last_edge[beat.group] = cycle;
      gathers_closed++;
    end
  endfunction

  // result monitor
  logic result_held = 1'b0;
  logic held_last;
  logic [511:0] held_data;

  always @(posedge clk) begin
    expected_t entry;
    int latency;
    if (!rst_n) begin
      result_held = 1'b0;
    end else if (checking && res_valid === 1'b1) begin
      result_held = 1'b1;
      held_last = res_last;
      held_data = res_data;
    end else if (checking && result_held && (res_last !== held_last || res_data !== held_data)) begin
      $display("ERROR: cycle %0d res_last or res_data changed while res_valid was low", cycle);
      report_error();
    end
    if (checking && res_valid !== 1'b0) begin
      if (res_valid !== 1'b1) begin
        $display("ERROR: cycle %0d res_valid is unknown", cycle);
        report_error();
      end else if (expected_queue.size() == 0) begin
        $display("ERROR: cycle %0d result beat with no index beat", cycle);
        report_error();
      end else begin
        entry = expected_queue.pop_front();
        last_progress = cycle;
        results_seen++;
        latency = cycle - 1 - entry.accepted;
        if (entry.clean && cycle - 1 > entry.accepted + 8 && cycle - 1 > last_presented + 1) begin
          $display("ERROR: cycle %0d conflict-free result of gather %0d late: taken on edge %0d, previous result after %0d",
                   cycle, entry.group, entry.accepted, last_presented);
          report_error();
        end
        last_presented = cycle - 1;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (entry.first && latency > max_boundary_latency) begin
          max_boundary_latency = latency;
        end
        if (gather_results[entry.group] == 0) begin
          gather_first_result[entry.group] = cycle - 1;
        end
        gather_last_result[entry.group] = cycle - 1;
        gather_results[entry.group]++;
        if (res_data !== entry.data || res_last !== entry.last) begin
          $display("ERROR: cycle %0d result of gather %0d beat %0d: last %b, expected %b", cycle, entry.group,
                   gather_results[entry.group] - 1, res_last, entry.last);
          for (int s = 0; s < 8; s++) begin
            if (res_data[64*s +: 64] !== entry.data[64*s +: 64]) begin
              $display("  slice %0d: got %h expected %h", s, res_data[64*s +: 64], entry.data[64*s +: 64]);
            end
          end
          report_error();
        end
      end
    end
    if (expected_queue.size() > 0 && cycle - last_progress > STALL_CYCLES) begin
      $display("ERROR: cycle %0d no result for %0d cycles, %0d outstanding", cycle, STALL_CYCLES,
               expected_queue.size());
      $display("BENCH FAIL");
      $finish;
    end
    if (!traffic_hold && (src_valid || idx_valid) && cycle - last_progress > STALL_CYCLES) begin
      $display("ERROR: cycle %0d no beat taken for %0d cycles, source %b index %b offered", cycle, STALL_CYCLES,
               src_valid, idx_valid);
      $display("BENCH FAIL");
      $finish;
    end
    if (clk_reset_check && (src_ready !== 1'b0 || idx_ready !== 1'b0 || res_valid !== 1'b0)) begin
      $display("ERROR: cycle %0d ready or valid high in reset: src_ready %b idx_ready %b res_valid %b", cycle,
               src_ready, idx_ready, res_valid);
      report_error();
    end
  end

  // register port protocol
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  int cfg_reset_edges = 0;
  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (checking && !cfg_reset_window) begin
      if (cfg_ack === 1'b1 && !previous_ack && !previous_req) begin
        $display("ERROR: cycle %0d cfg_ack rose without a request", cycle);
        report_error();
      end
      if (cfg_ack !== 1'b1 && previous_ack && previous_req && cfg_req) begin
        $display("ERROR: cycle %0d cfg_ack fell while cfg_req was high", cycle);
        report_error();
      end
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0) begin
        $display("ERROR: cycle %0d cfg_rdata %h without cfg_ack", cycle, cfg_rdata);
        report_error();
      end
    end
    if (checking && cfg_reset_window && cfg_reset_edges >= 1 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)) begin
      $display("ERROR: cycle %0d cfg_ack %b cfg_rdata %h in register port reset", cycle, cfg_ack, cfg_rdata);
      report_error();
    end
    previous_ack = (cfg_ack === 1'b1);
    previous_req = cfg_req;
  end

  // request and acknowledge count
  // This check stays on through both resets, unlike the one above, so that
  // an acknowledge for a request nobody made is caught in reset too.
  int cfg_requests = 0;
  int cfg_acks = 0;
  logic ack_watch = 1'b0;
  logic counted_req = 1'b0;
  logic counted_ack = 1'b0;
  always @(posedge cfg_clk) begin
    if (cfg_req && !counted_req) begin
      cfg_requests++;
    end
    if (cfg_ack === 1'b1 && !counted_ack) begin
      cfg_acks++;
      if (ack_watch && !counted_req) begin
        $display("ERROR: cycle %0d cfg_ack rose with cfg_req low (acknowledge %0d, %0d requests)", cycle, cfg_acks,
                 cfg_requests);
        report_error();
      end
    end
    counted_req = cfg_req;
    counted_ack = (cfg_ack === 1'b1);
  end

  // register transfers
  // Raise a request on this cfg_clk edge, then finish the handshake.
  task automatic cfg_raise(input logic write, input logic [5:0] address, input logic [31:0] write_data);
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= write_data;
    cfg_req <= 1'b1;
  endtask

  task automatic cfg_complete(input logic [5:0] address, output logic [31:0] read_data, input int ack_limit);
    int waited;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ack_limit);
    read_data = cfg_rdata;
    last_ack_cycle = cycle;
    if (cfg_ack !== 1'b1) begin
      $display("ERROR: cycle %0d no cfg_ack within %0d cfg_clk cycles (address %h)", cycle, ack_limit, address);
      report_error();
    end
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ack_limit);
    if (cfg_ack !== 1'b0) begin
      $display("ERROR: cycle %0d cfg_ack stays high after cfg_req fell (address %h)", cycle, address);
      report_error();
    end
  endtask

  task automatic cfg_transfer(input logic write, input logic [5:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input int ack_limit);
    @(posedge cfg_clk);
    cfg_raise(write, address, write_data);
    cfg_complete(address, read_data, ack_limit);
  endtask

  task automatic cfg_write_register(input logic [5:0] address, input logic [31:0] write_data);
    logic [31:0] ignored;
    cfg_transfer(1'b1, address, write_data, ignored, 13);
    if (address == ADDRESS_MODE) begin
      mode_model = mode_written(write_data);
    end else if (address == ADDRESS_STATUS) begin
      status_model = status_written(status_model, write_data);
    end else if (address >= ADDRESS_REPLAY && address < ADDRESS_REPLAY + 6'd8) begin
      replay_model[address - ADDRESS_REPLAY] = '0;
    end
  endtask

  task automatic cfg_read_register(input logic [5:0] address, output logic [31:0] read_data);
    cfg_transfer(1'b0, address, 32'd0, read_data, 13);
  endtask

  task automatic check_register(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read_register(address, value);
    if (value !== expected) begin
      $display("ERROR: cycle %0d %s: register %h reads %h, expected %h", cycle, what, address, value, expected);
      report_error();
    end
  endtask

  task automatic check_register_masked(input logic [5:0] address, input logic [31:0] expected,
                                      input logic [31:0] mask, input string what);
    logic [31:0] value;
    cfg_read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      $display("ERROR: cycle %0d %s: register %h reads %h, expected %h", cycle, what, address, value, expected);
      report_error();
    end
  endtask

  task automatic check_model_registers(input string what);
    check_register(ADDRESS_MODE, mode_model, what);
    check_register(ADDRESS_STATUS, status_model, what);
    for (int s = 0; s < 8; s++) begin
      check_register(ADDRESS_REPLAY + 6'(s), {16'd0, replay_model[s]}, what);
    end
  endtask

  // stimulus
  // A tagged group (tag 1 to 15) holds bytes 0xT0 to 0xT5 and the word's
  // number in every word, so that a read of another group, row or byte shows.
  // A held group waits in held_source until release_held.
  function automatic int new_group(input int beats, input logic with_last, input int tag = 0,
                                   input logic hold = 1'b0);
    source_beat_t beat;
    int g;
    g = group_count;
    group_count++;
    group_beats[g] = beats;
    for (int k = beats; k < 64; k++) begin
      group_data[g][k] = '0;
    end
    for (int k = 0; k < beats; k++) begin
      for (int word = 0; word < 8; word++) begin
        if (tag == 0) begin
          group_data[g][k][64*word +: 64] = next_random();
        end else begin
          group_data[g][k][64*word +: 64] = {16'(8 * k + word), 8'(16 * tag + 5), 8'(16 * tag + 4),
                                             8'(16 * tag + 3), 8'(16 * tag + 2), 8'(16 * tag + 1), 8'(16 * tag)};
        end
      end
      beat.data = group_data[g][k];
      beat.last = with_last && k == beats - 1;
      beat.closes = k == beats - 1;
      beat.group = g;
      beat.beat = k;
      if (hold) begin
        held_source.push_back(beat);
      end else begin
        source_queue.push_back(beat);
      end
    end
    return g;
  endfunction

  function automatic void release_held();
    while (held_source.size() > 0) begin
      source_queue.push_back(held_source.pop_front());
    end
  endfunction

  function automatic logic [63:0] choose_index(input int beats, input logic [1:0] sew, input int kind);
    logic [63:0] limit;
    logic [63:0] index;
    int width;
    limit = index_limit(beats, sew);
    width = 8 << sew;
    if (kind != KIND_RANDOM) begin
      return next_random() % limit;
    end
    case (random_below(10))
      0, 1, 2, 3: index = next_random() % limit;
      4: index = limit - 64'd1;
      5: index = limit;
      6: index = '1;
      7: index = 64'd1 << (width - 1);
      // scaled to bytes, this index wraps into range in a width of 64 or SEW bits
      8: index = (64'd1 << (width - int'(sew))) + (next_random() % limit);
      default: index = next_random();
    endcase
    return index;
  endfunction

  function automatic logic [511:0] make_indices(input int beats, input logic [1:0] sew, input int kind);
    logic [511:0] indices;
    int per_slice;
    int first;
    int tries;
    indices = '0;
    per_slice = 8 >> sew;
    for (int element = 0; element < (64 >> sew); element++) begin
      indices = set_index(indices, sew, element, choose_index(beats, sew, kind));
      if (kind == KIND_CLEAN) begin
        first = element - element % per_slice;
        tries = 0;
        while (clashes(indices, sew, beats, first, element) && tries < 16) begin
          indices = set_index(indices, sew, element, choose_index(beats, sew, kind));
          tries++;
        end
        if (clashes(indices, sew, beats, first, element)) begin
          indices = set_index(indices, sew, element, index_of(indices, sew, first));
        end
      end
    end
    return indices;
  endfunction

  // SEW 16 indices on four rows of one bank in each slice of the mask
  function automatic logic [511:0] conflict_indices(input int beats, input logic [7:0] slices);
    logic [511:0] indices;
    int rows;
    int row;
    int bank;
    rows = beats / 2;
    indices = make_indices(beats, 2'd1, KIND_CLEAN);
    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        bank = random_below(16);
        row = random_below(rows);
        for (int j = 0; j < 4; j++) begin
          indices = set_index(indices, 2'd1, 4 * s + j, 64'(64 * ((row + j) % rows) + 4 * bank + random_below(4)));
        end
      end
    end
    return indices;
  endfunction

  function automatic void add_index_beat(input int g, input logic [1:0] sew, input logic [511:0] indices,
                                         input logic last, input logic generated, input logic first);
    index_beat_t beat;
    beat.data = indices;
    beat.sew = sew;
    beat.last = last;
    beat.generated = generated;
    beat.first = first;
    beat.group = g;
    beat.expected = gather(group_data[g], group_beats[g], sew, generated, indices);
    for (int s = 0; s < 8; s++) begin
      beat.replays[s] = 4'(pick_cycles(group_beats[g], sew, generated, indices, s) - 1);
    end
    index_queue.push_back(beat);
  endfunction

  function automatic logic [1:0] pick_sew(input int sew_choice);
    return (sew_choice == SEW_MIXED) ? 2'(random_below(4)) : 2'(sew_choice);
  endfunction

  function automatic void add_gather(input int g, input int length, input int sew_choice, input int kind,
                                     input int generated_percent);
    logic [1:0] sew;
    logic generated;
    for (int k = 0; k < length; k++) begin
      sew = pick_sew(sew_choice);
      generated = random_below(100) < generated_percent;
      add_index_beat(g, sew, make_indices(group_beats[g], sew, kind), k == length - 1, generated, k == 0);
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (source_queue.size() > 0 || index_queue.size() > 0 || expected_queue.size() > 0 || src_valid ||
           idx_valid) begin
      @(posedge clk);
    end
    wait_cycles(24);
  endtask

  task automatic wait_gather_closed(input int g);
    while (!gather_closed[g]) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_group_loaded(input int g);
    while (!group_loaded[g]) begin
      @(posedge clk);
    end
  endtask

  // resets
  function automatic void forget_traffic();
    source_queue.delete();
    held_source.delete();
    index_queue.delete();
    expected_queue.delete();
    epoch_first_group = group_count;
    mode_model = '0;
    status_model = '0;
    for (int s = 0; s < 8; s++) begin
      replay_model[s] = '0;
    end
    groups_loaded = 0;
    gathers_closed = 0;
  endfunction

  task automatic reset_both();
    traffic_hold = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #50.0;
    @(posedge cfg_clk);
    // The transfer counts start once the reset has acted, since a netlist
    // starts from random state.
    cfg_requests = 0;
    cfg_acks = 0;
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(4);
    forget_traffic();
    checking = 1'b1;
    traffic_hold <= 1'b0;
    repeat (6) @(posedge cfg_clk);
    check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID after reset");
  endtask

  // Hold rst_n low for four cfg_clk periods. Traffic stops offering at once
  // and starts again on the edge that releases rst_n.
  task automatic pulse_clk_reset(output int release_edge, input int beats, input int length);
    int g;
    #0.3;
    rst_n = 1'b0;
    traffic_hold = 1'b1;
    @(posedge clk);
    #0.1;
    forget_traffic();
    wait_cycles(2);
    clk_reset_check = 1'b1;
    #40.0;
    g = new_group(beats, 1'b1);
    add_gather(g, length, SEW_MIXED, KIND_RANDOM, 0);
    first_source_after_reset = -1;
    @(posedge clk);
    traffic_hold <= 1'b0;
    clk_reset_check <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    release_edge = cycle;
  endtask

  // figures of gathers g .. g+count-1
  function automatic int bits_per_cycle(input int first_gather, input int count);
    int beats;
    int span;
    beats = 0;
    for (int g = first_gather; g < first_gather + count - 1; g++) begin
      beats += gather_results[g];
    end
    span = gather_first_result[first_gather + count - 1] - gather_first_result[first_gather];
    return (span > 0) ? (512 * beats) / span : 0;
  endfunction

  // tests
  task automatic test_workload();
    int long_first;
    int equal_first;
    int load_cycles;
    int g;
    cfg_write_register(ADDRESS_MODE, 32'h2);

    long_first = group_count;
    for (int k = 0; k < 8; k++) begin
      g = new_group(64, 1'b1);
      add_gather(g, 72, SEW_MIXED, KIND_CLEAN, 0);
    end

    equal_first = group_count;
    for (int k = 0; k < 6; k++) begin
      g = new_group(64, 1'b1);
      add_gather(g, 64, SEW_MIXED, KIND_CLEAN, 0);
    end
    wait_idle();

    load_cycles = 0;
    for (int k = long_first; k < group_count; k++) begin
      if (group_last_edge[k] - group_first_edge[k] + 1 > load_cycles) begin
        load_cycles = group_last_edge[k] - group_first_edge[k] + 1;
      end
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE result_bits_per_cycle %0d", bits_per_cycle(long_first + 1, 7));
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE equal_length_bits_per_cycle %0d", bits_per_cycle(equal_first + 1, 5));
    $display("FIGURE boundary_latency_cycles %0d", max_boundary_latency);
    check_model_registers("workload");
  endtask

  task automatic test_sew();
    int sizes [10] = '{1, 2, 3, 5, 8, 13, 31, 32, 63, 64};
    int g;
    logic [511:0] indices;
    cfg_write_register(ADDRESS_MODE, 32'h2);
    src_stall_percent = 30;
    idx_stall_percent = 30;

    // each width alone, then mixed
    for (int sew = 0; sew < 4; sew++) begin
      g = new_group(sizes[random_below(10)], 1'b1);
      add_gather(g, 6, sew, KIND_RANDOM, 0);
    end
    for (int k = 0; k < 16; k++) begin
      g = new_group(sizes[random_below(10)], 1'b1);
      add_gather(g, 1 + random_below(10), SEW_MIXED, KIND_RANDOM, 0);
    end

    // indices that wrap into range when scaled
    g = new_group(3, 1'b1);
    indices = '0;
    indices[63:0] = 64'h2000_0000_0000_0003;
    indices[127:64] = 64'hFFFF_FFFF_FFFF_FFFF;
    indices[191:128] = 64'h8000_0000_0000_0000;
    indices[255:192] = 64'h0000_0001_0000_0000;
    indices[319:256] = 64'd23;
    indices[383:320] = 64'd24;
    indices[447:384] = 64'h1000_0000_0000_0017;
    indices[511:448] = 64'h0400_0000_0000_0001;
    add_index_beat(g, 2'd3, indices, 1'b0, 1'b0, 1'b1);
    for (int e = 0; e < 16; e++) begin
      indices[32*e +: 32] = (e % 2 == 0) ? 32'h4000_0001 + 32'(e) : 32'(47 - e);
    end
    add_index_beat(g, 2'd2, indices, 1'b0, 1'b0, 1'b0);
    for (int e = 0; e < 32; e++) begin
      indices[16*e +: 16] = (e % 2 == 0) ? 16'h8000 + 16'(e) : 16'(95 + e / 2);
    end
    add_index_beat(g, 2'd1, indices, 1'b0, 1'b0, 1'b0);
    for (int e = 0; e < 64; e++) begin
      indices[8*e +: 8] = 8'(190 - e);
    end
    add_index_beat(g, 2'd0, indices, 1'b1, 1'b0, 1'b0);
    wait_idle();
    check_model_registers("widths");
  endtask

  task automatic test_conflict();
    int g;
    logic [511:0] indices;
    cfg_write_register(ADDRESS_MODE, 32'h2);

    // shared words and two-row SEW 8 conflicts
    g = new_group(64, 1'b1);
    for (int e = 0; e < 64; e++) begin
      indices[8*e +: 8] = 8'(8 * (e / 8) + e % 8);
    end
    add_index_beat(g, 2'd0, indices, 1'b0, 1'b0, 1'b1);
    for (int e = 0; e < 64; e++) begin
      indices[8*e +: 8] = 8'((e % 2) * 128 + 8 * (e / 8));
    end
    add_index_beat(g, 2'd0, indices, 1'b0, 1'b0, 1'b0);
    for (int k = 0; k < 10; k++) begin
      add_index_beat(g, 2'd1, conflict_indices(64, 8'hFF), 1'b0, 1'b0, 1'b0);
    end
    add_gather(g, 20, SEW_MIXED, KIND_INSIDE, 0);
    wait_idle();
    check_model_registers("conflicts counted");

    // counters hold while counting is off
    cfg_write_register(ADDRESS_MODE, 32'h0);
    g = new_group(64, 1'b1);
    for (int k = 0; k < 8; k++) begin
      add_index_beat(g, 2'd1, conflict_indices(64, 8'hFF), k == 7, 1'b0, k == 0);
    end
    wait_idle();
    check_model_registers("counting off");
    cfg_write_register(ADDRESS_REPLAY + 6'd3, 32'hA5A5_5A5A);
    check_model_registers("one counter cleared");

    // one slice replays while the others run ahead
    cfg_write_register(ADDRESS_MODE, 32'h2);
    for (int slice = 0; slice < 8; slice += 7) begin
      g = new_group(64, 1'b1);
      for (int k = 0; k < 48; k++) begin
        add_index_beat(g, 2'd1, conflict_indices(64, 8'(1 << slice)), k == 47, 1'b0, k == 0);
      end
    end
    wait_idle();

    // A slow beat in one slice, a fast one, a gap, then fast beats: a slice
    // that ran ahead must pass on a beat that arrives while its merge input
    // is full as soon as the input frees.
    for (int slice = 0; slice < 8; slice++) begin
      for (int gap = 0; gap < 4; gap++) begin
        int taken;
        g = new_group(64, 1'b1);
        wait_group_loaded(g);
        taken = index_accepts;
        add_index_beat(g, 2'd1, conflict_indices(64, 8'(1 << slice)), 1'b0, 1'b0, 1'b1);
        add_index_beat(g, 2'd1, make_indices(64, 2'd1, KIND_CLEAN), 1'b0, 1'b0, 1'b0);
        while (index_accepts < taken + 2) begin
          @(posedge clk);
        end
        wait_cycles(gap);
        for (int k = 0; k < 4; k++) begin
          add_index_beat(g, 2'd1, make_indices(64, 2'd1, KIND_CLEAN), k == 3, 1'b0, 1'b0);
        end
        wait_idle();
      end
    end

    // random conflicts with stalls
    src_stall_percent = 20;
    idx_stall_percent = 20;
    for (int k = 0; k < 6; k++) begin
      g = new_group(1 + random_below(64), 1'b1);
      add_gather(g, 12, SEW_MIXED, KIND_INSIDE, 0);
    end
    wait_idle();
    check_model_registers("random conflicts");
  endtask

  task automatic test_tables();
    int first;
    int second;
    int length;
    logic [1:0] sews [16];
    logic [511:0] beats [16];
    for (int pair = 0; pair < 10; pair++) begin
      first = new_group((pair == 0) ? 64 : 1 + random_below(64), 1'b1);
      second = new_group((pair == 0) ? 7 : 1 + random_below(64), 1'b1);
      length = (pair % 3 == 0) ? 1 : 1 + random_below(16);
      for (int k = 0; k < length; k++) begin
        sews[k] = (pair == 0) ? 2'd3 : pick_sew(SEW_MIXED);
        beats[k] = make_indices(64, sews[k], KIND_CLEAN);
        add_index_beat(first, sews[k], beats[k], k == length - 1, 1'b0, k == 0);
      end
      for (int k = 0; k < length; k++) begin
        add_index_beat(second, sews[k], beats[k], k == length - 1, 1'b0, k == 0);
      end
    end
    wait_idle();
    $display("FIGURE boundary_latency_cycles %0d", max_boundary_latency);
  endtask

  task automatic test_no_last();
    int without_last;
    int after;
    int with_last;
    logic [1:0] sew;
    logic [511:0] indices;
    without_last = new_group(64, 1'b0);
    after = new_group(3, 1'b1);
    wait_group_loaded(after);
    check_register(ADDRESS_GROUP, group_value(2'd2, 2'd2, 1'b0, 1'b0, 64, 3), "group without src_last");
    check_register(ADDRESS_STATUS, 32'h1, "no_last set");

    // the top of the group, its first word and indices past it
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < 8; e++) begin
        indices[64*e +: 64] = 64'(504 + 2 * k + e);
      end
      add_index_beat(without_last, 2'd3, indices, 1'b0, 1'b0, k == 0);
    end
    for (int e = 0; e < 32; e++) begin
      indices[16*e +: 16] = 16'(2040 + e);
    end
    add_index_beat(without_last, 2'd1, indices, 1'b0, 1'b0, 1'b0);
    for (int e = 0; e < 16; e++) begin
      indices[32*e +: 32] = (e < 8) ? 32'(1020 + e) : 32'(e - 8);
    end
    add_index_beat(without_last, 2'd2, indices, 1'b0, 1'b0, 1'b0);
    for (int k = 0; k < 6; k++) begin
      sew = pick_sew(SEW_MIXED);
      add_index_beat(without_last, sew, make_indices(64, sew, KIND_RANDOM), 1'b0, 1'b0, 1'b0);
    end
    add_index_beat(without_last, 2'd0, make_indices(64, 2'd0, KIND_INSIDE), 1'b1, 1'b0, 1'b0);
    add_gather(after, 4, SEW_MIXED, KIND_RANDOM, 0);
    wait_idle();

    // sticky until written with a one
    check_register(ADDRESS_STATUS, 32'h1, "no_last sticky");
    cfg_write_register(ADDRESS_STATUS, 32'h2);
    check_register(ADDRESS_STATUS, 32'h1, "no_last kept by a write of gen_refused");
    cfg_write_register(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STATUS, 32'h0, "no_last cleared");

    // a full group with src_last leaves it clear
    with_last = new_group(64, 1'b1);
    add_gather(with_last, 8, SEW_MIXED, KIND_RANDOM, 0);
    src_stall_percent = 25;
    idx_stall_percent = 25;
    without_last = new_group(64, 1'b0);
    add_gather(without_last, 8, SEW_MIXED, KIND_RANDOM, 0);
    wait_idle();
    check_register(ADDRESS_STATUS, status_model, "second group without src_last");
  endtask

  task automatic test_refused();
    int g;
    logic [31:0] value;
    logic seen_clear;
    int write_ack;
    logic seen_set;
    logic [511:0] indices;

    // refused beats keep their place, and a refused last beat releases
    g = new_group(8, 1'b1);
    add_index_beat(g, 2'd3, make_indices(8, 2'd3, KIND_INSIDE), 1'b0, 1'b0, 1'b1);
    add_index_beat(g, 2'd0, make_indices(8, 2'd0, KIND_INSIDE), 1'b0, 1'b1, 1'b0);
    add_index_beat(g, 2'd2, make_indices(8, 2'd2, KIND_INSIDE), 1'b0, 1'b0, 1'b0);
    add_index_beat(g, 2'd1, make_indices(8, 2'd1, KIND_INSIDE), 1'b1, 1'b1, 1'b0);
    g = new_group(5, 1'b1);
    add_gather(g, 3, SEW_MIXED, KIND_INSIDE, 0);
    g = new_group(2, 1'b1);
    add_index_beat(g, 2'd3, make_indices(2, 2'd3, KIND_INSIDE), 1'b1, 1'b1, 1'b1);
    g = new_group(9, 1'b1);
    add_gather(g, 2, SEW_MIXED, KIND_RANDOM, 0);
    wait_idle();
    check_register(ADDRESS_STATUS, 32'h2, "gen_refused set");
    cfg_write_register(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STATUS, 32'h2, "gen_refused kept by a write of no_last");
    cfg_write_register(ADDRESS_STATUS, 32'h2);
    check_register(ADDRESS_STATUS, 32'h0, "gen_refused cleared");

    // A refused beat is swept across the clearing write one clk cycle at a
    // time, so that one step meets the write on its edge. The ports cannot
    // tell which edge that was, so we check only that a beat taken after
    // cfg_ack leaves the bit set, and that the sweep saw both outcomes.
    g = new_group(16, 1'b1);
    add_index_beat(g, 2'd3, make_indices(16, 2'd3, KIND_INSIDE), 1'b0, 1'b0, 1'b1);
    wait_idle();
    seen_clear = 1'b0;
    seen_set = 1'b0;
    for (int offset = 0; offset < 40; offset++) begin
      indices = make_indices(16, 2'd0, KIND_RANDOM);
      fork
        cfg_write_register(ADDRESS_STATUS, 32'h2);
        begin
          wait (cfg_req === 1'b1);
          wait_cycles(offset);
          add_index_beat(g, 2'd0, indices, 1'b0, 1'b1, 1'b0);
        end
      join
      write_ack = last_ack_cycle;
      wait_idle();
      cfg_read_register(ADDRESS_STATUS, value);
      if (value[1]) begin
        seen_set = 1'b1;
      end else begin
        seen_clear = 1'b1;
        if (last_generated_accept > write_ack) begin
          $display("ERROR: cycle %0d gen_refused lost for a beat %0d cycles after the clearing request", cycle,
                   offset);
          report_error();
        end
      end
    end
    if (!seen_clear || !seen_set) begin
      $display("ERROR: the sweep did not cross the clearing write (clear %b set %b)", seen_clear, seen_set);
      report_error();
    end
    add_index_beat(g, 2'd2, make_indices(16, 2'd2, KIND_RANDOM), 1'b1, 1'b0, 1'b0);
    wait_idle();
    status_model[1] = 1'b1;
    check_register(ADDRESS_STATUS, 32'h2, "gen_refused after sweep");
  endtask

  task automatic test_registers();
    logic [5:0] unmapped [8] = '{6'h04, 6'h05, 6'h06, 6'h07, 6'h10, 6'h1F, 6'h20, 6'h3F};
    int first;
    int second;
    int third;
    int fourth;
    source_beat_t beat;
    source_beat_t held_beats [$];

    check_register(ADDRESS_ID, ID_VALUE, "ID");
    cfg_write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID after a write");
    cfg_write_register(ADDRESS_MODE, 32'hFFFF_FFFF);
    check_register(ADDRESS_MODE, 32'h3, "MODE bits");
    cfg_write_register(ADDRESS_MODE, 32'h0);
    check_register(ADDRESS_MODE, 32'h0, "MODE clear");
    cfg_write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_register(ADDRESS_GROUP, 32'h0, "GROUP after reset");
    cfg_write_register(ADDRESS_GROUP, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      cfg_write_register(unmapped[k], 32'hFFFF_FFFF);
      check_register(unmapped[k], 32'h0, "unmapped address");
    end
    check_model_registers("after unmapped writes");
    check_register(ADDRESS_GROUP, 32'h0, "GROUP after a write");

    // loaded halves
    first = new_group(64, 1'b1);
    wait_group_loaded(first);
    check_register(ADDRESS_GROUP, group_value(2'd2, 2'd0, 1'b1, 1'b0, 64, 0), "first group loaded");
    second = new_group(3, 1'b1);
    wait_group_loaded(second);
    check_register(ADDRESS_GROUP, group_value(2'd2, 2'd2, 1'b0, 1'b0, 64, 3), "both halves loaded");

    // draining: the last beat of a gather that replays four times a beat
    for (int k = 0; k < 40; k++) begin
      add_index_beat(first, 2'd1, conflict_indices(64, 8'hFF), k == 39, 1'b0, k == 0);
    end
    wait_gather_closed(first);
    check_register(ADDRESS_GROUP, group_value(2'd3, 2'd2, 1'b0, 1'b1, 64, 3), "first half draining");
    wait_idle();
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd2, 1'b0, 1'b1, 0, 3), "first half released");

    // loading: half a group, then the rest
    third = group_count;
    group_count++;
    group_beats[third] = 4;
    for (int k = 0; k < 64; k++) begin
      group_data[third][k] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int word = 0; word < 8; word++) begin
        group_data[third][k][64*word +: 64] = next_random();
      end
    end
    for (int k = 0; k < 4; k++) begin
      beat.data = group_data[third][k];
      beat.last = k == 3;
      beat.closes = k == 3;
      beat.group = third;
      beat.beat = k;
      held_beats.push_back(beat);
    end
    for (int k = 0; k < 2; k++) begin
      source_queue.push_back(held_beats.pop_front());
    end
    wait_idle();
    check_register(ADDRESS_GROUP, group_value(2'd1, 2'd2, 1'b0, 1'b1, 2, 3), "first half loading");
    for (int k = 2; k < 4; k++) begin
      source_queue.push_back(held_beats.pop_front());
    end
    wait_group_loaded(third);
    check_register(ADDRESS_GROUP, group_value(2'd2, 2'd2, 1'b1, 1'b1, 4, 3), "both halves loaded again");

    // a group offered to full halves waits
    fourth = new_group(5, 1'b1);
    wait_cycles(200);
    if (group_first_edge[fourth] != 0 || group_loaded[fourth]) begin
      $display("ERROR: cycle %0d a group was taken while both halves were full", cycle);
      report_error();
    end

    // gathers with the clock gates held open
    cfg_write_register(ADDRESS_MODE, 32'h1);
    add_gather(second, 5, SEW_MIXED, KIND_RANDOM, 0);
    add_gather(third, 5, SEW_MIXED, KIND_RANDOM, 0);
    add_gather(fourth, 5, SEW_MIXED, KIND_RANDOM, 0);
    wait_idle();
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'b0, 1'b0, 0, 0), "both halves empty");
    check_model_registers("gates open");

    // counting, and a write to one counter
    cfg_write_register(ADDRESS_MODE, 32'h3);
    first = new_group(32, 1'b1);
    for (int k = 0; k < 12; k++) begin
      add_index_beat(first, 2'd1, conflict_indices(32, 8'hFF), k == 11, 1'b0, k == 0);
    end
    wait_idle();
    check_model_registers("counted with gates open");
    cfg_write_register(ADDRESS_REPLAY + 6'd5, 32'h0000_1234);
    check_model_registers("counter 5 cleared");
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'b1, 1'b1, 0, 0), "pointers after five groups");
  endtask

  task automatic test_reset_clk();
    int g;
    int release_edge;
    logic [31:0] value;
    cfg_write_register(ADDRESS_MODE, 32'h3);
    src_stall_percent = 15;
    idx_stall_percent = 15;
    for (int k = 0; k < 6; k++) begin
      g = new_group(8 + random_below(57), 1'b1);
      add_gather(g, 30, SEW_MIXED, KIND_INSIDE, 5);
    end
    wait_cycles(180);

    // a read in flight returns zero
    fork
      begin
        cfg_transfer(1'b0, ADDRESS_ID, 32'd0, value, 40);
        if (value !== 32'd0) begin
          $display("ERROR: cycle %0d read in flight across rst_n returned %h", cycle, value);
          report_error();
        end
      end
      begin
        wait (cfg_req === 1'b1);
        pulse_clk_reset(release_edge, 6, 4);
      end
    join

    // the first cycle after the reset
    fork
      begin
        cfg_transfer(1'b0, ADDRESS_MODE, 32'd0, value, 40);
        if (value !== 32'd0) begin
          $display("ERROR: cycle %0d MODE reads %h after rst_n", cycle, value);
          report_error();
        end
      end
      begin
        wait_cycles(8);
        if (first_source_after_reset < 0 || first_source_after_reset - release_edge > 4) begin
          $display("ERROR: source beat offered at the rst_n edge not taken within four cycles (%0d)",
                   first_source_after_reset - release_edge);
          report_error();
        end
      end
    join
    wait_idle();
    check_model_registers("after rst_n");
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'b1, 1'b1, 0, 0), "GROUP after rst_n");

    // a write in flight is lost
    src_stall_percent = 0;
    idx_stall_percent = 0;
    for (int k = 0; k < 3; k++) begin
      g = new_group(64, 1'b1);
      add_gather(g, 40, SEW_MIXED, KIND_INSIDE, 0);
    end
    wait_cycles(100);
    fork
      cfg_transfer(1'b1, ADDRESS_MODE, 32'h3, value, 40);
      begin
        wait (cfg_req === 1'b1);
        pulse_clk_reset(release_edge, 64, 10);
      end
    join
    check_register(ADDRESS_MODE, 32'h0, "MODE after a write lost in reset");
    wait_idle();
    cfg_write_register(ADDRESS_MODE, 32'h2);
    check_register(ADDRESS_MODE, 32'h2, "MODE written after rst_n");
    check_model_registers("after the second rst_n");

    // a request raised after rst_n falls is new, from the first cfg_clk
    // cycle on: it waits for the end of the reset and is then served
    for (int k = 0; k < 2; k++) begin
      @(posedge cfg_clk);
      #2.0;
      fork
        clk_reset_pulse(40.0);
        cfg_transfer(1'(k == 0), (k == 0) ? ADDRESS_MODE : ADDRESS_ID, 32'h1, value, 40);
      join
      wait_idle();
      if (k == 0) begin
        mode_model = 32'h1;
        check_register(ADDRESS_MODE, 32'h1, "MODE written in the first cfg_clk cycle after rst_n fell");
      end else if (value[31:16] !== 16'h5650) begin
        $display("ERROR: cycle %0d ID read raised in the first cfg_clk cycle after rst_n fell returned %h", cycle,
                 value);
        report_error();
      end
    end
  endtask

  task automatic test_reset_cfg();
    int g;
    logic [31:0] value;
    cfg_write_register(ADDRESS_MODE, 32'h3);
    src_stall_percent = 10;
    idx_stall_percent = 10;
    for (int k = 0; k < 8; k++) begin
      g = new_group(16 + random_below(49), 1'b1);
      add_gather(g, 40, SEW_MIXED, KIND_INSIDE, 3);
    end
    wait_cycles(150);

    // a request in flight, the master reset with the port
    @(posedge cfg_clk);
    cfg_write <= 1'b0;
    cfg_addr <= ADDRESS_STATUS;
    cfg_req <= 1'b1;
    @(posedge cfg_clk);
    #2.0;
    cfg_reset_window = 1'b1;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #30.0;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    cfg_raise(1'b0, ADDRESS_MODE, 32'd0);
    cfg_complete(ADDRESS_MODE, value, 16);
    if (value !== 32'h3) begin
      $display("ERROR: cycle %0d MODE reads %h in the first cycle after cfg_rst_n", cycle, value);
      report_error();
    end
    cfg_reset_window = 1'b0;

    // a request held high through the reset is served as a new one
    @(posedge cfg_clk);
    cfg_write <= 1'b0;
    cfg_addr <= ADDRESS_ID;
    cfg_req <= 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #2.0;
    cfg_reset_window = 1'b1;
    cfg_rst_n = 1'b0;
    #30.0;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (40) begin
      @(posedge cfg_clk);
      if (cfg_rst_n && cfg_ack === 1'b1) begin
        break;
      end
    end
    if (cfg_ack !== 1'b1 || (cfg_rdata & 32'hFFFF_00FF) !== (ID_VALUE & 32'hFFFF_00FF)) begin
      $display("ERROR: cycle %0d request held through cfg_rst_n: ack %b data %h", cycle, cfg_ack, cfg_rdata);
      report_error();
    end
    cfg_req <= 1'b0;
    repeat (16) @(posedge cfg_clk);
    cfg_reset_window = 1'b0;
    if (cfg_ack !== 1'b0) begin
      $display("ERROR: cycle %0d cfg_ack stays high after cfg_rst_n", cycle);
      report_error();
    end

    // a write raised and lowered inside the reset is not served
    @(posedge cfg_clk);
    #2.0;
    cfg_reset_window = 1'b1;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    cfg_raise(1'b1, ADDRESS_MODE, 32'h1);
    repeat (3) @(posedge cfg_clk);
    cfg_req <= 1'b0;
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (4) @(posedge cfg_clk);
    cfg_reset_window = 1'b0;
    check_register(ADDRESS_MODE, mode_model, "MODE after a write raised and lowered inside cfg_rst_n");

    // gathers and the clk registers went on
    wait_idle();
    check_model_registers("after cfg_rst_n");
  endtask

  // SEW 16 indices that put slice 0's four elements on four rows of bank 0
  // of a 16-beat group, and every other element on word 0
  function automatic logic [511:0] slow_slice0_indices(input int step);
    logic [511:0] indices;
    indices = '0;
    for (int e = 0; e < 32; e++) begin
      if (e < 4) begin
        indices = set_index(indices, 2'd1, e, 64'(64 * ((step + 2 * e) % 8) + e));
      end else begin
        indices = set_index(indices, 2'd1, e, 64'(e % 4));
      end
    end
    return indices;
  endfunction

  function automatic logic [511:0] same_indices(input logic [1:0] sew, input logic [63:0] index);
    logic [511:0] indices;
    indices = '0;
    for (int e = 0; e < (64 >> sew); e++) begin
      indices = set_index(indices, sew, e, index);
    end
    return indices;
  endfunction

  // The five counterexamples of the protocol models, at the ports
  task automatic test_models();
    int a;
    int b;
    int c;
    int d;
    int g;
    int span;

    // next gather dealt to the old group, index stream ahead of its group
    a = new_group(1, 1'b1, 4'hA);
    b = new_group(2, 1'b1, 4'hB, 1'b1);
    add_index_beat(a, 2'd3, same_indices(2'd3, 64'd0), 1'b1, 1'b0, 1'b1);
    add_index_beat(b, 2'd3, same_indices(2'd3, 64'd8), 1'b1, 1'b0, 1'b1);
    wait_gather_closed(a);
    wait_cycles(10);
    release_held();
    wait_idle();

    // the same with both groups loaded back to back
    a = new_group(1, 1'b1, 4'hA);
    b = new_group(2, 1'b1, 4'hB);
    add_index_beat(a, 2'd3, same_indices(2'd3, 64'd0), 1'b1, 1'b0, 1'b1);
    add_index_beat(b, 2'd3, same_indices(2'd3, 64'd8), 1'b1, 1'b0, 1'b1);
    wait_idle();

    // Slice 0 replays A's gather while slices 1 to 7 release both halves, so
    // that a release of B is never filed against A.
    cfg_write_register(ADDRESS_MODE, 32'h2);
    a = new_group(16, 1'b1, 4'hA);
    b = new_group(1, 1'b1, 4'hB);
    c = new_group(1, 1'b1, 4'hC);
    d = new_group(1, 1'b1, 4'hD);
    for (int k = 0; k < 6; k++) begin
      add_index_beat(a, 2'd1, slow_slice0_indices(k), k == 5, 1'b0, k == 0);
    end
    add_index_beat(b, 2'd1, same_indices(2'd1, 64'd0), 1'b1, 1'b0, 1'b1);
    add_index_beat(c, 2'd3, same_indices(2'd3, 64'd0), 1'b1, 1'b0, 1'b1);
    add_index_beat(d, 2'd2, same_indices(2'd2, 64'd1), 1'b1, 1'b0, 1'b1);
    wait_idle();
    check_model_registers("release pointer");
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'(groups_loaded % 2), 1'(gathers_closed % 2), 0, 0),
                   "both halves released");

    // slices 1 to 7 run ahead of slice 0 and fill their buffers
    g = new_group(16, 1'b1, 4'hE);
    for (int k = 0; k < 20; k++) begin
      add_index_beat(g, 2'd1, slow_slice0_indices(k), k == 19, 1'b0, k == 0);
    end
    wait_idle();
    check_model_registers("room gate");

    // first beat of a gather on the cycle after its group, in both halves
    for (int half = 0; half < 2; half++) begin
      g = new_group(64, 1'b1, 4'h9 + half);
      add_index_beat(g, 2'd3, same_indices(2'd3, 64'd511), 1'b1, 1'b0, 1'b1);
      wait_idle();
      if (gather_first_edge[g] - group_last_edge[g] != 2) begin
        $display("ERROR: cycle %0d gather %0d started %0d edges after its group, not 2", cycle, g,
                 gather_first_edge[g] - group_last_edge[g]);
        report_error();
      end
      if (gather_first_result[g] - gather_first_edge[g] != 8) begin
        $display("ERROR: cycle %0d gather %0d right after its group: result after edge E+%0d, not E+8", cycle, g,
                 gather_first_result[g] - gather_first_edge[g]);
        report_error();
      end
    end

    // full rate: a conflict-free gather longer than its group
    g = new_group(64, 1'b1, 4'hF);
    add_gather(g, 72, SEW_MIXED, KIND_CLEAN, 0);
    wait_idle();
    span = gather_last_edge[g] - gather_first_edge[g] + 1;
    if (span != 72) begin
      $display("ERROR: cycle %0d 72 conflict-free index beats taken over %0d edges", cycle, span);
      report_error();
    end
    span = gather_last_result[g] - gather_first_result[g] + 1;
    if (span != 72) begin
      $display("ERROR: cycle %0d 72 conflict-free results presented over %0d cycles", cycle, span);
      report_error();
    end
  endtask

  task automatic test_random();
    int g;
    int length;
    cfg_write_register(ADDRESS_MODE, 32'h2);
    for (int k = 0; k < 30; k++) begin
      if (random_below(8) == 0) begin
        g = new_group(64, 1'b0);
      end else begin
        g = new_group(1 + random_below(64), 1'b1);
      end
      length = 1 + random_below(24);
      add_gather(g, length, SEW_MIXED, random_below(3), 4);
    end
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          src_stall_percent = random_below(60);
          idx_stall_percent = random_below(60);
          cfg_write_register(ADDRESS_MODE, {30'd0, 1'b1, k[0]});
          check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID under traffic");
          wait_cycles(random_below(200));
        end
      end
    join
    wait_idle();
    check_model_registers("random");
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'(groups_loaded % 2), 1'(gathers_closed % 2), 0, 0),
                   "GROUP after random traffic");
  endtask

  // acknowledges at the last reset of each domain
  int clk_epoch_acks = 0;
  int cfg_epoch_acks = 0;

  function automatic void check_acks(input string what);
    if (cfg_acks != cfg_requests) begin
      $display("ERROR: cycle %0d %s: %0d acknowledges for %0d requests", cycle, what, cfg_acks, cfg_requests);
      report_error();
    end
  endfunction

  // Complete one or two transfers so that the count since `epoch` is odd,
  // the last of them a write.
  task automatic odd_ending_in_write(input int epoch, input logic [5:0] address, input logic [31:0] value);
    if ((cfg_acks - epoch) % 2 != 0) begin
      check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID");
    end
    cfg_write_register(address, value);
  endtask

  // a write of MODE waiting on the bus with cfg_req low
  task automatic park_write(input logic [31:0] value);
    @(posedge cfg_clk);
    cfg_write <= 1'b1;
    cfg_addr <= ADDRESS_MODE;
    cfg_wdata <= value;
  endtask

  // Hold rst_n low for length_ns from now. Traffic stops at once and is
  // offered again from the moment rst_n rises. What was queued or in flight
  // is forgotten, as the unit drops it.
  task automatic clk_reset_pulse(input real length_ns);
    realtime start;
    start = $realtime;
    rst_n = 1'b0;
    traffic_hold = 1'b1;
    @(posedge clk);
    #0.1;
    forget_traffic();
    wait_cycles(2);
    clk_reset_check = 1'b1;
    #(length_ns - ($realtime - start));
    clk_reset_check = 1'b0;
    rst_n = 1'b1;
    traffic_hold = 1'b0;
    last_progress = cycle;
  endtask

  // cfg_rst_n alone, offset_ns after a cfg_clk edge, with the port idle and
  // a write of parked_value on the bus. With on_edge the reset ends on the
  // first cfg_clk edge after length_ns and the read of MODE is raised on
  // that edge. Otherwise it ends after exactly length_ns and the read is
  // raised on the first edge after `gap` idle cycles.
  // With clear_counter the last transfer before the reset clears REPLAY0
  // and replays are counted after it, so that a second service of that
  // transfer shows as a low count.
  task automatic cfg_reset_idle(input real offset_ns, input real length_ns, input logic on_edge, input int gap,
                                input logic clear_counter, input logic [31:0] mode_value,
                                input logic [31:0] parked_value);
    realtime start;
    logic [31:0] value;
    string what;
    int g;
    what = $sformatf("cfg_rst_n from +%0.1f ns for %0.1f ns", offset_ns, length_ns);
    // The clear is written with the unit idle, because the model counts a
    // beat's replays when the beat is taken and the unit when it is picked.
    if (clear_counter) begin
      cfg_write_register(ADDRESS_MODE, mode_value);
      wait_idle();
      odd_ending_in_write(clk_epoch_acks, ADDRESS_REPLAY, 32'd0);
      g = new_group(16, 1'b1);
      for (int k = 0; k < 4; k++) begin
        add_index_beat(g, 2'd1, conflict_indices(16, 8'hFF), k == 3, 1'b0, k == 0);
      end
      wait_idle();
    end else begin
      odd_ending_in_write(clk_epoch_acks, ADDRESS_MODE, mode_value);
    end
    park_write(parked_value);

    @(posedge cfg_clk);
    #(offset_ns);
    start = $realtime;
    cfg_reset_window = 1'b1;
    cfg_rst_n = 1'b0;
    if (on_edge) begin
      do begin
        @(posedge cfg_clk);
      end while ($realtime - start < length_ns);
      cfg_rst_n <= 1'b1;
    end else begin
      #(length_ns);
      cfg_rst_n = 1'b1;
      repeat (gap + 1) @(posedge cfg_clk);
    end
    cfg_epoch_acks = cfg_acks;

    cfg_raise(1'b0, ADDRESS_MODE, 32'd0);
    cfg_complete(ADDRESS_MODE, value, 16);
    cfg_reset_window = 1'b0;
    if (value !== mode_value) begin
      $display("ERROR: cycle %0d %s: MODE reads %h, expected %h (%h was parked)", cycle, what, value, mode_value,
               parked_value);
      report_error();
    end
    check_acks(what);
    if (clear_counter) begin
      check_register(ADDRESS_REPLAY, {16'd0, replay_model[0]}, {what, ", REPLAY0 counted after its clear"});
    end
  endtask

  // rst_n alone, offset_ns after a cfg_clk edge, with the port idle, a write
  // of parked_value on the bus, STATUS and the counters set and gathers
  // running. odd_since_cfg counts the transfers since the last cfg_rst_n
  // rather than since the last rst_n.
  task automatic clk_reset_idle(input real offset_ns, input real length_ns, input int gap, input logic odd_since_cfg,
                                input logic full_check, input logic [31:0] mode_value,
                                input logic [31:0] parked_value);
    int g;
    logic [31:0] value;
    string what;
    what = $sformatf("rst_n from +%0.1f ns for %0.1f ns", offset_ns, length_ns);

    // STATUS and the counters set
    cfg_write_register(ADDRESS_MODE, mode_value);
    g = new_group(64, 1'b0);
    for (int k = 0; k < 3; k++) begin
      add_index_beat(g, 2'd1, conflict_indices(64, 8'hFF), 1'b0, 1'b0, k == 0);
    end
    add_index_beat(g, 2'd2, make_indices(64, 2'd2, KIND_INSIDE), 1'b1, 1'b1, 1'b0);
    wait_idle();
    check_register(ADDRESS_STATUS, 32'h3, {what, ", STATUS before"});
    check_register(ADDRESS_REPLAY, {16'd0, replay_model[0]}, {what, ", REPLAY0 before"});

    // gathers in flight, then the reset
    src_stall_percent = 20;
    idx_stall_percent = 20;
    g = new_group(64, 1'b1);
    add_gather(g, 64, SEW_MIXED, KIND_INSIDE, 0);
    odd_ending_in_write(odd_since_cfg ? cfg_epoch_acks : clk_epoch_acks, ADDRESS_MODE, mode_value);
    park_write(parked_value);
    @(posedge cfg_clk);
    #(offset_ns);
    clk_reset_pulse(length_ns);
    clk_epoch_acks = cfg_acks;
    src_stall_percent = 0;
    idx_stall_percent = 0;

    // the first request after it
    repeat (gap + 1) @(posedge cfg_clk);
    cfg_raise(1'b0, ADDRESS_MODE, 32'd0);
    cfg_complete(ADDRESS_MODE, value, 40);
    if (value !== 32'd0) begin
      $display("ERROR: cycle %0d %s: MODE reads %h, expected the reset value (%h written, %h parked)", cycle, what,
               value, mode_value, parked_value);
      report_error();
    end
    check_acks(what);
    if (full_check) begin
      check_model_registers(what);
    end else begin
      check_register(ADDRESS_STATUS, 32'h0, what);
      check_register(ADDRESS_REPLAY, 32'h0, what);
    end
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'b0, 1'b0, 0, 0), what);
  endtask

  // rst_n alone, delay_ns after a request rises that follows an odd number
  // of transfers. The transfer completes once: a write does not outlive the
  // reset, and a read returns zero, or MODE's value from before the reset
  // when the clk side answered it first. A request raised while rst_n is
  // still low waits.
  task automatic clk_reset_in_flight(input logic write, input real delay_ns, input real length_ns,
                                     input logic [31:0] mode_value, input logic [31:0] other_value);
    logic [31:0] value;
    string kind;
    string what;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    what = $sformatf("rst_n %0.1f ns after a %s request, for %0.1f ns", delay_ns, kind, length_ns);
    odd_ending_in_write(clk_epoch_acks, ADDRESS_MODE, mode_value);
    fork
      begin
        cfg_transfer(write, ADDRESS_MODE, other_value, value, 40);
        if (!write && value !== 32'd0 && value !== mode_value) begin
          $display("ERROR: cycle %0d %s: the read returned %h", cycle, what, value);
          report_error();
        end
        clk_epoch_acks = cfg_acks;
        if (rst_n === 1'b0) begin
          @(posedge cfg_clk);
          cfg_raise(1'b0, ADDRESS_MODE, 32'd0);
          while (rst_n === 1'b0) begin
            @(posedge cfg_clk);
            if (cfg_ack === 1'b1) begin
              $display("ERROR: cycle %0d %s: a request raised in reset was served before rst_n rose", cycle, what);
              report_error();
            end
          end
          cfg_complete(ADDRESS_MODE, value, 40);
          if (value !== 32'd0) begin
            $display("ERROR: cycle %0d %s: a read raised in reset returned %h", cycle, what, value);
            report_error();
          end
        end
      end
      begin
        wait (cfg_req === 1'b1);
        #(delay_ns);
        clk_reset_pulse(length_ns);
      end
    join
    check_register(ADDRESS_MODE, 32'h0, what);
    check_acks(what);
  endtask

  task automatic test_reset_odd();
    real offsets [3] = '{0.5, 5.0, 9.5};
    int g;
    ack_watch = 1'b1;
    check_acks("after reset");

    // cfg_rst_n alone, for the shortest allowed time and longer
    // The first reset follows a clear of REPLAY0, because a second service
    // of a MODE write would not show, and it would leave the toggles of such
    // a design one transfer apart from our count for every later reset.
    cfg_write_register(ADDRESS_MODE, 32'h2);
    src_stall_percent = 10;
    idx_stall_percent = 10;
    for (int k = 0; k < 3; k++) begin
      for (int hold = 0; hold < 2; hold++) begin
        g = new_group(16 + random_below(49), 1'b1);
        add_gather(g, 24, SEW_MIXED, KIND_INSIDE, 3);
        cfg_reset_idle(offsets[k], hold ? 200.0 : 20.0, 1'b0, 0, 1'(hold == 0), 32'(2 + hold), 32'h1);
      end
    end
    cfg_reset_idle(9.5, 20.0, 1'b1, 0, 1'b0, 32'h3, 32'h1);
    cfg_reset_idle(0.5, 20.0, 1'b0, 8, 1'b1, 32'h2, 32'h1);
    wait_idle();
    check_model_registers("after cfg_rst_n alone");

    // rst_n alone with the port idle
    for (int k = 0; k < 3; k++) begin
      for (int hold = 0; hold < 2; hold++) begin
        clk_reset_idle(offsets[k], hold ? 150.0 : 30.0, (k == 2 && hold == 0) ? 8 : 0, 1'((k + hold) % 2),
                       k == 0, 32'(2 + hold), 32'h1);
      end
    end

    // rst_n alone with a transfer in flight
    for (int step = 0; step < 4; step++) begin
      clk_reset_in_flight(1'b1, 10.0 * step + 0.3, 30.0, 32'h2, 32'h1);
    end
    for (int step = 0; step < 4; step++) begin
      clk_reset_in_flight(1'b0, 10.0 * step + 0.3, 30.0, 32'h2, 32'h1);
    end
    clk_reset_in_flight(1'b1, 10.3, 150.0, 32'h3, 32'h1);
    clk_reset_in_flight(1'b1, 30.3, 150.0, 32'h3, 32'h1);
    clk_reset_in_flight(1'b0, 0.3, 150.0, 32'h3, 32'h1);

    // the unit works on
    g = new_group(32, 1'b1);
    add_gather(g, 16, SEW_MIXED, KIND_RANDOM, 0);
    wait_idle();
    check_model_registers("after the resets");
    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'b1, 1'b1, 0, 0), "GROUP after the resets");
    check_acks("after the resets");
    ack_watch = 1'b0;
  endtask

  // SEW 16: the four elements of every slice read rows 0 to 3 of bank 0.
  // SEW 8: the lanes of every slice alternate between rows 0 and 1 of bank
  // 0. Lanes are served lowest first, so with `descending` the last pick
  // reads row 0, the row that the next group's first beat writes.
  function automatic logic [511:0] replay_indices(input logic [1:0] sew, input logic descending);
    logic [511:0] indices;
    int row;
    indices = '0;
    if (sew == 2'd1) begin
      for (int e = 0; e < 32; e++) begin
        row = descending ? 3 - e % 4 : e % 4;
        indices = set_index(indices, 2'd1, e, 64'(64 * row + (e / 4) % 4));
      end
    end else begin
      for (int e = 0; e < 64; e++) begin
        row = ((e % 2 == 0) == descending) ? 1 : 0;
        indices = set_index(indices, 2'd0, e, 64'(128 * row + e % 8));
      end
    end
    return indices;
  endfunction

  // Groups A and B fill both halves and C waits on the source bus for A's
  // half. A's gather has `length` beats and the replaying sets at `place`,
  // then B's and C's gathers follow at once.
  task automatic release_case(input logic [1:0] sew, input int length, input int place, input logic descending);
    int first;
    int second;
    int third;
    int half;
    logic replays;
    string where;
    string order;
    half = groups_loaded % 2;
    first = new_group(8, 1'b1, 4'hA);
    second = new_group(8, 1'b1, 4'hB);
    third = new_group(16, 1'b1, 4'hC);
    wait_group_loaded(second);
    if (group_first_edge[third] != 0) begin
      $display("ERROR: cycle %0d group C taken while both halves were full", cycle);
      report_error();
    end

    for (int k = 0; k < length; k++) begin
      case (place)
        PLACE_LAST: replays = k == length - 1;
        PLACE_EVERY: replays = 1'b1;
        default: replays = k == length - 2;
      endcase
      add_index_beat(first, sew, replays ? replay_indices(sew, descending) : make_indices(8, sew, KIND_CLEAN),
                     k == length - 1, 1'b0, k == 0);
    end
    add_gather(second, 2, sew, KIND_CLEAN, 0);
    add_gather(third, 4, sew, KIND_INSIDE, 0);
    wait_idle();

    case (place)
      PLACE_LAST: where = "the last beat";
      PLACE_EVERY: where = "every beat";
      default: where = "the beat before the last";
    endcase
    order = "up";
    if (descending) begin
      order = "down";
    end
    $display("release_replay SEW %0d, %0d-beat gather, replays on %s, rows %s, A in half %0d: C's first beat taken %0d cycles after A's last result, %0d after A's last index beat",
             8 << sew, length, where, order, half,
             group_first_edge[third] - gather_last_result[first], group_first_edge[third] - gather_last_edge[first]);
  endtask

  task automatic test_release_replay();
    cfg_write_register(ADDRESS_MODE, 32'h2);

    // 21 groups a pass, so that A takes half 0 and then half 1
    for (int pass = 0; pass < 2; pass++) begin
      release_case(2'd1, 1, PLACE_LAST, 1'b0);
      release_case(2'd1, 1, PLACE_LAST, 1'b1);
      release_case(2'd1, 8, PLACE_LAST, 1'b1);
      release_case(2'd1, 8, PLACE_EVERY, 1'b1);
      release_case(2'd1, 8, PLACE_BEFORE_LAST, 1'b1);
      release_case(2'd0, 1, PLACE_LAST, 1'b1);
      release_case(2'd0, 8, PLACE_LAST, 1'b1);
    end
    check_model_registers("release_replay");
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("verbose=%d", verbose)) begin
    end
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int k = 0; k < 8; k++) begin
      void'(next_random());
    end
    $display("test %s seed %0d", test_name, seed);
    reset_both();
    case (test_name)
      "workload": test_workload();
      "sew": test_sew();
      "conflict": test_conflict();
      "tables": test_tables();
      "no_last": test_no_last();
      "refused": test_refused();
      "registers": test_registers();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "random": test_random();
      "models": test_models();
      "reset_odd": test_reset_odd();
      "release_replay": test_release_replay();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        report_error();
      end
    endcase
    wait_cycles(20);
    $display("results %0d, cycles %0d, errors %0d", results_seen, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
