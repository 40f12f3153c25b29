Testbench change of the final revision (ID revision 0x01), which adds
generated indices. It is applied after eco/rtl.patch by `make final-src`
(flow/final.mk). The model takes the revision from ID at the first reset,
so the patched bench still checks the base revision's refusal on a unit
that reads revision 0x00.

--- a/tb/vperm_ref.sv
+++ b/tb/vperm_ref.sv
@@ -2,6 +2,8 @@
 package vperm_ref;
 
   localparam logic [31:0] ID_VALUE = 32'h5650_1800;
+  localparam logic [7:0] REVISION_BASE = 8'h00;
+  localparam logic [7:0] REVISION_GENERATED = 8'h01;
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_MODE = 6'h01;
@@ -11,6 +13,9 @@
 
   typedef logic [511:0] group_t [64];
 
+  // index of every element of a beat, 64 bits each
+  typedef logic [63:0][63:0] elements_t;
+
   // index field of one element
   function automatic logic [63:0] index_of(input logic [511:0] indices, input logic [1:0] sew, input int element);
     /* verilator no_inline_task */
@@ -39,6 +44,39 @@
     return result;
   endfunction
 
+  function automatic elements_t index_elements(input logic [511:0] indices, input logic [1:0] sew);
+    /* verilator no_inline_task */
+    elements_t elements;
+    elements = '0;
+    for (int element = 0; element < (64 >> sew); element++) begin
+      elements[element] = index_of(indices, sew, element);
+    end
+    return elements;
+  endfunction
+
+  // Word w of the gather's first beat holds the base and stride of the
+  // elements in result bytes 8w to 8w+7. The sum wraps in 16 bits.
+  function automatic elements_t generated_elements(input logic [511:0] fields, input logic [1:0] sew,
+                                                   input int first_number);
+    /* verilator no_inline_task */
+    elements_t elements;
+    logic [15:0] base;
+    logic [15:0] stride;
+    logic [15:0] number;
+    logic [15:0] index;
+    int word;
+    elements = '0;
+    for (int element = 0; element < (64 >> sew); element++) begin
+      word = (element << sew) >> 3;
+      base = fields[64*word +: 16];
+      stride = fields[64*word + 16 +: 16];
+      number = 16'(first_number + element);
+      index = base + stride * number;
+      elements[element] = 64'(index);
+    end
+    return elements;
+  endfunction
+
   // first index out of range
   function automatic logic [63:0] index_limit(input int beats, input logic [1:0] sew);
     return 64'((beats * 64) >> sew);
@@ -77,9 +115,10 @@
   // gigabyte.
 
   // The comparison is made on the index itself, so that no 64-bit index can
-  // wrap into range when it is scaled to a byte address.
+  // wrap into range when it is scaled to a byte address. A refused beat
+  // reads nothing.
   function automatic logic [511:0] gather(input group_t group, input int beats, input logic [1:0] sew,
-                                          input logic generated, input logic [511:0] indices);
+                                          input logic refused, input elements_t elements);
     /* verilator no_inline_task */
     logic [511:0] result;
     logic [63:0] index;
@@ -87,9 +126,9 @@
     int address;
     result = '0;
     size = 1 << sew;
-    if (!generated) begin
+    if (!refused) begin
       for (int element = 0; element < (64 >> sew); element++) begin
-        index = index_of(indices, sew, element);
+        index = elements[element];
         if (index < index_limit(beats, sew)) begin
           for (int k = 0; k < size; k++) begin
             address = int'(index) * size + k;
@@ -103,8 +142,8 @@
 
   // Each cycle every bank serves one word to all lanes that want it, so a
   // slice needs as many cycles as its busiest bank has distinct words.
-  function automatic int pick_cycles(input int beats, input logic [1:0] sew, input logic generated,
-                                     input logic [511:0] indices, input int slice);
+  function automatic int pick_cycles(input int beats, input logic [1:0] sew, input logic refused,
+                                     input elements_t elements, input int slice);
     /* verilator no_inline_task */
     logic [8:0] word [8];
     logic wanted [8];
@@ -117,8 +156,8 @@
     size = 1 << sew;
     for (int lane = 0; lane < 8; lane++) begin
       result_byte = 8 * slice + lane;
-      index = index_of(indices, sew, result_byte >> sew);
-      wanted[lane] = !generated && index < index_limit(beats, sew);
+      index = elements[result_byte >> sew];
+      wanted[lane] = !refused && index < index_limit(beats, sew);
       word[lane] = wanted[lane] ? 9'((int'(index) * size + (result_byte % size)) >> 3) : 9'd0;
     end
     worst = 1;
@@ -144,6 +183,26 @@
     return worst;
   endfunction
 
+  // Result and replay cycles of one beat. The beat reads the elements of a
+  // generated gather when `generated` is set, from `first_number` on, and
+  // its own indices otherwise.
+  function automatic void expect_beat(input group_t group, input int beats, input logic [1:0] sew,
+                                      input logic refused, input logic generated, input logic [511:0] fields,
+                                      input int first_number, input logic [511:0] indices,
+                                      output logic [511:0] result, output logic [7:0][3:0] replays);
+    /* verilator no_inline_task */
+    elements_t elements;
+    if (generated) begin
+      elements = generated_elements(fields, sew, first_number);
+    end else begin
+      elements = index_elements(indices, sew);
+    end
+    result = gather(group, beats, sew, refused, elements);
+    for (int slice = 0; slice < 8; slice++) begin
+      replays[slice] = 4'(pick_cycles(beats, sew, refused, elements, slice) - 1);
+    end
+  endfunction
+
   function automatic logic [15:0] replay_add(input logic [15:0] count, input int amount);
     int total;
     total = int'(count) + amount;
