diff -ruN a/model/vfe_model.py b/model/vfe_model.py
--- a/model/vfe_model.py
+++ b/model/vfe_model.py
@@ -22,6 +22,14 @@
 EMPTY = 1 << 2
 LOGIT = 1 << 3
 
+# IRQ_STATUS and IRQ_ENABLE bits
+DONE = 1 << 0
+ERROR = 1 << 1
+START_ERROR = 1 << 2
+ABORT = 1 << 3
+DROP = 1 << 4
+IRQ_ALL = 0x1F
+
 # Timing at COLUMNS = 4, in clk_core cycles
 PASS1_TO_PASS2 = 8
 PASS2_INTERVAL = 4
@@ -241,6 +249,10 @@
     errors: int
     kept: list
 
+    def irq_status(self):
+        """IRQ_STATUS bits set by the tile's return transfer."""
+        return DONE | (ERROR if self.errors else 0) | (DROP if self.dropped else 0)
+
 
 def run_tile(config, pass1, pass2):
     """Function of one tile: pass 1 and pass 2 are the point lists as accepted."""
diff -ruN a/rtl/vfe_register_file.sv b/rtl/vfe_register_file.sv
--- a/rtl/vfe_register_file.sv
+++ b/rtl/vfe_register_file.sv
@@ -360,21 +360,24 @@
   // Interrupt
   // ---------------------------------------------------------------------------
 
