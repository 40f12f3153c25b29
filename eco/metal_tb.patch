Testbench change of the base made in metal (ID revision 0x02): ID reads
0x5650_1802, the model keeps each REPLAY register's lost flag, and the runs
+test=lost and +test=lost_write check the flag (Interface of vperm,
"Registers", "Revisions" and "Where requests meet"). Apply it with
eco/metal_rtl.patch to a copy of rtl/ and tb/, patch -p1 in the copy, as
make final-src does with the final revision's patches. Rewrite it from an
edited copy with eco/rediff.sh tb COPY metal_tb.

diff -ruN -x '*.orig' -x '*.rej' a/tb/vperm_ref.sv b/tb/vperm_ref.sv
--- a/tb/vperm_ref.sv
+++ b/tb/vperm_ref.sv
@@ -1,7 +1,7 @@
 // Reference model of the gather, the replay count and the registers
 package vperm_ref;
 
-  localparam logic [31:0] ID_VALUE = 32'h5650_1800;
+  localparam logic [31:0] ID_VALUE = 32'h5650_1802;
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_MODE = 6'h01;
@@ -150,6 +150,11 @@
     return (total > 16'hFFFF) ? 16'hFFFF : 16'(total);
   endfunction
 
+  // A replay cycle that finds its counter at 0xFFFF sets the lost flag.
+  function automatic logic replay_overflows(input logic [15:0] count, input int amount);
+    return int'(count) + amount > 65535;
+  endfunction
+
   // registers
   function automatic logic [31:0] mode_written(input logic [31:0] write_data);
     return {30'd0, write_data[1:0]};
diff -ruN -x '*.orig' -x '*.rej' a/tb/vperm_tb.sv b/tb/vperm_tb.sv
--- a/tb/vperm_tb.sv
+++ b/tb/vperm_tb.sv
@@ -88,6 +88,7 @@
   logic cfg_reset_window = 1'b0;
   int src_stall_percent = 0;
   int idx_stall_percent = 0;
+  int watchdog_cycles = WATCHDOG_CYCLES;
 
   // Our own generator keeps the stimulus the same in every simulator.
   logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
@@ -141,7 +142,7 @@
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
-    if (cycle > WATCHDOG_CYCLES) begin
+    if (cycle > watchdog_cycles) begin
       $display("ERROR: watchdog at cycle %0d", cycle);
       $display("BENCH FAIL");
       $finish;
@@ -202,6 +203,7 @@
   logic [31:0] mode_model = '0;
   logic [31:0] status_model = '0;
   logic [15:0] replay_model [8];
+  logic replay_lost [8];
   int groups_loaded = 0;
   int gathers_closed = 0;
 
@@ -232,6 +234,7 @@
     end
     for (int s = 0; s < 8; s++) begin
       replay_model[s] = '0;
+      replay_lost[s] = 1'b0;
     end
   end
 
@@ -330,6 +333,7 @@
     end
     if (mode_model[1]) begin
       for (int s = 0; s < 8; s++) begin
+        replay_lost[s] = replay_lost[s] || replay_overflows(replay_model[s], int'(beat.replays[s]));
         replay_model[s] = replay_add(replay_model[s], int'(beat.replays[s]));
       end
     end
@@ -527,6 +531,7 @@
       status_model = status_written(status_model, write_data);
     end else if (address >= ADDRESS_REPLAY && address < ADDRESS_REPLAY + 6'd8) begin
       replay_model[address - ADDRESS_REPLAY] = '0;
+      replay_lost[address - ADDRESS_REPLAY] = 1'b0;
     end
   endtask
 
@@ -553,11 +558,15 @@
     end
   endtask
 
+  function automatic logic [31:0] replay_value(input int slice);
+    return {15'd0, replay_lost[slice], replay_model[slice]};
+  endfunction
+
   task automatic check_model_registers(input string what);
     check_register(ADDRESS_MODE, mode_model, what);
     check_register(ADDRESS_STATUS, status_model, what);
     for (int s = 0; s < 8; s++) begin
-      check_register(ADDRESS_REPLAY + 6'(s), {16'd0, replay_model[s]}, what);
+      check_register(ADDRESS_REPLAY + 6'(s), replay_value(s), what);
     end
   endtask
 
@@ -736,6 +745,7 @@
     status_model = '0;
     for (int s = 0; s < 8; s++) begin
       replay_model[s] = '0;
+      replay_lost[s] = 1'b0;
     end
     groups_loaded = 0;
     gathers_closed = 0;
@@ -1592,7 +1602,7 @@
     end
     check_acks(what);
     if (clear_counter) begin
-      check_register(ADDRESS_REPLAY, {16'd0, replay_model[0]}, {what, ", REPLAY0 counted after its clear"});
+      check_register(ADDRESS_REPLAY, replay_value(0), {what, ", REPLAY0 counted after its clear"});
     end
   endtask
 
@@ -1617,7 +1627,7 @@
     add_index_beat(g, 2'd2, make_indices(64, 2'd2, KIND_INSIDE), 1'b1, 1'b1, 1'b0);
     wait_idle();
     check_register(ADDRESS_STATUS, 32'h3, {what, ", STATUS before"});
-    check_register(ADDRESS_REPLAY, {16'd0, replay_model[0]}, {what, ", REPLAY0 before"});
+    check_register(ADDRESS_REPLAY, replay_value(0), {what, ", REPLAY0 before"});
 
     // gathers in flight, then the reset
     src_stall_percent = 20;
@@ -1843,6 +1853,346 @@
     check_model_registers("release_replay");
   endtask
 
+  // REPLAY lost flags
+  // An index beat reaches at most four words of one bank in a slice (SEW
+  // 16), so a slice replays three cycles in every four at best and a counter
+  // needs 21,845 such beats to fill. The lost runs raise the watchdog for it.
+  localparam int LOST_WATCHDOG_CYCLES = 120000;
+  localparam int FILL_BEATS = 10922;
+
+  typedef logic [7:0][1:0] replays_t;
+
+  int lost_group;
+  logic lost_first;
+
+  function automatic replays_t replays_in(input logic [7:0] slices, input int amount);
+    replays_t replays;
+    for (int s = 0; s < 8; s++) begin
+      replays[s] = slices[s] ? 2'(amount) : 2'd0;
+    end
+    return replays;
+  endfunction
+
+  // SEW 16 beat on which slice s needs replays[s] + 1 rows of one bank. Its
+  // first elements take the rows in turn and the others share the last word.
+  function automatic logic [511:0] lost_indices(input int beats, input replays_t replays);
+    logic [511:0] indices;
+    int rows;
+    int row;
+    int bank;
+    int word;
+    rows = beats / 2;
+    indices = '0;
+    for (int s = 0; s < 8; s++) begin
+      bank = random_below(16);
+      row = random_below(rows);
+      for (int j = 0; j < 4; j++) begin
+        word = 16 * ((row + ((j < int'(replays[s])) ? j : int'(replays[s]))) % rows) + bank;
+        indices = set_index(indices, 2'd1, 4 * s + j, 64'(4 * word + random_below(4)));
+      end
+    end
+    return indices;
+  endfunction
+
+  // An 8-beat group has four rows in every bank.
+  function automatic void lost_gather_open();
+    lost_group = new_group(8, 1'b1);
+    lost_first = 1'b1;
+  endfunction
+
+  function automatic void lost_beat(input replays_t replays, input logic last);
+    add_index_beat(lost_group, 2'd1, lost_indices(8, replays), last, 1'b0, lost_first);
+    lost_first = 1'b0;
+    for (int s = 0; s < 8; s++) begin
+      if (index_queue[$].replays[s] != 4'(replays[s])) begin
+        $display("ERROR: model: beat for %0d replays in slice %0d has %0d", replays[s], s,
+                 index_queue[$].replays[s]);
+        report_error();
+      end
+    end
+  endfunction
+
+  // Beats after the first eight repeat them, which keeps the model's work
+  // small over a fill.
+  function automatic void lost_push(input replays_t replays, input int count);
+    index_beat_t prepared [8];
+    for (int k = 0; k < count; k++) begin
+      if (k < 8) begin
+        lost_beat(replays, 1'b0);
+        prepared[k] = index_queue[$];
+        prepared[k].first = 1'b0;
+      end else begin
+        index_queue.push_back(prepared[k % 8]);
+      end
+    end
+  endfunction
+
+  // the same, with the index queue kept short
+  task automatic lost_stream(input replays_t replays, input int count);
+    int left;
+    left = count;
+    while (left > 0) begin
+      while (index_queue.size() >= 16) begin
+        @(posedge clk);
+      end
+      lost_push(replays, (left < 64) ? left : 64);
+      left -= 64;
+    end
+    wait_idle();
+  endtask
+
+  task automatic lost_gather_close();
+    lost_beat(replays_in(8'h00, 0), 1'b1);
+    wait_idle();
+  endtask
+
+  // rst_n low from now on, for length_ns or a little longer. With on_edge,
+  // rst_n rises on a cfg_clk edge and the read is raised on that same edge;
+  // otherwise rst_n rises on a clk edge and the read is raised on the next
+  // cfg_clk edge. Either way it is the first request after the reset.
+  task automatic lost_reset(input real length_ns, input logic on_edge, input int slice, input string what);
+    realtime start;
+    logic [31:0] value;
+    start = $realtime;
+    rst_n = 1'b0;
+    traffic_hold = 1'b1;
+    @(posedge clk);
+    #0.1;
+    forget_traffic();
+    wait_cycles(2);
+    clk_reset_check = 1'b1;
+    #(length_ns - ($realtime - start));
+    if (on_edge) begin
+      @(posedge cfg_clk);
+      clk_reset_check = 1'b0;
+      rst_n <= 1'b1;
+    end else begin
+      @(posedge clk);
+      clk_reset_check = 1'b0;
+      rst_n <= 1'b1;
+      @(posedge cfg_clk);
+    end
+    cfg_raise(1'b0, ADDRESS_REPLAY + 6'(slice), 32'd0);
+    traffic_hold <= 1'b0;
+    last_progress = cycle;
+    cfg_complete(ADDRESS_REPLAY + 6'(slice), value, 40);
+    clk_epoch_acks = cfg_acks;
+    if (value !== 32'd0) begin
+      $display("ERROR: cycle %0d %s: first read after rst_n, REPLAY%0d reads %h, expected 0", cycle, what, slice,
+               value);
+      report_error();
+    end
+    check_acks(what);
+    check_model_registers(what);
+    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'b0, 1'b0, 0, 0), what);
+  endtask
+
+  // Every slice but 7 fills. Slice 0 reaches 0xFFFF one step at a time,
+  // slice 1 passes it within one beat, slices 2 to 4 and 6 fill exactly and
+  // then go on, slice 5 stops at half and slice 7 stays at zero.
+  task automatic test_lost();
+    watchdog_cycles = LOST_WATCHDOG_CYCLES;
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+    lost_gather_open();
+
+    // half, then 65,532
+    lost_stream(replays_in(8'h7F, 3), FILL_BEATS);
+    check_model_registers("counters at half");
+    lost_stream(replays_in(8'h5F, 3), FILL_BEATS);
+
+    // 0xFFFE in slice 0, 0xFFFD in slice 1, 0xFFFF in slices 2 to 4 and 6
+    lost_stream(replays_in(8'h5C, 3) | replays_in(8'h01, 2) | replays_in(8'h02, 1), 1);
+    check_model_registers("counters full, none lost");
+    lost_stream(replays_in(8'h58, 1), 1);
+    check_model_registers("one cycle lost in slices 3, 4 and 6");
+    lost_stream(replays_in(8'h01, 1), 1);
+    check_model_registers("slice 0 full");
+
+    // with counting off nothing is lost
+    cfg_write_register(ADDRESS_MODE, 32'h0);
+    lost_stream(replays_in(8'h05, 3), 4);
+    check_model_registers("counting off");
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+
+    // the first cycle past 0xFFFF, alone and within a beat
+    lost_stream(replays_in(8'h01, 1) | replays_in(8'h02, 3), 1);
+    check_model_registers("slices 0 and 1 past the top");
+
+    // writes clear counter and flag
+    cfg_write_register(ADDRESS_REPLAY + 6'd1, 32'd0);
+    cfg_write_register(ADDRESS_REPLAY + 6'd6, 32'hFFFF_FFFF);
+    check_model_registers("slices 1 and 6 written");
+    lost_stream(replays_in(8'h42, 2), 3);
+    check_model_registers("slices 1 and 6 counting again");
+
+    // Slices 2 to 4 replay at 0xFFFF through the reset, slice 4 two cycles
+    // ahead of the others after a short first beat, so that every edge has
+    // a replay cycle that a full counter cannot count.
+    lost_push(replays_in(8'h0C, 3) | replays_in(8'h10, 1), 1);
+    lost_push(replays_in(8'h1C, 3), 40);
+    wait_cycles(60 + random_below(8));
+    #(0.1 * real'(random_below(11)));
+    lost_reset(40.0, 1'b0, 3, "rst_n with full counters replaying");
+
+    // rst_n in mid-traffic again, released with the first request
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+    lost_gather_open();
+    lost_push(replays_in(8'hFF, 3), 48);
+    wait_cycles(40 + random_below(8));
+    #(0.1 * real'(random_below(11)));
+    lost_reset(30.0, 1'b1, 0, "rst_n in mid-traffic");
+
+    // counting from zero after it
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+    lost_gather_open();
+    lost_stream(replays_in(8'hFF, 3), 6);
+    lost_gather_close();
+    check_model_registers("counting after the resets");
+  endtask
+
+  // clock periods in ps, measured before a sweep
+  longint clk_period_ps = 1111;
+  longint cfg_period_ps = 10000;
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  task automatic measure_clocks();
+    longint start;
+    @(posedge clk);
+    start = now_ps();
+    @(posedge clk);
+    clk_period_ps = now_ps() - start;
+    @(posedge cfg_clk);
+    start = now_ps();
+    @(posedge cfg_clk);
+    cfg_period_ps = now_ps() - start;
+  endtask
+
+  // A write of REPLAYs and a beat with three replay cycles in slice s. The
+  // beat is queued `offset` clk edges after the first clk edge that follows
+  // the cfg_clk edge that sees the request, so that the two keep their
+  // distance whatever the phase of the clocks. Afterwards the counter holds
+  // the replay cycles after the write's edge, which tells where the write
+  // met them: 3 before the first, 2 on the first, 1 on the second, 0 on the
+  // third or after. The flag reads zero in every case.
+  task automatic write_meets(input int slice, input int offset, output int count);
+    logic [31:0] value;
+    logic [31:0] ignored;
+    logic [31:0] write_data;
+    longint seen_ps;
+    write_data = 32'(next_random());
+    fork
+      cfg_transfer(1'b1, ADDRESS_REPLAY + 6'(slice), write_data, ignored, 13);
+      begin
+        wait (cfg_req === 1'b1);
+        seen_ps = now_ps() + cfg_period_ps;
+        do begin
+          @(posedge clk);
+        end while (now_ps() <= seen_ps + longint'(offset) * clk_period_ps);
+        lost_beat(replays_in(8'(1 << slice), 3), 1'b0);
+      end
+    join
+    wait_idle();
+    cfg_read_register(ADDRESS_REPLAY + 6'(slice), value);
+    count = int'(value[15:0]);
+    if (verbose > 0) begin
+      $display("cycle %0d REPLAY%0d reads %h after a write at offset %0d", cycle, slice, value, offset);
+    end
+    if (value[31:16] !== 16'd0 || count > 3) begin
+      $display("ERROR: cycle %0d REPLAY%0d reads %h after a write at offset %0d from three replay cycles", cycle,
+               slice, value, offset);
+      report_error();
+    end
+    replay_model[slice] = value[15:0];
+    replay_lost[slice] = 1'b0;
+  endtask
+
+  // The write is swept across the replays of slice 7, whose counter is
+  // never full, to find the offsets at which it meets the first and the
+  // second replay cycle. Slices 0 to 6 are then filled, and each is written
+  // at one of those offsets, checked again on slice 7 just before. Slices
+  // 0 to 3 are exactly full, so the first cycle that they cannot count
+  // meets the write, and slices 4 to 6 have lost a cycle already.
+  task automatic test_lost_write();
+    int meets [4];
+    logic found [4];
+    int offset;
+    int count;
+    int wanted;
+    logic first_hit;
+    logic set_hit;
+    string hits;
+    watchdog_cycles = LOST_WATCHDOG_CYCLES;
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+    lost_gather_open();
+    lost_stream(replays_in(8'h00, 0), 1);
+    measure_clocks();
+
+    // offsets of the write's edge
+    for (int k = 0; k < 4; k++) begin
+      found[k] = 1'b0;
+    end
+    offset = -int'(cfg_period_ps / clk_period_ps);
+    count = 0;
+    while (count < 3 && offset < 120) begin
+      write_meets(7, offset, count);
+      if (!found[count]) begin
+        found[count] = 1'b1;
+        meets[count] = offset;
+      end
+      offset++;
+    end
+    if (!found[2] || !found[1]) begin
+      $display("ERROR: cycle %0d no offset put the write on the first and second replay cycles", cycle);
+      report_error();
+      meets[2] = 0;
+      meets[1] = 0;
+    end
+    $display("lost_write: the write meets the first replay cycle at offset %0d, the second at %0d", meets[2],
+             meets[1]);
+    check_model_registers("write swept across replays");
+
+    // fill, slices 4 to 6 past the top
+    lost_stream(replays_in(8'h7F, 3), 2 * FILL_BEATS + 1);
+    check_model_registers("counters full, none lost");
+    lost_stream(replays_in(8'h70, 2), 1);
+    check_model_registers("slices 4 to 6 past the top");
+
+    first_hit = 1'b0;
+    set_hit = 1'b0;
+    hits = "";
+    for (int slice = 0; slice < 7; slice++) begin
+      wanted = (slice == 2 || slice == 6) ? 1 : 2;
+      offset = meets[wanted];
+      for (int tries = 0; tries < 4; tries++) begin
+        write_meets(7, offset, count);
+        if (count == wanted) begin
+          break;
+        end
+        offset += wanted - count;
+      end
+      write_meets(slice, offset, count);
+      hits = {hits, $sformatf(" %0d", count)};
+      if (slice < 4 && count == 2) begin
+        first_hit = 1'b1;
+      end
+      if ((slice < 4 && count == 1) || (slice >= 4 && (count == 1 || count == 2))) begin
+        set_hit = 1'b1;
+      end
+      check_model_registers($sformatf("REPLAY%0d written at 0xFFFF", slice));
+    end
+    $display("lost_write: counts after the writes of slices 0 to 6:%s", hits);
+    if (!first_hit || !set_hit) begin
+      $display("ERROR: the writes missed the replay cycles at 0xFFFF (first lost cycle %b, flag already set %b)",
+               first_hit, set_hit);
+      report_error();
+    end
+    lost_gather_close();
+    check_model_registers("lost_write");
+  endtask
+
   initial begin
     if ($value$plusargs("test=%s", test_name)) begin
     end
@@ -1870,6 +2220,8 @@
       "models": test_models();
       "reset_odd": test_reset_odd();
       "release_replay": test_release_replay();
+      "lost": test_lost();
+      "lost_write": test_lost_write();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         report_error();