--- a/tb/vperm_tb.sv
+++ b/tb/vperm_tb.sv
@@ -89,6 +89,12 @@
   int src_stall_percent = 0;
   int idx_stall_percent = 0;
 
+  // The revision is read from ID at the first reset and decides whether a
+  // beat with idx_gen is refused or starts a generated gather.
+  logic [7:0] revision = REVISION_BASE;
+  logic revision_known = 1'b0;
+  logic [31:0] id_expected = ID_VALUE;
+
   // Our own generator keeps the stimulus the same in every simulator.
   logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
 
@@ -177,6 +183,7 @@
     logic [1:0] sew;
     logic last;
     logic generated;
+    logic generated_gather;
     logic first;
     logic [7:0][3:0] replays;
     int group;
@@ -187,6 +194,7 @@
     logic last;
     logic first;
     logic clean;
+    logic generated;
     int accepted;
     int group;
   } expected_t;
@@ -208,6 +216,7 @@
   // figures
   int max_latency = 0;
   int max_boundary_latency = 0;
+  int max_generated_latency = 0;
   int results_seen = 0;
   int last_source_accept = -1;
   int first_source_after_reset = -1;
@@ -322,6 +331,7 @@
     entry.last = beat.last;
     entry.first = beat.first;
     entry.clean = beat.replays == '0;
+    entry.generated = beat.generated_gather;
     entry.accepted = cycle;
     entry.group = beat.group;
     expected_queue.push_back(entry);
@@ -334,7 +344,9 @@
       end
     end
     if (beat.generated) begin
-      status_model[1] = 1'b1;
+      if (revision == REVISION_BASE) begin
+        status_model[1] = 1'b1;
+      end
       last_generated_accept = cycle;
     end
     if (verbose > 0 && (beat.last || beat.first)) begin
@@ -355,6 +367,7 @@
   always @(posedge clk) begin
     expected_t entry;
     int latency;