-  logic [3:0] irq_enable_q;
-  logic [3:0] irq_enable_next;
-  logic [3:0] irq_status_q;
-  logic [3:0] irq_status_next;
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  // Bit 4 (DROP, release 1.2) is set by a captured return whose dropped count
+  // is not zero; bits 3:0 are as before. A set wins over a clear in one cycle.
+  logic [4:0] irq_enable_q;
+  logic [4:0] irq_enable_next;
+  logic [4:0] irq_status_q;
+  logic [4:0] irq_status_next;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
 
   assign irq_set[0] = return_capture;
   assign irq_set[1] = return_capture & (return_errors != 4'd0);
   assign irq_set[2] = start_refused;
   assign irq_set[3] = abort;
+  assign irq_set[4] = return_capture & (return_dropped != 32'd0);
 
-  assign irq_clear = (write_done & (word_q == WORD_IRQ_STATUS)) ? hwdata[3:0] : 4'd0;
+  assign irq_clear = (write_done & (word_q == WORD_IRQ_STATUS)) ? hwdata[4:0] : 5'd0;
 
-  assign irq_enable_next = (write_done & (word_q == WORD_IRQ_ENABLE)) ? hwdata[3:0] : irq_enable_q;
+  assign irq_enable_next = (write_done & (word_q == WORD_IRQ_ENABLE)) ? hwdata[4:0] : irq_enable_q;
   assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
 
   // The output flop takes the next values, so irq always equals the enabled status
@@ -397,8 +400,8 @@
   logic [READS-1:0][31:0] read_values;
 
   assign read_values[READ_STATUS]     = {28'd0, core_in_reset, tile_running_q, load_request, core_busy};
-  assign read_values[READ_IRQ_ENABLE] = {28'd0, irq_enable_q};
-  assign read_values[READ_IRQ_STATUS] = {28'd0, irq_status_q};
+  assign read_values[READ_IRQ_ENABLE] = {27'd0, irq_enable_q};
+  assign read_values[READ_IRQ_STATUS] = {27'd0, irq_status_q};
   assign read_values[READ_ERRORS]     = {28'd0, errors_q};
   assign read_values[READ_POINTS]     = points_q;
   assign read_values[READ_DROPPED]    = dropped_q;
diff -ruN a/tb/indore_vfe_probe_pkg.sv b/tb/indore_vfe_probe_pkg.sv
--- a/tb/indore_vfe_probe_pkg.sv
+++ b/tb/indore_vfe_probe_pkg.sv
@@ -7,7 +7,7 @@
 
   // IRQ_STATUS checker
   int irq_checkers = 0;
-  int irq_races [4] = '{0, 0, 0, 0};
+  int irq_races [5] = '{0, 0, 0, 0, 0};
 
   // Clock gates and the rule for the edge that ends the current cycle
   localparam int GATE_WORD       = 0;
diff -ruN a/tb/indore_vfe_probes.sv b/tb/indore_vfe_probes.sv
--- a/tb/indore_vfe_probes.sv
+++ b/tb/indore_vfe_probes.sv
@@ -19,13 +19,13 @@
   input logic [2:0]  hsize,
   input logic [11:0] haddr,
   input logic [31:0] hwdata,
-  input logic [3:0]  irq_set,
-  input logic [3:0]  irq_status_q
+  input logic [4:0]  irq_set,
+  input logic [4:0]  irq_status_q
 );
   import indore_vfe_probe_pkg::*;
 
   logic       clear_phase;
-  logic [3:0] clear;
+  logic [4:0] clear;
 
   initial irq_checkers++;
 
@@ -33,14 +33,14 @@
     if (!hresetn) clear_phase <= 1'b0;
     else if (hready) clear_phase <= hsel && htrans[1] && hwrite && haddr == 12'h00C && hsize == 3'd2;
 
-  assign clear = (clear_phase && hreadyout) ? hwdata[3:0] : 4'd0;
+  assign clear = (clear_phase && hreadyout) ? hwdata[4:0] : 5'd0;
 
   always @(posedge hclk)
     if (hresetn)
-      for (int index = 0; index < 4; index++)
+      for (int index = 0; index < 5; index++)
         if (irq_set[index] && clear[index]) irq_races[index]++;
 
-  for (genvar index = 0; index < 4; index++) begin : g_bit
+  for (genvar index = 0; index < 5; index++) begin : g_bit
     assert property (@(posedge hclk) disable iff (!hresetn)
                      irq_set[index] && clear[index] |=> irq_status_q[index])
       else $error("IRQ_STATUS bit %0d lost to a clear in the cycle of its set", index);
diff -ruN a/tb/indore_vfe_tb.sv b/tb/indore_vfe_tb.sv
--- a/tb/indore_vfe_tb.sv
+++ b/tb/indore_vfe_tb.sv
@@ -77,6 +77,9 @@
   localparam logic [31:0] ERROR         = 32'h2;
   localparam logic [31:0] START_ERROR   = 32'h4;
   localparam logic [31:0] ABORT         = 32'h8;
+  localparam logic [31:0] DROP          = 32'h10;
+  localparam logic [31:0] IRQ_ALL       = 32'h1F;
+  localparam int          IRQ_BITS      = 5;
 
   localparam logic [2:0] WORD = 3'd2;
 
@@ -582,7 +585,7 @@
   logic [31:0] request_rdata;
   int          request_waits;
   bit          request_error;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_enable;
   logic        sampled_irq;
 
   task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
@@ -626,8 +629,8 @@
     ahb_data_phase(rdata, waits, error);
 
     // irq is high in exactly the cycles with an enabled IRQ_STATUS bit.
-    if (!error && write && address == A_IRQ_ENABLE && size == WORD && !hready_hold) irq_enable = wdata[3:0];
-    if (!error && !write && address == A_IRQ_STATUS && size == WORD && sampled_irq !== |(rdata[3:0] & irq_enable))
+    if (!error && write && address == A_IRQ_ENABLE && size == WORD && !hready_hold) irq_enable = wdata[4:0];
+    if (!error && !write && address == A_IRQ_STATUS && size == WORD && sampled_irq !== |(rdata[4:0] & irq_enable))
       fail($sformatf("irq %b while IRQ_STATUS reads 0x%0h with IRQ_ENABLE 0x%0h", sampled_irq, rdata, irq_enable));
   endtask
 
@@ -737,7 +740,7 @@
   task automatic ahb_reset(input int length = AHB_RESET_CYCLES);
     ahb_edge();
     hresetn = 1'b0;
-    irq_enable = 4'h0;
+    irq_enable = 5'h0;
     hsel    = 1'b0;
     htrans  = 2'b00;
     repeat (length) ahb_edge();
@@ -754,7 +757,7 @@
     repeat (8) core_edge();
     ahb_edge();
     hresetn = 1'b1;
-    irq_enable = 4'h0;
+    irq_enable = 5'h0;
     monitors_on = 1'b1;
 
     // first access right after the release, then the core's own state
@@ -942,6 +945,17 @@
   // --------------------------------------------------------------------------
   // Tiles
   // --------------------------------------------------------------------------
+  // Only the random suite has clean tiles with drops, so tests that need
+  // them load it in mid-run. Configuration set numbers change with it.
+  localparam string DROP_SUITE = "random";
+  localparam int    DROP_TILE  = 1;
+  localparam int    CLEAN_TILE = 8;
+
+  task automatic switch_suite(input string suite);
+    load_cases(suite);
+    loaded_config = -1;
+  endtask
+
   task automatic tile_start(input int tile);
     if (loaded_config != tile_word(tile, T_CONFIG)) write_config(tile_word(tile, T_CONFIG));
     clear_measurements();
@@ -949,6 +963,12 @@
     ahb_write(A_CTRL, 32'h1);
   endtask
 
+  // IRQ_STATUS bits that the return of a tile sets
+  function automatic logic [31:0] tile_irq(input int tile);
+    return DONE | ((tile_word(tile, T_ERRORS) != 0) ? ERROR : 32'h0)
+                | ((tile_word(tile, T_DROPPED) != 0) ? DROP : 32'h0);
+  endfunction
+
   task automatic tile_finish(input int tile, input logic [31:0] extra_irq);
     logic [31:0] data;
     logic [31:0] expected_irq;
@@ -960,7 +980,7 @@
     read_check(A_POINTS, tile_word(tile, T_POINTS), $sformatf("tile %0d POINTS", tile));
     read_check(A_DROPPED, tile_word(tile, T_DROPPED), $sformatf("tile %0d DROPPED", tile));
     read_check(A_VOXELS, tile_word(tile, T_VOXELS), $sformatf("tile %0d VOXELS", tile));
-    expected_irq = DONE | extra_irq | ((tile_word(tile, T_ERRORS) != 0) ? ERROR : 32'h0);
+    expected_irq = tile_irq(tile) | extra_irq;
     read_check(A_IRQ_STATUS, expected_irq, $sformatf("tile %0d IRQ_STATUS", tile));
     ahb_read(A_IRQ_ENABLE, enabled);
     if (irq !== |(enabled & expected_irq)) fail($sformatf("tile %0d: irq %b with IRQ_STATUS 0x%0h", tile, irq, expected_irq));
@@ -1140,20 +1160,22 @@
     ahb_pair(A_LBIAS, 32'h0F0F_A5A5, 1'b0, A_LBIAS, 32'h0, data, waits);
     if (data !== 32'h0F0F_A5A5 || waits != 0)
       fail($sformatf("LBIAS read behind its write: 0x%08h, %0d wait states", data, waits));
-    ahb_pair(A_IRQ_ENABLE, 32'h5, 1'b0, A_IRQ_ENABLE, 32'h0, data, waits);
-    if (data !== 32'h5 || waits != 0)
+    ahb_pair(A_IRQ_ENABLE, 32'h15, 1'b0, A_IRQ_ENABLE, 32'h0, data, waits);
+    if (data !== 32'h15 || waits != 0)
       fail($sformatf("IRQ_ENABLE read behind its write: 0x%08h, %0d wait states", data, waits));
     ahb_write(A_IRQ_ENABLE, 32'h0);
     pattern[50] = 32'h0F0F_A5A5;
 
     ahb_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
-    read_check(A_IRQ_ENABLE, 32'hF, "IRQ_ENABLE upper bits");
+    read_check(A_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE upper bits");
     ahb_write(A_IRQ_ENABLE, 32'h0);
+    ahb_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
+    read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS upper bits");
 
     // wrong sizes
     sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
     foreach (sizes[index]) begin
-      expect_error(1'b1, A_IRQ_ENABLE, sizes[index], 32'hF);
+      expect_error(1'b1, A_IRQ_ENABLE, sizes[index], IRQ_ALL);
       expect_error(1'b0, A_IRQ_ENABLE, sizes[index], 32'h0);
       expect_error(1'b1, A_LBIAS, sizes[index], 32'h1234_5678);
       expect_error(1'b1, A_CTRL, sizes[index], 32'h1);
@@ -1161,7 +1183,7 @@
 
     // misaligned addresses
     for (int offset = 1; offset < 4; offset++) begin
-      expect_error(1'b1, A_IRQ_ENABLE + 12'(offset), WORD, 32'hF);
+      expect_error(1'b1, A_IRQ_ENABLE + 12'(offset), WORD, IRQ_ALL);
       expect_error(1'b0, A_IRQ_ENABLE + 12'(offset), WORD, 32'h0);
       expect_error(1'b1, A_LSHIFT + 12'(offset), WORD, 32'h1F);
       expect_error(1'b1, A_CTRL + 12'(offset), WORD, 32'h1);
@@ -1187,7 +1209,7 @@
 
     // address phases that must be ignored
     hready_hold = 1'b1;
-    ahb_access(1'b1, A_IRQ_ENABLE, WORD, 32'hF, data, waits, error);
+    ahb_access(1'b1, A_IRQ_ENABLE, WORD, IRQ_ALL, data, waits, error);
     hready_hold = 1'b0;
     hsel = 1'b0;
     htrans = 2'b10;
@@ -1195,7 +1217,7 @@
     haddr = A_IRQ_ENABLE;
     hsize = WORD;
     ahb_edge();
-    hwdata = 32'hF;
+    hwdata = IRQ_ALL;
     htrans = 2'b00;
     hsel = 1'b1;
     ahb_edge();
@@ -1213,7 +1235,7 @@
 
     // configuration write stalled behind a start
     write_config(0);
-    ahb_write(A_IRQ_ENABLE, DONE | ERROR | START_ERROR | ABORT);
+    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
     word = tile_word(0, T_PARAMETER);
     clear_measurements();
     forbid_ready = 1'b0;
@@ -1266,6 +1288,14 @@
     poll(A_IRQ_STATUS, DONE, DONE, 40, "tile 3 done", data);
     read_check(A_ERRORS, tile_word(3, T_ERRORS), "tile 3 ERRORS");
     wait_idle("tile 3 end");
+    switch_suite(DROP_SUITE);
+    start_tile(DROP_TILE);
+    stream_tile(DROP_TILE);
+    check_timing(DROP_TILE, 1'b0);
+    poll(A_IRQ_STATUS, DROP, DROP, 40, "tile with drops done", data);
+    read_check(A_DROPPED, tile_word(DROP_TILE, T_DROPPED), "DROPPED of the tile with drops");
+    wait_idle("tile with drops end");
+    switch_suite("ahb");
     start_tile(4);
     stream_tile(4, tile_word(4, T_PARAMETER));
     fork
@@ -1277,7 +1307,9 @@
     join
     forbid_ready = 1'b1;
     wait_idle("after the core reset");
-    read_check(A_IRQ_STATUS, DONE | ERROR | START_ERROR | ABORT, "all interrupt sources");
+    read_check(A_IRQ_STATUS, IRQ_ALL, "all interrupt sources");
+    ahb_write(A_IRQ_STATUS, ~IRQ_ALL);
+    read_check(A_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS after writing its upper bits");
     check_irq_logic();
 
     // an accepted start shows in STATUS from the next data phase on
@@ -1294,7 +1326,7 @@
   task automatic check_irq_logic();
     logic [31:0] remaining;
     if (irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
-    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+    for (int bit_index = 0; bit_index < IRQ_BITS; bit_index++) begin
       ahb_write(A_IRQ_ENABLE, 32'h1 << bit_index);
       @(negedge hclk);
       if (irq !== 1'b1) fail($sformatf("irq low with IRQ_STATUS bit %0d enabled", bit_index));
@@ -1303,10 +1335,10 @@
     @(negedge hclk);
     if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");
     ahb_write(A_IRQ_STATUS, 32'h0);
-    read_check(A_IRQ_STATUS, 32'hF, "IRQ_STATUS after writing zero");
-    ahb_write(A_IRQ_ENABLE, 32'hF);
-    remaining = 32'hF;
-    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
+    read_check(A_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS after writing zero");
+    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
+    remaining = IRQ_ALL;
+    for (int bit_index = IRQ_BITS - 1; bit_index >= 0; bit_index--) begin
       ahb_write(A_IRQ_STATUS, 32'h1 << bit_index);
       remaining &= ~(32'h1 << bit_index);
       @(negedge hclk);
@@ -1429,7 +1461,7 @@
       end
     join
     check_timing(0, 1'b0);
-    check_dropped_return("hresetn in pass 2");
+    check_dropped_return(0, "hresetn in pass 2");
     forbid_irq = 1'b0;
     check_config(0, "configuration after hresetn");
     run_tile(0);
@@ -1473,6 +1505,47 @@
     forbid_irq = 1'b0;
     ahb_write(A_IRQ_STATUS, ABORT);
     run_tile(2);
+
+    // both registers through each reset
+    switch_suite(DROP_SUITE);
+    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
+    start_tile(DROP_TILE);
+    stream_tile(DROP_TILE);
+    check_timing(DROP_TILE, 1'b0);
+    poll(A_IRQ_STATUS, DONE, DONE, 40, "tile with drops done", data);
+    wait_idle("tile with drops end");
+    check_irq_registers(DONE | DROP, IRQ_ALL, "before the core reset");
+    fork
+      core_reset(4 * CORE_RESET_CYCLES);
+      begin
+        poll(A_STATUS, CORE_IN_RESET, CORE_IN_RESET, 20, "core reset seen", data);
+        check_irq_registers(DONE | DROP, IRQ_ALL, "in the core reset");
+      end
+    join
+    check_irq_registers(DONE | DROP, IRQ_ALL, "first access after rst_core_n");
+    wait_idle("after the idle core reset");
+    check_irq_registers(DONE | DROP, IRQ_ALL, "after rst_core_n");
+    ahb_reset();
+    check_irq_registers(32'h0, 32'h0, "first access after hresetn");
+    repeat (8) @(posedge hclk);
+    check_irq_registers(32'h0, 32'h0, "after hresetn");
+
+    // hresetn alone in pass 2 of a tile with drops: no DROP either
+    start_tile(DROP_TILE);
+    fork
+      stream_tile(DROP_TILE);
+      begin
+        wait (accepted2 == 10);
+        ahb_reset();
+        check_irq_registers(32'h0, 32'h0, "first access after hresetn in a tile");
+        ahb_write(A_IRQ_ENABLE, IRQ_ALL);
+        forbid_irq = 1'b1;
+      end
+    join
+    check_timing(DROP_TILE, 1'b0);
+    check_dropped_return(DROP_TILE, "hresetn in pass 2 of a tile with drops");
+    forbid_irq = 1'b0;
+    run_tile(DROP_TILE);
   endtask
 
   // Core reset with the source sending; the source stops and offers its
@@ -1499,16 +1572,24 @@
   endtask
 
   // After hresetn during a tile: no DONE, counters at reset, then idle.
-  task automatic check_dropped_return(input string what);
+  task automatic check_dropped_return(input int tile, input string what);
     logic [31:0] data;
-    if (beats_seen != tile_word(0, T_BEAT_COUNT)) fail($sformatf("%s: %0d beats", what, beats_seen));
+    if (beats_seen != tile_word(tile, T_BEAT_COUNT)) fail($sformatf("%s: %0d beats", what, beats_seen));
     wait_idle(what);
     repeat (20) @(posedge hclk);
     read_check(A_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS", what));
     read_check(A_POINTS, 32'h0, $sformatf("%s: POINTS", what));
+    read_check(A_DROPPED, 32'h0, $sformatf("%s: DROPPED", what));
     read_check(A_ERRORS, 32'h0, $sformatf("%s: ERRORS", what));
   endtask
 
+  // Both interrupt registers, and irq, which must follow them
+  task automatic check_irq_registers(input logic [31:0] status, input logic [31:0] enable, input string what);
+    read_check(A_IRQ_STATUS, status, $sformatf("%s: IRQ_STATUS", what));
+    read_check(A_IRQ_ENABLE, enable, $sformatf("%s: IRQ_ENABLE", what));
+    if (irq !== |(status & enable)) fail($sformatf("%s: irq %b", what, irq));
+  endtask
+
   // --------------------------------------------------------------------------
   // Test: core reset swept over the load and return transfers
   // --------------------------------------------------------------------------
@@ -1519,7 +1600,6 @@
     logic [31:0] data;
     int          waits;
     int          offset;
-    int          first_done;
     write_config(0);
     ahb_write(A_IRQ_ENABLE, DONE | ERROR);
 
@@ -1549,32 +1629,55 @@
       run_tile(SWEEP_TILE);
     end
 
-    // The return sweep ends with eight more resets right after the last
-    // beat, each after one more hclk cycle of delay, so that they meet the
-    // request at different phases of hclk. A reset that late must leave
-    // the return complete.
+    return_sweep(SWEEP_TILE, 1'b1);
+    run_tile(SWEEP_TILE);
+
+    // the same over a tile with drops
+    switch_suite(DROP_SUITE);
+    ahb_write(A_IRQ_ENABLE, DONE | ERROR | DROP);
+    return_sweep(DROP_TILE, 1'b0);
+    run_tile(DROP_TILE);
+  endtask
+
+  // The return sweep ends with eight more resets right after the last
+  // beat, each after one more hclk cycle of delay, so that they meet the
+  // request at different phases of hclk. A reset that late must leave
+  // the return complete.
+  //
+  // A reset right after the last beat races the return request across the
+  // clocks, and the request wins where hclk samples it before the reset
+  // state. Only the sweep tile, whose phases lose that race, must abort there.
+  task automatic return_sweep(input int tile, input bit abort_at_once);
+    logic [31:0] data;
+    int          offset;
+    int          first_done;
+    int          aborts;
     first_done = -1;
+    aborts = 0;
     for (int round = 0; round < 36; round++) begin
       offset = (round < 28) ? round : 0;
       repeat ((round < 28) ? 0 : round - 27) @(posedge hclk);
-      start_tile(SWEEP_TILE);
-      forbid_irq = (offset == 0);
-      stream_tile(SWEEP_TILE);
+      start_tile(tile);
+      forbid_irq = abort_at_once && offset == 0;
+      stream_tile(tile);
       repeat (offset) core_edge();
       core_reset(CORE_RESET_CYCLES, 1'b0);
-      check_timing(SWEEP_TILE, 1'b0);
+      check_timing(tile, 1'b0);
       forbid_ready = 1'b1;
       offer_point(20);
       wait_idle($sformatf("core reset %0d cycles after the last beat", offset));
       repeat (12) @(posedge hclk);
       ahb_read(A_IRQ_STATUS, data);
       forbid_irq = 1'b0;
-      if (data == DONE) begin
+      if (data == tile_irq(tile)) begin
         if (first_done < 0) first_done = offset;
-        read_check(A_POINTS, tile_word(SWEEP_TILE, T_POINTS), "POINTS of a returned tile");
-        read_check(A_VOXELS, tile_word(SWEEP_TILE, T_VOXELS), "VOXELS of a returned tile");
-        if (offset == 0) fail($sformatf("core reset right after the last beat let DONE through (round %0d)", round));
+        read_check(A_POINTS, tile_word(tile, T_POINTS), "POINTS of a returned tile");
+        read_check(A_DROPPED, tile_word(tile, T_DROPPED), "DROPPED of a returned tile");
+        read_check(A_VOXELS, tile_word(tile, T_VOXELS), "VOXELS of a returned tile");
+        if (abort_at_once && offset == 0)
+          fail($sformatf("core reset right after the last beat let DONE through (round %0d)", round));
       end else if (data == ABORT) begin
+        aborts++;
         if (offset >= RETURN_DONE_BY)
           fail($sformatf("core reset %0d cycles after the last beat aborted the finished tile", offset));
       end else begin
@@ -1582,8 +1685,9 @@
       end
       ahb_write(A_IRQ_STATUS, data);
     end
-    $display("return sweep: DONE from %0d cycles after the last beat", first_done);
-    run_tile(SWEEP_TILE);
+    $display("return sweep of tile %0d: DONE from %0d cycles after the last beat, %0d aborts", tile, first_done,
+             aborts);
+    if (aborts == 0) fail($sformatf("no core reset of the return sweep aborted tile %0d", tile));
   endtask
 
   // --------------------------------------------------------------------------
@@ -1688,7 +1792,7 @@
       if (completed) break;
     end
     hresetn = 1'b0;
-    irq_enable = 4'h0;
+    irq_enable = 5'h0;
     repeat (AHB_RESET_CYCLES) ahb_edge();
     hresetn = 1'b1;
   endtask
@@ -1770,11 +1874,14 @@
   // Test: IRQ_STATUS set and clear in one cycle
   // --------------------------------------------------------------------------
   // Writes of 1 to every IRQ_STATUS bit fill every hclk cycle around a return
-  // transfer or a core reset, so each set meets a clear. The ports can't time
-  // the two, and the bound checker judges the outcome.
-  localparam int CLEAR_BURST = 32;
+  // transfer or a core reset, so each set meets a clear. The bound checker
+  // judges the bits. At the ports, an enabled set that wins raises irq for
+  // exactly one cycle, until the next write clears it.
+  localparam int CLEAR_BURST  = 32;
+  localparam int WATCH_CYCLES = 32;
 
-  task automatic clear_burst(input int count);
+  task automatic clear_burst(input int count, output int pulses);
+    pulses = 0;
     if ($realtime != ahb_aligned_at) ahb_edge();
     hsel   = 1'b1;
     htrans = 2'b10;
@@ -1783,7 +1890,7 @@
     hsize  = WORD;
     for (int beat = 0; beat < count; beat++) begin
       ahb_edge();
-      hwdata = 32'hF;
+      hwdata = IRQ_ALL;
       if (beat == count - 1) begin
         hsel   = 1'b0;
         htrans = 2'b00;
@@ -1791,16 +1898,24 @@
       end
       @(negedge hclk);
       if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IRQ_STATUS write of a burst held or refused");
+      if (beat == 0 && irq !== 1'b0) fail("irq already high when a clear burst began");
+      if (irq === 1'b1) pulses++;
     end
     ahb_edge();
   endtask
 
+  task automatic check_pulses(input int pulses, input int expected, input string what);
+    if (pulses != expected)
+      fail($sformatf("%s: irq high in %0d cycles of the clear burst, expected %0d", what, pulses, expected));
+  endtask
+
   task automatic test_irq_race();
     logic [31:0] data;
     int          tile;
+    int          pulses;
     string       what;
     write_config(tile_word(2, T_CONFIG));
-    ahb_write(A_IRQ_ENABLE, DONE | ERROR | START_ERROR | ABORT);
+    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
 
     // DONE, with ERROR on tile 3
     for (int round = 0; round < 6; round++) begin
@@ -1815,9 +1930,10 @@
         begin
           wait (beats_seen + 1 >= tile_word(tile, T_BEAT_COUNT));
           repeat (round / 2) @(posedge hclk);
-          clear_burst(CLEAR_BURST);
+          clear_burst(CLEAR_BURST, pulses);
         end
       join
+      check_pulses(pulses, 1, what);
       wait_idle(what);
       read_check(A_POINTS, tile_word(tile, T_POINTS), what);
       read_check(A_ERRORS, tile_word(tile, T_ERRORS), what);
@@ -1833,8 +1949,9 @@
       repeat (round) core_edge();
       fork
         core_reset(CORE_RESET_CYCLES, 1'b0);
-        clear_burst(CLEAR_BURST);
+        clear_burst(CLEAR_BURST, pulses);
       join
+      check_pulses(pulses, 1, what);
       forbid_ready = 1'b1;
       offer_point(20);
       wait_idle(what);
@@ -1844,9 +1961,35 @@
     end
     run_tile(2);
 
-    $display("IRQ_STATUS set and clear in one cycle: DONE %0d, ERROR %0d, ABORT %0d times",
+    // DROP, enabled alone
+    switch_suite(DROP_SUITE);
+    ahb_write(A_IRQ_ENABLE, DROP);
+    for (int round = 0; round < 4; round++) begin
+      tile = (round == 3) ? CLEAN_TILE : DROP_TILE;
+      what = $sformatf("clears over the return of tile %0d with DROP enabled", tile);
+      start_tile(tile);
+      fork
+        begin
+          stream_tile(tile);
+          check_timing(tile, 1'b0);
+        end
+        begin
+          wait (beats_seen + 1 >= tile_word(tile, T_BEAT_COUNT));
+          repeat (round) @(posedge hclk);
+          clear_burst(CLEAR_BURST, pulses);
+        end
+      join
+      check_pulses(pulses, (tile_word(tile, T_DROPPED) != 0) ? 1 : 0, what);
+      wait_idle(what);
+      read_check(A_DROPPED, tile_word(tile, T_DROPPED), what);
+      ahb_read(A_IRQ_STATUS, data);
+      ahb_write(A_IRQ_STATUS, data);
+    end
+    drop_interrupt();
+
+    $display("IRQ_STATUS set and clear in one cycle: DONE %0d, ERROR %0d, ABORT %0d, DROP %0d times",
              indore_vfe_probe_pkg::irq_races[0], indore_vfe_probe_pkg::irq_races[1],
-             indore_vfe_probe_pkg::irq_races[3]);
+             indore_vfe_probe_pkg::irq_races[3], indore_vfe_probe_pkg::irq_races[4]);
     if (indore_vfe_probe_pkg::irq_checkers > 0)
       foreach (indore_vfe_probe_pkg::irq_races[index])
         if (index != 2 && indore_vfe_probe_pkg::irq_races[index] == 0)
@@ -1854,6 +1997,100 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // DROP interrupt, watched cycle by cycle
+  // --------------------------------------------------------------------------
+  // Reads IRQ_STATUS in each of count hclk cycles and checks irq against
+  // every value read. The status must change once, from the old value to
+  // the new one.
+  task automatic watch_status(input int count, input logic [31:0] old_status,
+                              input logic [31:0] new_status, input string what);
+    logic [31:0] value;
+    int          stepped;
+    stepped = -1;
+    if ($realtime != ahb_aligned_at) ahb_edge();
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b0;
+    haddr  = A_IRQ_STATUS;
+    hsize  = WORD;
+    for (int beat = 0; beat < count; beat++) begin
+      ahb_edge();
+      if (beat == count - 1) begin
+        hsel   = 1'b0;
+        htrans = 2'b00;
+      end
+      @(negedge hclk);
+      value = hrdata;
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("%s: IRQ_STATUS read of a burst held or refused", what));
+      if (irq !== |(value[4:0] & irq_enable))
+        fail($sformatf("%s: irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, value, irq_enable));
+      if (stepped < 0 && value === new_status) stepped = beat;
+      else if (value !== ((stepped < 0) ? old_status : new_status))
+        fail($sformatf("%s: IRQ_STATUS 0x%0h in cycle %0d, expected 0x%0h then 0x%0h", what, value, beat,
+                       old_status, new_status));
+    end
+    ahb_edge();
+    if (stepped <= 0)
+      fail($sformatf("%s: IRQ_STATUS not seen to step from 0x%0h to 0x%0h", what, old_status, new_status));
+  endtask
+
+  task automatic watch_tile(input int tile, input logic [31:0] old_status);
+    string what;
+    what = $sformatf("return of tile %0d", tile);
+    start_tile(tile);
+    fork
+      begin
+        stream_tile(tile);
+        check_timing(tile, 1'b0);
+      end
+      begin
+        wait (beats_seen + 1 >= tile_word(tile, T_BEAT_COUNT));
+        watch_status(WATCH_CYCLES, old_status, old_status | tile_irq(tile), what);
+      end
+    join
+    read_check(A_DROPPED, tile_word(tile, T_DROPPED), what);
+    wait_idle(what);
+  endtask
+
+  // A write of enable or clear takes effect at the end of its data phase,
+  // so irq changes in the next cycle.
+  task automatic write_irq(input logic [11:0] address, input logic [31:0] data, input bit expected,
+                           input string what);
+    ahb_write(address, data);
+    if (sampled_irq === expected) fail($sformatf("%s: irq already %b in the data phase", what, expected));
+    @(negedge hclk);
+    if (irq !== expected) fail($sformatf("%s: irq %b", what, irq));
+  endtask
+
+  task automatic drop_interrupt();
+    // DROP disabled: a tile without drops, then one with
+    ahb_write(A_IRQ_ENABLE, ERROR | START_ERROR | ABORT);
+    forbid_irq = 1'b1;
+    watch_tile(CLEAN_TILE, 32'h0);
+    ahb_write(A_IRQ_STATUS, DONE);
+    watch_tile(DROP_TILE, 32'h0);
+    forbid_irq = 1'b0;
+    write_irq(A_IRQ_ENABLE, DROP, 1'b1, "DROP enabled");
+    write_irq(A_IRQ_STATUS, DROP, 1'b0, "DROP cleared");
+    read_check(A_IRQ_STATUS, DONE, "IRQ_STATUS after a write of 1 to DROP");
+    ahb_write(A_IRQ_STATUS, DONE);
+
+    // DROP enabled: a tile with drops, then one without, DROP still set
+    watch_tile(DROP_TILE, 32'h0);
+    ahb_write(A_IRQ_STATUS, DONE);
+    watch_tile(CLEAN_TILE, DROP);
+    write_irq(A_IRQ_STATUS, DROP, 1'b0, "DROP cleared after a tile without drops");
+    read_check(A_IRQ_STATUS, DONE, "IRQ_STATUS after a write of 1 to DROP");
+    ahb_write(A_IRQ_STATUS, DONE);
+    forbid_irq = 1'b1;
+    watch_tile(CLEAN_TILE, 32'h0);
+    forbid_irq = 1'b0;
+    ahb_write(A_IRQ_STATUS, DONE);
+    run_tile(DROP_TILE);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Probes
   // --------------------------------------------------------------------------
   function automatic int gates_bound_total();
@@ -1931,7 +2168,7 @@
     held_valid = 1'b0;
     hready_hold = 1'b0;
     sink_hold = 1'b0;
-    irq_enable = 4'h0;
+    irq_enable = 5'h0;
     sampled_irq = 1'b0;
     clear_measurements();
 
