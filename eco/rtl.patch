diff -ru a/rtl/dedisp_tile.sv b/rtl/dedisp_tile.sv
--- a/rtl/dedisp_tile.sv
+++ b/rtl/dedisp_tile.sv
@@ -51,6 +51,7 @@
   logic [15:0]                 frames_skipped;
   logic [15:0]                 frames_truncated;
   logic                        credit_error;
+  logic                        credit_clear;
   logic [15:0]                 blocks;
   logic                        config_valid;
   logic                        config_enable;
@@ -116,6 +117,7 @@
     .config_valid     (config_valid),
     .config_enable    (config_enable),
     .config_credits   (config_credits),
+    .credit_clear     (credit_clear),
     .read_next        (read_next),
     .index_next       (index_next),
     .frame_active     (frame_active),
@@ -285,6 +287,7 @@
     .frame_active       (frame_active),
     .warm               (warm),
     .credit_error       (credit_error),
+    .credit_clear       (credit_clear),
     .short_spectra      (short_spectra),
     .stray_beats        (stray_beats),
     .frames_skipped     (frames_skipped),
diff -ru a/rtl/tile_ahb.sv b/rtl/tile_ahb.sv
--- a/rtl/tile_ahb.sv
+++ b/rtl/tile_ahb.sv
@@ -1,9 +1,9 @@
 // AHB-Lite slave on the fabric clock.
-// CTRL and CREDITS live here and answer at once. Table accesses and reads of
-// the core registers become one request at a time to the core: its operation,
-// address and data are held in flops that no reset clears, and a toggle,
-// synchronized in the core, hands it over. The configuration goes first after
-// either reset and after every CTRL or CREDITS write.
+// CTRL and CREDITS live here and answer at once. Table accesses, reads of the
+// core registers and STATUS writes become one request at a time to the core:
+// its operation, address and data are held in flops that no reset clears, and
+// a toggle, synchronized in the core, hands it over. The configuration goes
+// first after either reset and after every CTRL or CREDITS write.
 module tile_ahb #(
   parameter int SUBBANDS = 4
 ) (
@@ -54,6 +54,7 @@
   logic        table_space;
   logic        register_space;
   logic        fabric_register;
+  logic        status_register;
   logic        core_access;
   logic        accept;
   logic        address_error;
@@ -116,7 +117,8 @@
   assign table_space = ~ahb_addr[13];
   assign register_space = ahb_addr[13] && ahb_addr[12:5] == '0;
   assign fabric_register = register_space && ahb_addr[4:3] == 2'd0;
-  assign core_access = table_space | (register_space & ~fabric_register & ~ahb_write);
+  assign status_register = register_space && ahb_addr[4:2] == 3'd2;
+  assign core_access = table_space | (register_space & ~fabric_register & (~ahb_write | status_register));
   assign accept = state == IDLE && transfer;
   assign address_error = ~(word_access & (table_space | register_space)) | (core_access & core_down);
 
@@ -266,7 +268,8 @@
 
   // requests to the core
   // A read goes out from its address phase and a table write from its data
-  // phase where the handshake is free, otherwise from SEND.
+  // phase where the handshake is free, otherwise from SEND. A STATUS write
+  // always goes from SEND, in its data phase, as a register read.
   assign read_accept = accept & ~address_error & core_access & ~ahb_write;
   assign access_ready = read_accept | commit | (state == SEND);
   assign access_table = accept ? table_space : phase_table;
@@ -289,7 +292,9 @@
   end
 
   // Held request. Neither reset clears it, so the core can finish a request
-  // that it has taken whatever the fabric does meanwhile.
+  // that it has taken whatever the fabric does meanwhile. Bit 24 carries the
+  // clear of a STATUS write. It is masked for reads, which go out in their
+  // address phase while the bus still holds the previous transfer's data.
   always_ff @(posedge hclk) begin
     if (send_config) begin
       request_op <= OP_CONFIG;
@@ -297,7 +302,7 @@
     end else if (send_access) begin
       request_op <= !access_table ? OP_REGISTER_READ : access_write ? OP_TABLE_WRITE : OP_TABLE_READ;
       request_index <= access_address;
-      request_data <= {ahb_wdata[21:0], half_data};
+      request_data <= {ahb_wdata[21:3], ahb_wdata[2] & access_write, ahb_wdata[1:0], half_data};
     end
   end
 
diff -ru a/rtl/tile_command.sv b/rtl/tile_command.sv
--- a/rtl/tile_command.sv
+++ b/rtl/tile_command.sv
@@ -2,7 +2,8 @@
 // A request arrives as a toggle from the fabric with its operation, address
 // and data held in fabric flops. The core carries it out once (table write or
 // read, configuration, status or counter read), leaves any read data in the
-// response register, and returns the toggle.
+// response register, and returns the toggle. A STATUS write arrives as a
+// register read with bit 2 of its data in request_data[24].
 module tile_command (
   input  logic                clk,
   input  logic                core_reset_n,
@@ -26,6 +27,7 @@
   input  logic                frame_active,
   input  logic                warm,
   input  logic                credit_error,
+  output logic                credit_clear,
   input  logic [15:0]         short_spectra,
   input  logic [15:0]         stray_beats,
   input  logic [15:0]         frames_skipped,
@@ -85,6 +87,7 @@
   assign config_valid = start && request_op == OP_CONFIG;
   assign register_read = start && request_op == OP_REGISTER_READ;
   assign table_start = start && (request_op == OP_TABLE_WRITE || request_op == OP_TABLE_READ);
+  assign credit_clear = register_read & request_data[24];
 
   assign config_enable = request_data[0];
   assign config_credits = request_data[8:1];
diff -ru a/rtl/tile_sequencer.sv b/rtl/tile_sequencer.sv
--- a/rtl/tile_sequencer.sv
+++ b/rtl/tile_sequencer.sv
@@ -3,9 +3,9 @@
 // around the partitions' write window, and walks the 256 trials of the newest
 // complete block, one table read every two edges while credits last. A
 // credit returned beyond the depth that the first configuration gave is
-// dropped and flagged. The decision for a table read is made one edge early,
-// so that the SRAM pin registers hold it when the SRAMs sample, and all
-// timing below counts in those SRAM edges.
+// dropped and flagged until a STATUS write clears the flag. The decision for
+// a table read is made one edge early, so that the SRAM pin registers hold it
+// when the SRAMs sample, and all timing below counts in those SRAM edges.
 module tile_sequencer (
   input  logic        clk,
   input  logic        core_reset_n,
@@ -14,6 +14,7 @@
   input  logic        config_valid,
   input  logic        config_enable,
   input  logic [7:0]  config_credits,
+  input  logic        credit_clear,
   output logic        read_next,
   output logic [7:0]  index_next,
   output logic        frame_active,
@@ -204,11 +205,14 @@
     end
   end
 
+  // An excess in the cycle of a clear wins, so that no excess goes unseen.
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       credit_error <= 1'b0;
     end else if (credit_excess) begin
       credit_error <= 1'b1;
+    end else if (credit_clear) begin
+      credit_error <= 1'b0;
     end
   end
 
