RTL change of the final revision (ID revision 0x01): generated indices,
base + stride * n, in the index input of the top and in every slice, and
the REPLAY registers' lost flag of eco/metal_rtl.patch.
make final-src (flow/final.mk) applies it to a copy of rtl/ and tb/ in the
build folder, ahead of eco/tb.patch. Rewrite it from an edited copy with
eco/rediff.sh rtl COPY.

diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm.sv b/rtl/vperm.sv
--- a/rtl/vperm.sv
+++ b/rtl/vperm.sv
@@ -184,9 +184,8 @@
   );
 
   // slices, north row then south row
-  // slice_id is each slice's place among the 64-bit result lanes. The base
-  // reads it nowhere; it is there so that the slice's pins hold for the
-  // final drop, whose generated indices need the position.
+  // slice_id is each slice's place among the 64-bit result lanes, which
+  // sets the positions of its generated indices.
 
   vperm_slice u_slice_0 (
     .clk(clk),
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_generate_lanes.sv b/rtl/vperm_generate_lanes.sv
--- /dev/null
+++ b/rtl/vperm_generate_lanes.sv
@@ -0,0 +1,78 @@
+// Lane indices of a generated set at the queue head. Element f of the slice
+// has index first + f*stride, or second + (f-1)*stride for odd f, so each
+// element takes one add of an even multiple of the stride. Lane l reads
+// element l >> SEW code, and its byte address and range flag follow from
+// that element's 16-bit index as for an index set, except that an index at
+// SEW 8 reaches all 4,096 bytes.
+module vperm_generate_lanes
+  import vperm_pkg::*;
+(
+  input  logic [1:0]              sew,
+  input  logic [6:0]              beats,
+  input  logic [63:0]             terms,
+
+  output logic [LANES-1:0][11:0]  address,
+  output logic [LANES-1:0]        in_range
+);
+
+  logic [15:0]              first;
+  logic [15:0]              second;
+  logic [15:0]              stride;
+  logic [15:0]              triple;
+  logic [3:0][15:0]         step;
+  logic [LANES-1:0][15:0]   index;
+  logic [9:0]               bound;
+  logic [LANES-1:0]         element_in_range;
+
+  assign {triple, stride, second, first} = terms;
+
+  // element indices
+  assign step[0] = '0;
+  assign step[1] = stride << 1;
+  assign step[2] = stride << 2;
+  assign step[3] = triple << 1;
+
+  always_comb begin
+    for (int f = 0; f < LANES; f++) begin
+      index[f] = ((f % 2 == 1) ? second : first) + step[f/2];
+    end
+  end
+
+  // range, against the group's element count beats*512/SEW
+  // The count is a multiple of eight, so the three low index bits are left
+  // out of the compare.
+  assign bound = {3'd0, beats} << (2'd3 - sew);
+
+  always_comb begin
+    for (int f = 0; f < LANES; f++) begin
+      element_in_range[f] = index[f][15:3] < {3'd0, bound};
+    end
+  end
+
+  // lanes
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [2:0] lane_number;
+      lane_number = 3'(lane);
+      case (sew)
+        2'd0: begin
+          address[lane] = index[lane][11:0];
+          in_range[lane] = element_in_range[lane];
+        end
+        2'd1: begin
+          address[lane] = {index[lane/2][10:0], lane_number[0]};
+          in_range[lane] = element_in_range[lane/2];
+        end
+        2'd2: begin
+          address[lane] = {index[lane/4][9:0], lane_number[1:0]};
+          in_range[lane] = element_in_range[lane/4];
+        end
+        default: begin
+          address[lane] = {index[0][8:0], lane_number};
+          in_range[lane] = element_in_range[0];
+        end
+      endcase
+    end
+  end
+
+endmodule
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_index_generate.sv b/rtl/vperm_index_generate.sv
--- /dev/null
+++ b/rtl/vperm_index_generate.sv
@@ -0,0 +1,79 @@
+// Generated indices of a slice, in the stage from the deal input register to
+// the queue. Slice s holds elements s*K to s*K+K-1 of a beat, K = 8 >> SEW
+// code, so the set's first element has index W + stride*s*K, where W is the
+// index of the beat's element 0. W is the base on a gather's first set and
+// then advances by stride*512/SEW with each set. We write the first two
+// element indices, the stride and three times the stride into the entry, so
+// that the head reaches every element index with one add.
+module vperm_index_generate
+  import vperm_pkg::*;
+(
+  input  logic         clk,
+  input  logic         reset,
+  input  logic [2:0]   slice_number,
+
+  // deal, as the deal input register takes it
+  input  logic         deal_valid,
+  input  logic [31:0]  deal_word,
+
+  // deal input register
+  input  logic         set_valid,
+  input  logic         set_gen,
+  input  logic         set_last,
+  input  logic [1:0]   set_sew,
+
+  // entry fields of a generated set
+  output logic [63:0]  set_terms
+);
+
+  logic             gather_start;
+  logic             deal_start;
+  logic [15:0]      beat_start;
+  logic [15:0]      stride;
+
+  logic [15:0]      stride_k;
+  logic [2:0][15:0] slice_rows;
+  logic [15:0]      first;
+  logic [15:0]      second;
+  logic [15:0]      triple;
+  logic [15:0]      beat_start_next;
+
+  // gather boundary, for the set in the deal input register
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      gather_start <= 1'b1;
+    end else if (set_valid) begin
+      gather_start <= set_last;
+    end
+  end
+
+  // W and stride of the set in the deal input register
+  // A gather's first set loads base and stride from the deal wires on the
+  // edge that takes it into the deal input register, so that no select
+  // stands in front of the adds below.
+  assign deal_start = deal_valid & (set_valid ? set_last : gather_start);
+
+  always_ff @(posedge clk) begin
+    if (deal_start) begin
+      beat_start <= deal_word[15:0];
+      stride <= deal_word[31:16];
+    end else if (set_valid && set_gen) begin
+      beat_start <= beat_start_next;
+    end
+  end
+
+  assign beat_start_next = beat_start + (stride << (3'd6 - {1'b0, set_sew}));
+
+  // stride times s*K, as three rows
+  assign stride_k = stride << (2'd3 - set_sew);
+  assign slice_rows[0] = slice_number[0] ? stride_k : '0;
+  assign slice_rows[1] = slice_number[1] ? stride_k << 1 : '0;
+  assign slice_rows[2] = slice_number[2] ? stride_k << 2 : '0;
+
+  // elements 0 and 1 of the slice, and the steps the head adds
+  assign first = beat_start + slice_rows[0] + slice_rows[1] + slice_rows[2];
+  assign second = first + stride;
+  assign triple = stride + (stride << 1);
+  assign set_terms = {triple, stride, second, first};
+
+endmodule
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_index_input.sv b/rtl/vperm_index_input.sv
--- a/rtl/vperm_index_input.sv
+++ b/rtl/vperm_index_input.sv
@@ -4,6 +4,9 @@
 // element is in range when its index shifted right by 6 - SEW code is below
 // the beat count of its half, so we compare six bits and require every
 // higher bit to be zero, and no product of the 64-bit index is formed.
+// A gather's first beat sets its kind. Every beat of a generated gather is
+// dealt with the beat count on the range wires, since each slice forms its
+// own indices and range flags from the base and stride.
 module vperm_index_input (
   input  logic         clk,
   input  logic         rst_n,
@@ -29,10 +32,14 @@
   output logic [511:0] deal_element,
   output logic [63:0]  deal_range,
 
-  // sticky status event
+  // sticky status event, never raised in this revision
   output logic         gen_refused
 );
 
+  logic         gather_start;
+  logic         gather_gen;
+  logic         beat_gen;
+
   logic         port_valid;
   logic         port_last;
   logic [1:0]   port_sew;
@@ -47,6 +54,19 @@
   logic [7:0]   range_64;
   logic [63:0]  range_flags;
 
+  // gather kind, from idx_gen of the first beat only
+  assign beat_gen = gather_start ? idx_gen : gather_gen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gather_start <= 1'b1;
+      gather_gen <= 1'b0;
+    end else if (idx_valid && idx_ready) begin
+      gather_start <= idx_last;
+      gather_gen <= beat_gen;
+    end
+  end
+
   // port register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -60,7 +80,7 @@
     if (idx_valid && idx_ready) begin
       port_last <= idx_last;
       port_sew <= idx_sew;
-      port_gen <= idx_gen;
+      port_gen <= beat_gen;
       port_half <= read_half;
       port_beats <= read_beats;
       port_data <= idx_data;
@@ -83,8 +103,8 @@
     end
   end
 
-  // one flag per byte lane
-  // A refused generated beat gets no lane in range, so that it returns zero.
+  // one flag per byte lane, or the beat count for every slice of a
+  // generated beat
   always_comb begin
     for (int b = 0; b < 64; b++) begin
       case (port_sew)
@@ -93,7 +113,11 @@
         2'd2: range_flags[b] = range_32[b/4];
         default: range_flags[b] = range_64[b/8];
       endcase
-      range_flags[b] = range_flags[b] && !port_gen;
+    end
+    if (port_gen) begin
+      for (int s = 0; s < 8; s++) begin
+        range_flags[8*s +: 8] = {1'b0, port_beats};
+      end
     end
   end
 
@@ -101,16 +125,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       deal_valid <= 1'b0;
-      gen_refused <= 1'b0;
     end else begin
       deal_valid <= port_valid;
-      gen_refused <= port_valid && port_gen;
     end
   end
 
   always_ff @(posedge clk) begin
     if (port_valid) begin
       deal_last <= port_last;
+      deal_gen <= port_gen;
       deal_half <= port_half;
       deal_sew <= port_sew;
       deal_element <= port_data;
@@ -118,7 +141,7 @@
     end
   end
 
-  // generated indices belong to the final drop
-  assign deal_gen = 1'b0;
+  // generated beats are accepted, not refused
+  assign gen_refused = 1'b0;
 
 endmodule
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_index_queue.sv b/rtl/vperm_index_queue.sv
--- a/rtl/vperm_index_queue.sv
+++ b/rtl/vperm_index_queue.sv
@@ -3,6 +3,10 @@
 // pointer, and the head is the oldest entry, or the deal input register itself
 // while the queue is empty (fall-through). The decoded-request register takes
 // the head with take, and each set taken returns a credit to the top.
+// A generated set is written with its first element indices and stride
+// steps, and the head adds them up for each lane. It never falls through,
+// because those adds behind the ones of the deal stage would not fit in one
+// cycle, so it spends one more cycle here than an index set.
 module vperm_index_queue
   import vperm_pkg::*;
 #(
@@ -12,10 +16,12 @@
   input  logic                    reset,
   input  logic                    gate_open,
   input  logic                    scan_en,
+  input  logic [2:0]              slice_number,
 
   // deal, from the top
   input  logic                    deal_valid,
   input  logic                    deal_last,
+  input  logic                    deal_gen,
   input  logic                    deal_half,
   input  logic [1:0]              deal_sew,
   input  logic [63:0]             deal_element,
@@ -29,24 +35,38 @@
   output logic                    head_half,
   output logic [1:0]              head_sew,
   output logic [63:0]             head_element,
-  output logic [LANES-1:0]        head_range
+  output logic [LANES-1:0]        head_range,
+  output logic                    head_gen,
+  output logic [LANES-1:0][11:0]  head_address
 );
 
-  localparam int ENTRY_BITS = 2 + 2 + 64 + LANES;
+  localparam int ENTRY_BITS = 3 + 2 + 64 + LANES;
   localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
   localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
   localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(QUEUE_DEPTH - 1);
 
   logic                         deal_valid_q;
   logic [ENTRY_BITS-1:0]        deal_entry_q;
+  logic                         set_gen;
+  logic                         set_last;
+  logic [1:0]                   set_sew;
+  logic [63:0]                  set_element;
+  logic [63:0]                  set_terms;
+  logic [ENTRY_BITS-1:0]        set_entry;
   logic [POINTER_BITS-1:0]      write_pointer;
-  logic [POINTER_BITS-1:0]      read_pointer;
+  logic [QUEUE_DEPTH-1:0]       read_slot;
   logic [COUNT_BITS-1:0]        count;
   logic [ENTRY_BITS-1:0]        entries [QUEUE_DEPTH];
   logic                         queue_empty;
   logic                         read;
   logic [ENTRY_BITS-1:0]        stored_entry;
   logic [ENTRY_BITS-1:0]        head_entry;
+  logic                         stored_gen;
+  logic [1:0]                   stored_sew;
+  logic [6:0]                   stored_beats;
+  logic [63:0]                  stored_element;
+  logic [LANES-1:0]             generated_range;
+  logic [LANES-1:0]             entry_range;
 
   // deal input register
   always_ff @(posedge clk) begin
@@ -58,9 +78,29 @@
   end
 
   always_ff @(posedge clk) begin
-    deal_entry_q <= {deal_last, deal_half, deal_sew, deal_range, deal_element};
+    deal_entry_q <= {deal_gen, deal_last, deal_half, deal_sew, deal_range, deal_element};
   end
 
+  // generated set into its entry
+  assign {set_gen, set_last} = deal_entry_q[ENTRY_BITS-1 -: 2];
+  assign set_sew = deal_entry_q[ENTRY_BITS-4 -: 2];
+  assign set_element = deal_entry_q[63:0];
+
+  vperm_index_generate u_index_generate (
+    .clk(clk),
+    .reset(reset),
+    .slice_number(slice_number),
+    .deal_valid(deal_valid),
+    .deal_word(deal_element[31:0]),
+    .set_valid(deal_valid_q),
+    .set_gen(set_gen),
+    .set_last(set_last),
+    .set_sew(set_sew),
+    .set_terms(set_terms)
+  );
+
+  assign set_entry = {deal_entry_q[ENTRY_BITS-1:64], set_gen ? set_terms : set_element};
+
   // The write enable stays behind the gate, because gate_open must change no
   // result.
   for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
@@ -79,7 +119,7 @@
 
     always_ff @(posedge entry_clk) begin
       if (write) begin
-        entry <= deal_entry_q;
+        entry <= set_entry;
       end
     end
 
@@ -87,28 +127,46 @@
   end
 
   // head, with fall-through when empty
+  // The read pointer is one-hot, so that the entry select needs no decode in
+  // front of the generated lanes.
   assign queue_empty = (count == '0);
-  assign head_valid = !queue_empty | deal_valid_q;
+  assign head_valid = !queue_empty | (deal_valid_q & !set_gen);
   always_comb begin
     stored_entry = '0;
     for (int i = 0; i < QUEUE_DEPTH; i++) begin
-      if (read_pointer == POINTER_BITS'(i)) begin
-        stored_entry = stored_entry | entries[i];
-      end
+      stored_entry = stored_entry | (entries[i] & {ENTRY_BITS{read_slot[i]}});
     end
   end
 
   assign head_entry = queue_empty ? deal_entry_q : stored_entry;
-  assign {head_last, head_half, head_sew, head_range, head_element} = head_entry;
+  assign {head_last, head_half, head_sew, entry_range, head_element} = head_entry[ENTRY_BITS-2:0];
   assign read = take & head_valid;
 
+  // generated lanes, from the stored entry alone, since a generated set
+  // never falls through
+  assign stored_gen = stored_entry[ENTRY_BITS-1];
+  assign stored_sew = stored_entry[ENTRY_BITS-4 -: 2];
+  assign stored_beats = stored_entry[64 +: 7];
+  assign stored_element = stored_entry[63:0];
+
+  vperm_generate_lanes u_generate_lanes (
+    .sew(stored_sew),
+    .beats(stored_beats),
+    .terms(stored_element),
+    .address(head_address),
+    .in_range(generated_range)
+  );
+
+  assign head_gen = !queue_empty & stored_gen;
+  assign head_range = head_gen ? generated_range : entry_range;
+
   // The deal input register is written into the queue even when it falls
   // through, and the read pointer then passes it on the same edge. This keeps
   // the late take signal off the entry clock gates.
   always_ff @(posedge clk) begin
     if (reset) begin
       write_pointer <= '0;
-      read_pointer <= '0;
+      read_slot <= QUEUE_DEPTH'(1);
       count <= '0;
       deal_credit <= 1'b0;
     end else begin
@@ -116,7 +174,7 @@
         write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
       end
       if (read) begin
-        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
+        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
       end
       count <= count + COUNT_BITS'(deal_valid_q) - COUNT_BITS'(read);
       deal_credit <= read;
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_pkg.sv b/rtl/vperm_pkg.sv
--- a/rtl/vperm_pkg.sv
+++ b/rtl/vperm_pkg.sv
@@ -11,7 +11,7 @@
 
   // ID's revision field (Interface of vperm, "Revisions"): 0x00 for the
   // base, 0x01 for the final revision, 0x02 for the base changed in metal
-  localparam logic [7:0] REVISION = 8'h00;
+  localparam logic [7:0] REVISION = 8'h01;
 
   // register map
   localparam logic [5:0] ADDR_ID = 6'h00;
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_registers.sv b/rtl/vperm_registers.sv
--- a/rtl/vperm_registers.sv
+++ b/rtl/vperm_registers.sv
@@ -47,6 +47,7 @@
   logic [1:0]              status_clear;
   logic [SLICES-1:0]       replay_seen;
   logic [15:0]             replay_count [SLICES];
+  logic [SLICES-1:0]       replay_lost;
   logic [31:0]             read_value;
 
   // request synchronizer
@@ -114,6 +115,20 @@
     end
   end
 
+  // REPLAY lost flags, set by a replay cycle that a full counter could not
+  // count; a write clears the flag with its counter and wins on the same edge
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SLICES; s++) begin
+      if (!rst_n) begin
+        replay_lost[s] <= 1'b0;
+      end else if (write_replay && (hold_address[2:0] == 3'(s))) begin
+        replay_lost[s] <= 1'b0;
+      end else if (replay_seen[s] && (replay_count[s] == 16'hffff)) begin
+        replay_lost[s] <= 1'b1;
+      end
+    end
+  end
+
   // read
   always_comb begin
     read_value = 32'd0;
@@ -124,7 +139,7 @@
       ADDR_GROUP: read_value = {9'd0, half_beats[1], 1'b0, half_beats[0], 2'd0, read_half, load_half, half_state[1], half_state[0]};
       default: begin
         if (hold_address[5:3] == ADDR_REPLAY[5:3]) begin
-          read_value = {16'd0, replay_count[hold_address[2:0]]};
+          read_value = {15'd0, replay_lost[hold_address[2:0]], replay_count[hold_address[2:0]]};
         end
       end
     endcase
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_request_decode.sv b/rtl/vperm_request_decode.sv
--- a/rtl/vperm_request_decode.sv
+++ b/rtl/vperm_request_decode.sv
@@ -1,8 +1,9 @@
 // Request decode and the decoded-request register at the queue head. Each
 // lane's element number becomes a byte address by SEW, split into bank, row
-// and byte select. The register also keeps, for every pair of lanes, whether
-// they share a bank and whether they conflict there (same bank, other row),
-// so that the pick needs no compare inside its loop.
+// and byte select. A generated set brings its own lane addresses, which
+// reach all 4,096 bytes at every SEW. The register also keeps, for every
+// pair of lanes, whether they share a bank and whether they conflict there
+// (same bank, other row), so that the pick needs no compare inside its loop.
 module vperm_request_decode
   import vperm_pkg::*;
 (
@@ -16,6 +17,8 @@
   input  logic                                source_half,
   input  logic [1:0]                          source_sew,
   input  logic [63:0]                         source_element,
+  input  logic                                source_gen,
+  input  logic [LANES-1:0][11:0]              source_address,
 
   // decoded-request register
   output logic                                head_valid,
@@ -52,6 +55,9 @@
         2'd2: address[lane] = {source_element[32*(lane/4) +: 10], lane_number[1:0]};
         default: address[lane] = {source_element[8:0], lane_number};
       endcase
+      if (source_gen) begin
+        address[lane] = source_address[lane];
+      end
       bank[lane] = address[lane][6:3];
       row[lane] = address[lane][11:7];
     end
diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_slice.sv b/rtl/vperm_slice.sv
--- a/rtl/vperm_slice.sv
+++ b/rtl/vperm_slice.sv
@@ -33,9 +33,7 @@
   // deal, north
   input  logic         deal_valid,
   input  logic         deal_last,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         deal_gen,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic         deal_half,
   input  logic [1:0]   deal_sew,
   input  logic [63:0]  deal_element,
@@ -49,9 +47,7 @@
   input  logic         res_ready,
 
   // control, north
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0]   slice_id,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [1:0]   ctl_mode,
   output logic         ctl_replay,
   output logic         ctl_release
@@ -62,6 +58,7 @@
 
   logic                                reset;
   logic [1:0]                          mode;
+  logic [2:0]                          slice_number;
 
   logic [BANKS-1:0]                    write_enable;
   logic [5:0]                          write_row;
@@ -74,6 +71,8 @@
   logic [1:0]                          next_sew;
   logic [63:0]                         next_element;
   logic [LANES-1:0]                    next_range;
+  logic                                next_gen;
+  logic [LANES-1:0][11:0]              next_address;
 
   logic                                head_valid;
   logic                                head_last;
@@ -102,14 +101,14 @@
   logic                                push_last;
   logic [LANES*8-1:0]                  push_data;
 
-  // reset and mode
+  // reset, mode and slice number
   always_ff @(posedge clk) begin
     reset <= !rst_n;
     mode <= ctl_mode;
+    slice_number <= slice_id;
   end
 
-  // The chains are stitched in the layout, and deal_gen is always low in
-  // this revision, so neither scan_in nor deal_gen is read here.
+  // The chains are stitched in the layout, so scan_in is not read here.
   assign scan_out = '0;
 
   // write path
@@ -139,8 +138,10 @@
     .reset(reset),
     .gate_open(mode[0]),
     .scan_en(scan_en),
+    .slice_number(slice_number),
     .deal_valid(deal_valid),
     .deal_last(deal_last),
+    .deal_gen(deal_gen),
     .deal_half(deal_half),
     .deal_sew(deal_sew),
     .deal_element(deal_element),
@@ -152,7 +153,9 @@
     .head_half(next_half),
     .head_sew(next_sew),
     .head_element(next_element),
-    .head_range(next_range)
+    .head_range(next_range),
+    .head_gen(next_gen),
+    .head_address(next_address)
   );
 
   // request decode
@@ -165,6 +168,8 @@
     .source_half(next_half),
     .source_sew(next_sew),
     .source_element(next_element),
+    .source_gen(next_gen),
+    .source_address(next_address),
     .head_valid(head_valid),
     .head_last(head_last),
     .head_half(head_half),
