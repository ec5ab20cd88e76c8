diff -ruN a/rtl/vfe_register_file.sv b/rtl/vfe_register_file.sv
--- a/rtl/vfe_register_file.sv	2026-12-26 01:46:15.002520322 +0000
+++ b/rtl/vfe_register_file.sv	2026-12-26 01:46:18.492923250 +0000
@@ -69,6 +69,7 @@
   localparam logic [9:0] WORD_POINTS        = 10'h005;
   localparam logic [9:0] WORD_DROPPED       = 10'h006;
   localparam logic [9:0] WORD_VOXELS        = 10'h007;
+  localparam logic [9:0] WORD_RELEASE       = 10'h008;
   localparam logic [9:0] WORD_FWEIGHT       = 10'h040;
   localparam logic [9:0] WORD_LWEIGHT       = 10'h060;
   localparam logic [9:0] WORD_FBIAS         = 10'h080;
@@ -124,7 +125,8 @@
   assign address_word  = haddr[11:2];
   assign address_error = (hsize != 3'b010)
                        | (haddr[1:0] != 2'b00)
-                       | ~((address_word[9:3] == 7'd0) | is_configuration(address_word));
+                       | ~((address_word[9:3] == 7'd0) | (address_word == WORD_RELEASE)
+                           | is_configuration(address_word));
 
   // Reads are decoded in the address phase, so the data phase only selects
   assign read_select[READ_STATUS]     = address_word == WORD_STATUS;
@@ -414,8 +416,16 @@
   assign read_values[READ_MSHIFT]     = {27'd0, mshift_q[word_q[3:0]]};
   assign read_values[READ_LSHIFT]     = {27'd0, lshift_q};
 
+  // RELEASE (release 2.2) is read-only and has no read_select_q bit: the data
+  // phase decodes it from active_q, write_q and word_q, so that the register
+  // file gains no flop.
+  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0202;
+
+  logic release_read;
+  assign release_read = active_q & ~write_q & (word_q == WORD_RELEASE);
+
   always_comb begin
-    hrdata = 32'd0;
+    hrdata = {32{release_read}} & RELEASE_VALUE;
     for (int index = 0; index < READS; index++) begin
       hrdata = hrdata | ({32{read_select_q[index]}} & read_values[index]);
     end
