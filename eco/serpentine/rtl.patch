Serpentine raster: odd rows of a sweep run from the last column down to column 0.

--- a/rtl/lme_sweep_seq.sv
+++ b/rtl/lme_sweep_seq.sv
@@ -1,10 +1,11 @@
-// Sweep sequencer of one lane: rasters the measurement window and pushes one
-// update per grid point. Each point takes a margin code handshake, the settle
-// time and the sums of the next dwell valid words, and is measured again with
-// the same codes if a phy_clk reset shows between handshake completion and push.
-// After the last sweep the sequencer waits for its updates to reach the map and
-// requests a copy, and a stop, a clear or a core reset zeroes the lane's map
-// through a clear job.
+// Sweep sequencer of one lane: rasters the measurement window, even rows from
+// column 0 up and odd rows back down, and pushes one update per grid point.
+// Each point takes a margin code handshake, the settle time and the sums of the
+// next dwell valid words, and is measured again with the same codes if a
+// phy_clk reset shows between handshake completion and push. After the last
+// sweep the sequencer waits for its updates to reach the map and requests a
+// copy, and a stop, a clear or a core reset zeroes the lane's map through a
+// clear job.
 module lme_sweep_seq (
   input  logic        clk,
   input  logic        rst_n,
@@ -83,6 +84,11 @@
   logic [4:0]  column;
   logic [4:0]  row;
   logic [7:0]  sweep;
+  logic        reverse;
+  logic [4:0]  column_end;
+  logic [4:0]  column_increment;
+  logic [5:0]  phase_increment;
+  logic        turn_back;
   logic [15:0] timer;
   logic [15:0] error_sum;
   logic [15:0] transition_sum;
@@ -121,31 +127,55 @@
   end
 
   // Raster position
-  assign last_column = (column == phase_last);
+  assign last_column = (column == column_end);
   assign last_row = (row == offset_last);
   assign last_sweep = (sweep == sweep_last);
   assign settle_none = (settle == 16'd0);
+  assign column_increment = {{4{reverse}}, 1'b1};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       column <= 5'd0;
       row <= 5'd0;
       sweep <= 8'd0;
+      reverse <= 1'b0;
     end else if (start_accept) begin
       column <= 5'd0;
       row <= 5'd0;
       sweep <= 8'd0;
+      reverse <= 1'b0;
     end else if (push) begin
       if (!last_column) begin
-        column <= column + 5'd1;
+        column <= column + column_increment;
+      end else if (!last_row) begin
+        row <= row + 5'd1;
+        reverse <= ~reverse;
       end else begin
         column <= 5'd0;
-        if (!last_row) begin
-          row <= row + 5'd1;
-        end else begin
-          row <= 5'd0;
-          sweep <= sweep + 8'd1;
-        end
+        row <= 5'd0;
+        sweep <= sweep + 8'd1;
+        reverse <= 1'b0;
+      end
+    end
+  end
+
+  // Row direction
+  // We register the row's end column and its signed phase increment, so the
+  // row-end compare and the code adder start from flops as before and a turn
+  // puts no mux in front of them.
+  assign turn_back = ~reverse & ~last_row;
+
+  always_ff @(posedge clk) begin
+    if (start_accept) begin
+      column_end <= 5'(desc[17:12] - 6'd1);
+      phase_increment <= desc[11:6];
+    end else if (push && last_column) begin
+      if (turn_back) begin
+        column_end <= 5'd0;
+        phase_increment <= 6'd0 - phase_step;
+      end else begin
+        column_end <= phase_last;
+        phase_increment <= phase_step;
       end
     end
   end
@@ -157,14 +187,12 @@
       point_offset <= desc[23:18];
     end else if (push) begin
       if (!last_column) begin
-        point_phase <= point_phase + phase_step;
+        point_phase <= point_phase + phase_increment;
+      end else if (!last_row) begin
+        point_offset <= point_offset + offset_step;
       end else begin
         point_phase <= phase_start;
-        if (!last_row) begin
-          point_offset <= point_offset + offset_step;
-        end else begin
-          point_offset <= offset_start;
-        end
+        point_offset <= offset_start;
       end
     end
   end
