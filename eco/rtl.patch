diff -ru a/rtl/dedisp_tile.sv b/rtl/dedisp_tile.sv
--- a/rtl/dedisp_tile.sv
+++ b/rtl/dedisp_tile.sv
@@ -50,6 +50,7 @@
   logic                        warm;
   logic [15:0]                 frames_skipped;
   logic [15:0]                 frames_truncated;
+  logic                        credit_error;
   logic [15:0]                 blocks;
   logic                        config_valid;
   logic                        config_enable;
@@ -121,7 +122,8 @@
     .warm             (warm),
     .frames_skipped   (frames_skipped),
     .frames_truncated (frames_truncated),
-    .blocks           (blocks)
+    .blocks           (blocks),
+    .credit_error     (credit_error)
   );
 
   tile_tables #(
@@ -282,6 +284,7 @@
     .config_credits     (config_credits),
     .frame_active       (frame_active),
     .warm               (warm),
+    .credit_error       (credit_error),
     .short_spectra      (short_spectra),
     .stray_beats        (stray_beats),
     .frames_skipped     (frames_skipped),
diff -ru a/rtl/tile_command.sv b/rtl/tile_command.sv
--- a/rtl/tile_command.sv
+++ b/rtl/tile_command.sv
@@ -25,6 +25,7 @@
   output logic [7:0]          config_credits,
   input  logic                frame_active,
   input  logic                warm,
+  input  logic                credit_error,
   input  logic [15:0]         short_spectra,
   input  logic [15:0]         stray_beats,
   input  logic [15:0]         frames_skipped,
@@ -108,7 +109,7 @@
   // response
   always_comb begin
     case (request_index[2:0])
-      3'd2:    register_value = 22'({warm, frame_active});
+      3'd2:    register_value = 22'({credit_error, warm, frame_active});
       3'd3:    register_value = 22'(short_spectra);
       3'd4:    register_value = 22'(stray_beats);
       3'd5:    register_value = 22'(frames_skipped);
diff -ru a/rtl/tile_sequencer.sv b/rtl/tile_sequencer.sv
--- a/rtl/tile_sequencer.sv
+++ b/rtl/tile_sequencer.sv
@@ -1,10 +1,11 @@
 // Trial sequencer.
 // It times every block from the release of its last spectrum, keeps the hole
 // around the partitions' write window, and walks the 256 trials of the newest
-// complete block, one table read every two edges while credits last. The
-// decision for a table read is made one edge early, so that the SRAM pin
-// registers hold it when the SRAMs sample, and all timing below counts in
-// those SRAM edges.
+// complete block, one table read every two edges while credits last. A
+// credit returned beyond the depth that the first configuration gave is
+// dropped and flagged. The decision for a table read is made one edge early,
+// so that the SRAM pin registers hold it when the SRAMs sample, and all
+// timing below counts in those SRAM edges.
 module tile_sequencer (
   input  logic        clk,
   input  logic        core_reset_n,
@@ -19,7 +20,8 @@
   output logic        warm,
   output logic [15:0] frames_skipped,
   output logic [15:0] frames_truncated,
-  output logic [15:0] blocks
+  output logic [15:0] blocks,
+  output logic        credit_error
 );
 
   // Edges after the release of a block's last spectrum: spectrum_done is
@@ -51,8 +53,11 @@
   logic       truncate;
   logic       running;
   logic       credit_pin;
+  logic       credit_returned;
+  logic       credit_excess;
   logic       credit_add;
   logic [7:0] credits;
+  logic [7:0] credit_depth;
   logic       configured;
   logic       enable;
 
@@ -166,7 +171,10 @@
     end
   end
 
-  assign credit_add = credit_pin & configured;
+  // A pulse with no credit outstanding is dropped, also on the edge of a read.
+  assign credit_returned = credit_pin & configured;
+  assign credit_excess = credit_returned & (credits == credit_depth);
+  assign credit_add = credit_returned & ~credit_excess;
 
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
@@ -188,4 +196,20 @@
     end
   end
 
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      credit_depth <= '0;
+    end else if (config_valid && !configured) begin
+      credit_depth <= config_credits;
+    end
+  end
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      credit_error <= 1'b0;
+    end else if (credit_excess) begin
+      credit_error <= 1'b1;
+    end
+  end
+
 endmodule
