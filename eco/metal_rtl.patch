RTL change of the base made in metal (ID revision 0x02): the REPLAY
registers' lost flag (Interface of vperm, "Revisions"). The metal ECO of
the top (flow/metal.mk) is checked against this RTL, synthesized. Rewrite it
from an edited copy with eco/rediff.sh rtl COPY metal_rtl.

diff -ruN -x '*.orig' -x '*.rej' a/rtl/vperm_pkg.sv b/rtl/vperm_pkg.sv
--- a/rtl/vperm_pkg.sv
+++ b/rtl/vperm_pkg.sv
@@ -11,7 +11,7 @@
 
   // ID's revision field (Interface of vperm, "Revisions"): 0x00 for the
   // base, 0x01 for the final revision, 0x02 for the base changed in metal
-  localparam logic [7:0] REVISION = 8'h00;
+  localparam logic [7:0] REVISION = 8'h02;
 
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