+    int allowed;
     if (!rst_n) begin
       result_held = 1'b0;
     end else if (checking && res_valid === 1'b1) begin
@@ -377,7 +390,8 @@
         last_progress = cycle;
         results_seen++;
         latency = cycle - 1 - entry.accepted;
-        if (entry.clean && cycle - 1 > entry.accepted + 8 && cycle - 1 > last_presented + 1) begin
+        allowed = entry.generated ? 9 : 8;
+        if (entry.clean && cycle - 1 > entry.accepted + allowed && cycle - 1 > last_presented + 1) begin
           $display("ERROR: cycle %0d conflict-free result of gather %0d late: taken on edge %0d, previous result after %0d",
                    cycle, entry.group, entry.accepted, last_presented);
           report_error();
@@ -389,6 +403,9 @@
         if (entry.first && latency > max_boundary_latency) begin
           max_boundary_latency = latency;
         end
+        if (entry.generated && latency > max_generated_latency) begin
+          max_generated_latency = latency;
+        end
         if (gather_results[entry.group] == 0) begin
           gather_first_result[entry.group] = cycle - 1;
         end
@@ -670,19 +687,36 @@
     return indices;
   endfunction
 
+  // gather being built
+  logic building_generated = 1'b0;
+  logic [511:0] building_fields = '0;
+  int building_elements = 0;
+
+  // In the final revision idx_gen and the base and stride are read from the
+  // first beat of a gather alone, and the element number runs on from beat to
+  // beat. In the base revision a beat with idx_gen is refused.
   function automatic void add_index_beat(input int g, input logic [1:0] sew, input logic [511:0] indices,
                                          input logic last, input logic generated, input logic first);
     index_beat_t beat;
+    logic [511:0] expected;
+    logic [7:0][3:0] replays;
+    if (first) begin
+      building_generated = generated && revision == REVISION_GENERATED;
+      building_fields = indices;
+      building_elements = 0;
+    end
+    expect_beat(group_data[g], group_beats[g], sew, generated && revision != REVISION_GENERATED, building_generated,
+                building_fields, building_elements, indices, expected, replays);
+    building_elements += 64 >> sew;
     beat.data = indices;
     beat.sew = sew;
     beat.last = last;
     beat.generated = generated;
+    beat.generated_gather = building_generated;
     beat.first = first;
     beat.group = g;
-    beat.expected = gather(group_data[g], group_beats[g], sew, generated, indices);
-    for (int s = 0; s < 8; s++) begin
-      beat.replays[s] = 4'(pick_cycles(group_beats[g], sew, generated, indices, s) - 1);
-    end
+    beat.expected = expected;
+    beat.replays = replays;
     index_queue.push_back(beat);
   endfunction
 
@@ -759,7 +793,22 @@
     checking = 1'b1;
     traffic_hold <= 1'b0;
     repeat (6) @(posedge cfg_clk);
-    check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID after reset");
+    read_revision();
+  endtask
+
+  task automatic read_revision();
+    logic [31:0] value;
+    cfg_read_register(ADDRESS_ID, value);
+    if (!revision_known && (value[7:0] == REVISION_BASE || value[7:0] == REVISION_GENERATED)) begin
+      revision = value[7:0];
+      revision_known = 1'b1;
+      id_expected[7:0] = revision;
+      $display("revision %h", revision);
+    end
+    if ((value & 32'hFFFF_00FF) !== (id_expected & 32'hFFFF_00FF)) begin
+      $display("ERROR: cycle %0d ID after reset: register 00 reads %h, expected %h", cycle, value, id_expected);
+      report_error();
+    end
   endtask
 
   // Hold rst_n low for four cfg_clk periods. Traffic stops offering at once
@@ -1110,9 +1159,9 @@
     source_beat_t beat;
     source_beat_t held_beats [$];
 
-    check_register(ADDRESS_ID, ID_VALUE, "ID");
+    check_register(ADDRESS_ID, id_expected, "ID");
     cfg_write_register(ADDRESS_ID, 32'hFFFF_FFFF);
-    check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID after a write");
+    check_register_masked(ADDRESS_ID, id_expected, 32'hFFFF_00FF, "ID after a write");
     cfg_write_register(ADDRESS_MODE, 32'hFFFF_FFFF);
     check_register(ADDRESS_MODE, 32'h3, "MODE bits");
     cfg_write_register(ADDRESS_MODE, 32'h0);
@@ -1329,7 +1378,7 @@
         break;
       end
     end
-    if (cfg_ack !== 1'b1 || (cfg_rdata & 32'hFFFF_00FF) !== (ID_VALUE & 32'hFFFF_00FF)) begin
+    if (cfg_ack !== 1'b1 || (cfg_rdata & 32'hFFFF_00FF) !== (id_expected & 32'hFFFF_00FF)) begin
       $display("ERROR: cycle %0d request held through cfg_rst_n: ack %b data %h", cycle, cfg_ack, cfg_rdata);
       report_error();
     end
@@ -1474,7 +1523,7 @@
           src_stall_percent = random_below(60);
           idx_stall_percent = random_below(60);
           cfg_write_register(ADDRESS_MODE, {30'd0, 1'b1, k[0]});
-          check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID under traffic");
+          check_register_masked(ADDRESS_ID, id_expected, 32'hFFFF_00FF, "ID under traffic");
           wait_cycles(random_below(200));
         end
       end
@@ -1500,7 +1549,7 @@
   // the last of them a write.
   task automatic odd_ending_in_write(input int epoch, input logic [5:0] address, input logic [31:0] value);
     if ((cfg_acks - epoch) % 2 != 0) begin
-      check_register_masked(ADDRESS_ID, ID_VALUE, 32'hFFFF_00FF, "ID");
+      check_register_masked(ADDRESS_ID, id_expected, 32'hFFFF_00FF, "ID");
     end
     cfg_write_register(address, value);
   endtask
@@ -1616,7 +1665,7 @@
     end
     add_index_beat(g, 2'd2, make_indices(64, 2'd2, KIND_INSIDE), 1'b1, 1'b1, 1'b0);
     wait_idle();
-    check_register(ADDRESS_STATUS, 32'h3, {what, ", STATUS before"});
+    check_register(ADDRESS_STATUS, status_model, {what, ", STATUS before"});
     check_register(ADDRESS_REPLAY, {16'd0, replay_model[0]}, {what, ", REPLAY0 before"});
 
     // gathers in flight, then the reset
@@ -1843,6 +1892,719 @@
     check_model_registers("release_replay");
   endtask
 
+  // generated gathers
+  // The runs below check the final revision. On a unit that reads another
+  // revision they report it and go on under the final revision's rules, so
+  // that the results show what the unit does with generated beats.
+  task automatic require_generated();
+    if (revision != REVISION_GENERATED) begin
+      $display("ERROR: ID reads revision %h, this run needs revision %h", revision, REVISION_GENERATED);
+      report_error();
+      revision = REVISION_GENERATED;
+      id_expected[7:0] = REVISION_GENERATED;
+    end
+  endtask
+
+  function automatic logic [511:0] random_data();
+    logic [511:0] data;
+    for (int word = 0; word < 8; word++) begin
+      data[64*word +: 64] = next_random();
+    end
+    return data;
+  endfunction
+
+  // The upper half of every word is not read, so it is filled at random.
+  function automatic logic [511:0] generated_fields(input logic [15:0] base, input logic [15:0] stride);
+    logic [511:0] fields;
+    for (int word = 0; word < 8; word++) begin
+      fields[64*word +: 64] = {32'(next_random()), stride, base};
+    end
+    return fields;
+  endfunction
+
+  function automatic logic [511:0] word_fields(input logic [7:0][15:0] bases, input logic [7:0][15:0] strides);
+    logic [511:0] fields;
+    for (int word = 0; word < 8; word++) begin
+      fields[64*word +: 64] = {32'(next_random()), strides[word], bases[word]};
+    end
+    return fields;
+  endfunction
+
+  // Beats after the first carry random data and a random idx_gen, neither
+  // of which is read. Random values are drawn for every beat and then
+  // chosen, because one simulator makes the calls in both arms of a
+  // condition, and the stimulus must be the same in every simulator.
+  function automatic void add_generated(input int g, input int length, input int sew_choice,
+                                        input logic [511:0] fields);
+    logic [1:0] sew;
+    logic [511:0] data;
+    logic generated;
+    /* verilator unroll_disable */
+    for (int k = 0; k < length; k++) begin
+      sew = pick_sew(sew_choice);
+      data = random_data();
+      generated = 1'(random_below(2));
+      if (k == 0) begin
+        data = fields;
+        generated = 1'b1;
+      end
+      add_index_beat(g, sew, data, k == length - 1, generated, k == 0);
+    end
+  endfunction
+
+  // an index gather whose later beats may have idx_gen high
+  function automatic void add_index_gather(input int g, input int length, input int sew_choice, input int kind);
+    logic [1:0] sew;
+    logic [511:0] indices;
+    logic generated;
+    /* verilator unroll_disable */
+    for (int k = 0; k < length; k++) begin
+      sew = pick_sew(sew_choice);
+      indices = make_indices(group_beats[g], sew, kind);
+      generated = 1'(random_below(2)) && k > 0;
+      add_index_beat(g, sew, indices, k == length - 1, generated, k == 0);
+    end
+  endfunction
+
+  function automatic logic [15:0] random_stride();
+    int choice;
+    logic [15:0] short_step;
+    logic [15:0] power;
+    logic [15:0] other;
+    choice = random_below(12);
+    short_step = 16'(2 + random_below(7));
+    power = 16'(1 << random_below(16));
+    other = 16'(next_random());
+    case (choice)
+      0: return 16'd0;
+      1: return 16'd1;
+      2: return 16'hFFFF;
+      3: return short_step;
+      4: return -short_step;
+      5: return power;
+      6: return -power;
+      7: return 16'h7FFF;
+      8: return 16'h8000;
+      default: return other;
+    endcase
+  endfunction
+
+  function automatic logic [15:0] random_base(input int beats, input logic [1:0] sew);
+    int limit;
+    int choice;
+    logic [15:0] in_range;
+    logic [15:0] top;
+    logic [15:0] wrapped;
+    logic [15:0] other;
+    limit = int'(index_limit(beats, sew));
+    choice = random_below(6);
+    in_range = 16'(random_below(limit));
+    top = 16'(limit - 1 - random_below(8));
+    wrapped = 16'(65536 - random_below(16));
+    other = 16'(next_random());
+    case (choice)
+      0, 1, 2: return in_range;
+      3: return top;
+      4: return wrapped;
+      default: return other;
+    endcase
+  endfunction
+
+  function automatic logic [511:0] random_fields(input int beats, input logic [1:0] sew, input logic per_word);
+    logic [7:0][15:0] bases;
+    logic [7:0][15:0] strides;
+    bases[0] = random_base(beats, sew);
+    strides[0] = random_stride();
+    for (int word = 1; word < 8; word++) begin
+      bases[word] = random_base(beats, sew);
+      strides[word] = random_stride();
+      if (!per_word) begin
+        bases[word] = bases[0];
+        strides[word] = strides[0];
+      end
+    end
+    return word_fields(bases, strides);
+  endfunction
+
+  // Generated gathers waiting to be built, each on a group of its own.
+  // Tests queue them here and build them in one place, which keeps the
+  // bench's compiled size down.
+  typedef struct {
+    int beats;
+    int length;
+    int sew_choice;
+    logic [511:0] fields;
+  } pattern_t;
+
+  pattern_t patterns [$];
+
+  function automatic void add_pattern(input int beats, input int length, input int sew_choice, input int base,
+                                      input int stride);
+    pattern_t pattern;
+    pattern.beats = beats;
+    pattern.length = length;
+    pattern.sew_choice = sew_choice;
+    pattern.fields = generated_fields(16'(base), 16'(stride));
+    patterns.push_back(pattern);
+  endfunction
+
+  function automatic void add_pattern_fields(input int beats, input int length, input int sew_choice,
+                                             input logic [511:0] fields);
+    pattern_t pattern;
+    pattern.beats = beats;
+    pattern.length = length;
+    pattern.sew_choice = sew_choice;
+    pattern.fields = fields;
+    patterns.push_back(pattern);
+  endfunction
+
+  task automatic play_patterns(input string what);
+    pattern_t pattern;
+    int g;
+    while (patterns.size() > 0) begin
+      pattern = patterns.pop_front();
+      g = new_group(pattern.beats, 1'b1);
+      add_generated(g, pattern.length, pattern.sew_choice, pattern.fields);
+    end
+    wait_idle();
+    check_model_registers(what);
+  endtask
+
+  // Reset the clk domain, or both domains, while a gather of one kind is
+  // halfway through, and offer a gather of the given kind from the edge that
+  // releases rst_n. The first beat after the reset starts a gather, with its
+  // element numbers from zero.
+  task automatic restart_gather(input logic interrupted_generated, input logic next_generated, input logic both);
+    int g;
+    int taken;
+    int release_edge;
+    src_stall_percent = 20;
+    idx_stall_percent = 20;
+    g = new_group(64, 1'b1);
+    if (interrupted_generated) begin
+      add_generated(g, 40, SEW_MIXED, generated_fields(16'(random_below(64)), 16'd1));
+    end else begin
+      add_index_gather(g, 40, SEW_MIXED, KIND_INSIDE);
+    end
+    taken = index_accepts;
+    while (index_accepts < taken + 12) begin
+      @(posedge clk);
+    end
+
+    #0.3;
+    rst_n = 1'b0;
+    traffic_hold = 1'b1;
+    if (both) begin
+      cfg_reset_window = 1'b1;
+      cfg_rst_n = 1'b0;
+    end
+    @(posedge clk);
+    #0.1;
+    forget_traffic();
+    wait_cycles(2);
+    clk_reset_check = 1'b1;
+    #40.0;
+    if (both) begin
+      @(posedge cfg_clk);
+      cfg_rst_n <= 1'b1;
+    end
+    src_stall_percent = 0;
+    idx_stall_percent = 0;
+    g = new_group(1 + random_below(64), 1'b1);
+    if (next_generated) begin
+      add_generated(g, 4, SEW_MIXED, generated_fields(16'd0, 16'd1));
+    end else begin
+      add_index_gather(g, 4, SEW_MIXED, KIND_INSIDE);
+    end
+    @(posedge clk);
+    traffic_hold <= 1'b0;
+    clk_reset_check <= 1'b0;
+    @(posedge clk);
+    rst_n <= 1'b1;
+    release_edge = cycle;
+    wait_idle();
+    cfg_reset_window = 1'b0;
+    if (gather_first_edge[g] - group_last_edge[g] != 2 || group_first_edge[g] - release_edge > 4) begin
+      $display("ERROR: cycle %0d gather after rst_n: group taken %0d edges after the release, gather %0d after its group",
+               cycle, group_first_edge[g] - release_edge, gather_first_edge[g] - group_last_edge[g]);
+      report_error();
+    end
+    check_model_registers("after a reset in mid-gather");
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+  endtask
+
+  task automatic test_generated();
+    int sizes [7] = '{1, 2, 3, 7, 32, 63, 64};
+    // interrupted kind, next kind and both resets, 1 for generated
+    logic [2:0] restarts [5] = '{3'b100, 3'b010, 3'b110, 3'b111, 3'b011};
+    int g;
+    int beats;
+    int length;
+    int base;
+    int stride;
+    logic [1:0] sew;
+    logic [511:0] fields;
+    require_generated();
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+
+    // one beat at every SEW, base 0 and stride 1
+    // Every slice must return its own elements of the group's first beat.
+    /* verilator unroll_disable */
+    for (int k = 0; k < 12; k++) begin
+      g = new_group(sizes[random_below(7)], 1'b1);
+      add_generated(g, 1, k / 3, generated_fields(16'd0, 16'd1));
+      if (index_queue[$].expected !== group_data[g][0]) begin
+        $display("ERROR: model: base 0 stride 1 at SEW %0d does not return the group's first beat", 8 << (k / 3));
+        report_error();
+      end
+    end
+    wait_idle();
+
+    // several beats at one SEW, past the end of the group too
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      beats = sizes[random_below(7)];
+      length = 2 + random_below(8);
+      base = random_below(64);
+      stride = 1 + random_below(3);
+      if (k % 2 == 0) begin
+        base = 0;
+        stride = 1;
+      end
+      add_pattern(beats, length, k / 2, base, stride);
+    end
+    add_pattern(64, 66, 0, 0, 1);
+    add_pattern(64, 12, SEW_MIXED, 0, 1);
+    add_pattern(64, 20, SEW_MIXED, random_below(512), 2);
+    play_patterns("generated, one and several beats");
+
+    // The two kinds back to back, with the index streams ahead of their
+    // groups, then one-beat gathers alternating. A generated gather right
+    // after another starts again from element 0.
+    /* verilator unroll_disable */
+    for (int k = 0; k < 24; k++) begin
+      beats = sizes[random_below(7)];
+      length = 1 + random_below(6);
+      if (k >= 12) begin
+        beats = 1 + k % 8;
+        length = 1;
+      end
+      g = new_group(beats, 1'b1);
+      if ((k < 12) ? k % 3 != 0 : k % 2 == 0) begin
+        sew = pick_sew(SEW_MIXED);
+        fields = random_fields(group_beats[g], sew, 1'(random_below(2)));
+        add_generated(g, length, SEW_MIXED, fields);
+      end else begin
+        add_index_gather(g, length, SEW_MIXED, KIND_INSIDE);
+      end
+    end
+    wait_idle();
+    check_model_registers("generated and index gathers back to back");
+
+    // a reset in mid-gather, then a gather from the first cycle after it
+    /* verilator unroll_disable */
+    for (int k = 0; k < 5; k++) begin
+      restart_gather(restarts[k][2], restarts[k][1], restarts[k][0]);
+    end
+  endtask
+
+  // SEW 8 with stride -128: the eight lanes of a slice read rows 7 down to 0
+  // of bank 0, so the set takes eight picks and the last reads row 0, the
+  // first row that the next group writes. `target` is the beat of the gather
+  // that does so, and with every_slice each word's base puts all eight
+  // slices on it. Slices 0 to 3 then read the group's tag and slices 4 to 7
+  // the low byte of the word number, so that a read of group C shows in the
+  // first and a read of another row of A in the second.
+  task automatic generated_release_case(input int length, input int target, input logic [1:0] first_sew,
+                                        input logic every_slice);
+    int first;
+    int second;
+    int third;
+    int half;
+    int first_number;
+    logic [7:0][15:0] bases;
+    logic [7:0][15:0] strides;
+    logic [511:0] fields;
+    logic [511:0] data;
+    logic generated;
+    half = groups_loaded % 2;
+    first = new_group(16, 1'b1, 'hA);
+    second = new_group(8, 1'b1, 'hB);
+    third = new_group(16, 1'b1, 'hC);
+    wait_group_loaded(second);
+    if (group_first_edge[third] != 0) begin
+      $display("ERROR: cycle %0d group C taken while both halves were full", cycle);
+      report_error();
+    end
+
+    // element number of the target beat's first element
+    first_number = (target > 0) ? (64 >> first_sew) + 64 * (target - 1) : 0;
+    for (int word = 0; word < 8; word++) begin
+      bases[word] = 16'(896 + 128 * first_number + (every_slice ? 1024 * word + ((word < 4) ? 0 : 6) : 0));
+      strides[word] = 16'hFF80;
+    end
+    /* verilator unroll_disable */
+    fields = word_fields(bases, strides);
+    for (int k = 0; k < length; k++) begin
+      data = random_data();
+      generated = 1'(random_below(2));
+      if (k == 0) begin
+        data = fields;
+        generated = 1'b1;
+      end
+      add_index_beat(first, (k == 0 && target > 0) ? first_sew : 2'd0, data, k == length - 1, generated, k == 0);
+    end
+    add_index_gather(second, 2, 0, KIND_CLEAN);
+    add_generated(third, 4, 0, generated_fields(16'd0, 16'd1));
+    wait_idle();
+
+    $display("generated_release %0d-beat gather, eight picks on beat %0d in %s, A in half %0d: C's first beat taken %0d cycles after A's last result, %0d after A's last index beat",
+             length, target, every_slice ? "every slice" : "slice 0", half,
+             group_first_edge[third] - gather_last_result[first], group_first_edge[third] - gather_last_edge[first]);
+  endtask
+
+  task automatic test_generated_release();
+    // length, target beat, SEW of the first beat, every slice
+    int cases [5][4] = '{'{1, 0, 0, 0}, '{1, 0, 0, 1}, '{8, 7, 0, 0}, '{8, 7, 0, 1}, '{2, 1, 1, 0}};
+    require_generated();
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+
+    // 15 groups a pass, so that A takes half 0 and then half 1
+    /* verilator unroll_disable */
+    for (int pass = 0; pass < 2; pass++) begin
+      /* verilator unroll_disable */
+      for (int k = 0; k < 5; k++) begin
+        generated_release_case(cases[k][0], cases[k][1], 2'(cases[k][2]), 1'(cases[k][3]));
+      end
+    end
+    check_model_registers("generated_release");
+  endtask
+
+  // Every range case is a generated gather offered before its group, so that
+  // its first beat is taken on the second edge after the group's last beat.
+  task automatic play_range_cases();
+    pattern_t pattern;
+    int g;
+    while (patterns.size() > 0) begin
+      pattern = patterns.pop_front();
+      g = new_group(pattern.beats, 1'b1, 1 + group_count % 14);
+      add_generated(g, pattern.length, pattern.sew_choice, pattern.fields);
+      wait_idle();
+      if (gather_first_edge[g] - group_last_edge[g] != 2 || gather_first_result[g] - gather_first_edge[g] > 9) begin
+        $display("ERROR: cycle %0d gather %0d on %0d beats, SEW %0d, base %0d, stride %0d: taken %0d edges after its group's last beat, first result after edge E+%0d",
+                 cycle, g, pattern.beats, 8 << pattern.sew_choice, pattern.fields[15:0],
+                 $signed(pattern.fields[31:16]), gather_first_edge[g] - group_last_edge[g],
+                 gather_first_result[g] - gather_first_edge[g]);
+        report_error();
+      end
+    end
+  endtask
+
+  task automatic test_generated_range();
+    int sizes [8] = '{1, 2, 3, 16, 31, 33, 63, 64};
+    // gather length, base and stride at the top of a 64-beat group
+    int top [4][3] = '{'{2, 504, 1}, '{1, 511, 0}, '{2, 511, -1}, '{1, 448, 9}};
+    logic [7:0][15:0] bases;
+    logic [7:0][15:0] strides;
+    int limit;
+    require_generated();
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+
+    // SEW 64 on the last beat of a 64-beat group, in both halves
+    for (int word = 0; word < 8; word++) begin
+      bases[word] = 16'(511 - 8 * word);
+      strides[word] = 16'd1;
+    end
+    /* verilator unroll_disable */
+    for (int k = 0; k < 10; k++) begin
+      if (k % 5 == 4) begin
+        add_pattern_fields(64, 2, 3, word_fields(bases, strides));
+      end else begin
+        add_pattern(64, top[k % 5][0], 3, top[k % 5][1], top[k % 5][2]);
+      end
+    end
+
+    // the last beat of groups of other sizes, at SEW 64 and across the count
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      add_pattern(sizes[k], 2, 3, 8 * sizes[k] - 8, 1);
+      /* verilator unroll_disable */
+      for (int sew = 0; sew < 4; sew++) begin
+        add_pattern(sizes[k], 2, sew, int'(index_limit(sizes[k], 2'(sew))) - 3, 1);
+      end
+    end
+
+    // past the count: one below it, at it, 65535 and below zero
+    /* verilator unroll_disable */
+    for (int k = 0; k < 16; k++) begin
+      limit = int'(index_limit(64, 2'(k / 4)));
+      case (k % 4)
+        0: add_pattern(64, 1, k / 4, limit - 1, 0);
+        1: add_pattern(64, 1, k / 4, limit, 0);
+        2: add_pattern(64, 2, k / 4, 65535, 0);
+        default: add_pattern(64, 2, k / 4, 2, -1);
+      endcase
+    end
+
+    // Indices whose byte address is 65,536 or more must not wrap into range
+    // when scaled.
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      add_pattern((k % 2 == 1) ? 64 : 5, 2, 1 + k / 2, (65536 >> (1 + k / 2)) - 4, 1);
+    end
+    play_range_cases();
+    check_model_registers("generated_range");
+  endtask
+
+  task automatic test_generated_patterns();
+    // beats, gather length, SEW, base, stride
+    int fixed [32][5] = '{
+      // slides: stride 1 from base k
+      '{64, 64, 0, 5, 1}, '{64, 3, SEW_MIXED, 1, 1}, '{64, 3, SEW_MIXED, 5, 1}, '{64, 3, SEW_MIXED, 63, 1},
+      '{64, 3, SEW_MIXED, 64, 1}, '{64, 3, SEW_MIXED, 65, 1}, '{64, 3, SEW_MIXED, 255, 1},
+      '{64, 3, SEW_MIXED, 511, 1}, '{64, 3, SEW_MIXED, 4000, 1},
+      // segment deinterleave: stride equal to the segment count
+      '{64, 2, 3, 3, 4}, '{48, 3, 1, 1, 3},
+      // negative strides, down to a reversal of a whole group
+      '{8, 2, 3, 7, -1}, '{64, 64, 0, 4095, -1}, '{64, 4, 1, 2047, -2}, '{64, 4, SEW_MIXED, 1000, -17},
+      '{64, 3, 2, 1023, -64},
+      // stride 0: every element reads the base
+      '{64, 2, SEW_MIXED, 0, 0}, '{20, 2, 2, 37, 0}, '{64, 2, 3, 511, 0}, '{64, 2, 0, 4096, 0},
+      // wrap past 65535 and below 0
+      '{64, 3, SEW_MIXED, 65530, 1}, '{64, 3, 0, 65535, 3}, '{64, 3, SEW_MIXED, 3, -1}, '{64, 3, 1, 100, -7},
+      '{64, 4, 0, 12, 32767}, '{64, 4, 2, 12, -32768}, '{64, 3, 3, 65000, 4000},
+      // strides that conflict: up to eight rows of one bank in a slice
+      '{16, 2, 0, 0, 128}, '{64, 2, 1, 0, 64}, '{64, 2, 2, 1, 32}, '{64, 2, 0, 896, -128}, '{64, 2, 0, 902, -128}
+    };
+    // SEW of each beat of two gathers whose SEW changes from beat to beat
+    logic [1:0] sews [8] = '{2'd0, 2'd3, 2'd1, 2'd2, 2'd0, 2'd3, 2'd0, 2'd2};
+    logic [7:0][15:0] bases;
+    logic [7:0][15:0] strides;
+    logic [511:0] fields;
+    logic [511:0] data;
+    int g;
+    int base;
+    int length;
+    require_generated();
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+    src_stall_percent = 10;
+    idx_stall_percent = 10;
+
+    /* verilator unroll_disable */
+    for (int k = 0; k < 32; k++) begin
+      add_pattern(fixed[k][0], fixed[k][1], fixed[k][2], fixed[k][3], fixed[k][4]);
+    end
+    /* verilator unroll_disable */
+    for (int segments = 2; segments <= 8; segments++) begin
+      add_pattern(64, 4, SEW_MIXED, random_below(segments), segments);
+    end
+    play_patterns("slides, segments, strides and wrap");
+
+    // SEW changing between beats of one gather
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      if (k % 5 == 0) begin
+        g = new_group(64, 1'b1);
+      end
+      fields = generated_fields(16'(3 + 97 * (k / 5)), 16'(1 - 4 * (k / 5)));
+      data = random_data();
+      if (k % 5 == 0) begin
+        data = fields;
+      end
+      add_index_beat(g, sews[k], data, k == 4 || k == 7, 1'(k % 2 == 0), k % 5 == 0);
+    end
+    /* verilator unroll_disable */
+    for (int k = 0; k < 4; k++) begin
+      base = random_below(1024);
+      add_pattern(64, 10, SEW_MIXED, base, random_below(5) - 2);
+    end
+
+    // a base and stride per 64-bit word
+    for (int word = 0; word < 8; word++) begin
+      bases[word] = 16'(64 * word);
+      strides[word] = 16'(word);
+    end
+    add_pattern_fields(64, 4, SEW_MIXED, word_fields(bases, strides));
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      length = 1 + random_below(6);
+      data = random_fields(64, pick_sew(SEW_MIXED), 1'b1);
+      add_pattern_fields(64, length, SEW_MIXED, data);
+    end
+
+    play_patterns("SEW changes and per-word fields");
+
+    // One slice replays four cycles a beat through a long gather while the
+    // others run ahead. At SEW 8 a stride of 1024 moves each beat on by
+    // 65,536, so every beat of that word reads the same four rows of bank 0.
+    src_stall_percent = 0;
+    idx_stall_percent = 0;
+    /* verilator unroll_disable */
+    for (int slice = 0; slice < 8; slice += 7) begin
+      for (int word = 0; word < 8; word++) begin
+        bases[word] = (word == slice) ? 16'(5 - 8192 * word) : 16'd0;
+        strides[word] = (word == slice) ? 16'd1024 : 16'd1;
+      end
+      add_pattern_fields(64, 48, 0, word_fields(bases, strides));
+    end
+    play_patterns("one slice replaying");
+  endtask
+
+  // Generated and index gathers mixed at random, with stalls on both buses
+  // and the clock gates toggled
+  task automatic test_generated_random();
+    int g;
+    int beats;
+    logic with_last;
+    int length;
+    int sew_choice;
+    logic [1:0] sew;
+    logic [511:0] fields;
+    require_generated();
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 40; k++) begin
+      with_last = random_below(8) != 0;
+      beats = 1 + random_below(64);
+      g = new_group(with_last ? beats : 64, with_last);
+      length = 1 + random_below(16);
+      case (random_below(4))
+        0, 1: begin
+          sew = pick_sew(SEW_MIXED);
+          sew_choice = (random_below(2) == 0) ? int'(sew) : SEW_MIXED;
+          fields = random_fields(group_beats[g], sew, 1'(random_below(2)));
+          add_generated(g, length, sew_choice, fields);
+        end
+        2: add_index_gather(g, length, SEW_MIXED, random_below(3));
+        default: add_gather(g, length, SEW_MIXED, random_below(3), 30);
+      endcase
+    end
+    fork
+      begin
+        /* verilator unroll_disable */
+        for (int k = 0; k < 12; k++) begin
+          src_stall_percent = random_below(60);
+          idx_stall_percent = random_below(60);
+          cfg_write_register(ADDRESS_MODE, {30'd0, 1'b1, k[0]});
+          check_register_masked(ADDRESS_STATUS, 32'h0, 32'h2, "gen_refused under traffic");
+          wait_cycles(random_below(200));
+        end
+      end
+    join
+    wait_idle();
+    check_model_registers("generated_random");
+    check_register(ADDRESS_GROUP, group_value(2'd0, 2'd0, 1'(groups_loaded % 2), 1'(gathers_closed % 2), 0, 0),
+                   "GROUP after random traffic");
+  endtask
+
+  // latency and rate of stride-1 generated gathers
+  task automatic test_generated_workload();
+    int long_first;
+    int g;
+    int span;
+    int rate;
+    int gather_rate;
+    require_generated();
+    cfg_write_register(ADDRESS_MODE, 32'h2);
+
+    long_first = group_count;
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      g = new_group(64, 1'b1);
+      add_generated(g, 72, SEW_MIXED, generated_fields(16'd0, 16'd1));
+    end
+    wait_idle();
+    rate = bits_per_cycle(long_first + 1, 7);
+
+    // one long gather, running past the end of its group
+    g = new_group(64, 1'b1);
+    add_generated(g, 200, SEW_MIXED, generated_fields(16'd0, 16'd1));
+    wait_idle();
+    span = gather_last_result[g] - gather_first_result[g] + 1;
+    gather_rate = (512 * gather_results[g]) / span;
+    if (gather_last_edge[g] - gather_first_edge[g] + 1 != 200) begin
+      $display("ERROR: cycle %0d 200 generated beats taken over %0d edges", cycle,
+               gather_last_edge[g] - gather_first_edge[g] + 1);
+      report_error();
+    end
+
+    $display("FIGURE generated_latency_cycles %0d", max_generated_latency);
+    $display("FIGURE generated_result_bits_per_cycle %0d", rate);
+    $display("FIGURE generated_gather_bits_per_cycle %0d", gather_rate);
+    if (max_generated_latency > 9) begin
+      $display("ERROR: generated latency %0d cycles, more than 9", max_generated_latency);
+      report_error();
+    end
+    if (rate < 512 || gather_rate < 512) begin
+      $display("ERROR: generated gathers below 512 result bits a cycle (%0d between gathers, %0d in one)", rate,
+               gather_rate);
+      report_error();
+    end
+    check_model_registers("generated_workload");
+  endtask
+
+  // In the final revision idx_gen is read on a gather's first beat alone,
+  // generated beats are taken, and STATUS.gen_refused is never set.
+  task automatic test_not_refused();
+    int g;
+    logic [511:0] indices;
+    require_generated();
+
+    // the kind is set by the first beat
+    g = new_group(8, 1'b1);
+    add_index_beat(g, 2'd3, make_indices(8, 2'd3, KIND_INSIDE), 1'b0, 1'b0, 1'b1);
+    add_index_beat(g, 2'd0, make_indices(8, 2'd0, KIND_INSIDE), 1'b0, 1'b1, 1'b0);
+    add_index_beat(g, 2'd2, make_indices(8, 2'd2, KIND_INSIDE), 1'b0, 1'b0, 1'b0);
+    add_index_beat(g, 2'd1, make_indices(8, 2'd1, KIND_INSIDE), 1'b1, 1'b1, 1'b0);
+    g = new_group(5, 1'b1);
+    add_gather(g, 3, SEW_MIXED, KIND_INSIDE, 0);
+    g = new_group(2, 1'b1);
+    add_index_beat(g, 2'd3, make_indices(2, 2'd3, KIND_INSIDE), 1'b1, 1'b1, 1'b1);
+    g = new_group(9, 1'b1);
+    add_gather(g, 2, SEW_MIXED, KIND_RANDOM, 0);
+    g = new_group(16, 1'b1);
+    add_index_beat(g, 2'd1, generated_fields(16'd3, 16'd5), 1'b0, 1'b1, 1'b1);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 5; k++) begin
+      indices = make_indices(16, 2'd0, KIND_INSIDE);
+      add_index_beat(g, pick_sew(SEW_MIXED), indices, k == 4, 1'b0, 1'b0);
+    end
+    wait_idle();
+    check_register(ADDRESS_STATUS, 32'h0, "gen_refused never set");
+
+    // generated beats around writes of STATUS
+    g = new_group(64, 1'b1);
+    add_index_beat(g, 2'd3, generated_fields(16'd0, 16'd1), 1'b0, 1'b1, 1'b1);
+    wait_idle();
+    /* verilator unroll_disable */
+    for (int offset = 0; offset < 40; offset += 3) begin
+      indices = random_data();
+      fork
+        cfg_write_register(ADDRESS_STATUS, (offset % 2 == 0) ? 32'h2 : 32'h3);
+        begin
+          wait (cfg_req === 1'b1);
+          wait_cycles(offset);
+          add_index_beat(g, 2'(offset % 4), indices, 1'b0, 1'b1, 1'b0);
+        end
+      join
+      wait_idle();
+      check_register(ADDRESS_STATUS, 32'h0, "gen_refused after a generated beat");
+    end
+    add_index_beat(g, 2'd2, random_data(), 1'b1, 1'b0, 1'b0);
+    wait_idle();
+
+    // no_last is set, kept by a write of gen_refused and cleared by its own
+    g = new_group(64, 1'b0);
+    add_generated(g, 3, SEW_MIXED, generated_fields(16'd10, 16'd3));
+    wait_idle();
+    check_register(ADDRESS_STATUS, 32'h1, "no_last with generated gathers");
+    cfg_write_register(ADDRESS_STATUS, 32'h2);
+    check_register(ADDRESS_STATUS, 32'h1, "no_last kept by a write of gen_refused");
+    cfg_write_register(ADDRESS_STATUS, 32'h1);
+    check_register(ADDRESS_STATUS, 32'h0, "no_last cleared");
+    check_model_registers("refused, final revision");
+  endtask
+
   initial begin
     if ($value$plusargs("test=%s", test_name)) begin
     end
@@ -1862,7 +2624,13 @@
       "conflict": test_conflict();
       "tables": test_tables();
       "no_last": test_no_last();
-      "refused": test_refused();
+      "refused": begin
+        if (revision == REVISION_GENERATED) begin
+          test_not_refused();
+        end else begin
+          test_refused();
+        end
+      end
       "registers": test_registers();
       "reset_clk": test_reset_clk();
       "reset_cfg": test_reset_cfg();
@@ -1870,6 +2638,12 @@
       "models": test_models();
       "reset_odd": test_reset_odd();
       "release_replay": test_release_replay();
+      "generated": test_generated();
+      "generated_release": test_generated_release();
+      "generated_range": test_generated_range();
+      "generated_patterns": test_generated_patterns();
+      "generated_random": test_generated_random();
+      "generated_workload": test_generated_workload();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         report_error();
