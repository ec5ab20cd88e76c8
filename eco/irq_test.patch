# ============================================================================
# irq_test.patch: IRQ_TEST register in the RTL, model and testbench
# ============================================================================
# Applied by make irq-test-src with patch -p1, after release_reg.patch, to a
# copy of rtl/, tb/ and model/.

diff -ruN a/model/vfe_model.py b/model/vfe_model.py
--- a/model/vfe_model.py
+++ b/model/vfe_model.py
@@ -55,6 +55,7 @@
 DROPPED = 0x018
 VOXELS_SENT = 0x01C
 RELEASE = 0x020
+IRQ_TEST = 0x024
 FWEIGHT = 0x100
 LWEIGHT = 0x180
 FBIAS = 0x200
@@ -65,9 +66,12 @@
 
 # RELEASE is read-only, with MAJOR in bits 15:8 and MINOR in bits 7:0
 RELEASE_MAJOR = 2
-RELEASE_MINOR = 2
+RELEASE_MINOR = 3
 RELEASE_VALUE = RELEASE_MAJOR << 8 | RELEASE_MINOR
 
+# IRQ_TEST bit 0 (FORCE) asserts irq
+IRQ_TEST_FORCE = 1 << 0
+
 
 # ----------------------------------------------------------------------------
 # Arithmetic
diff -ruN a/rtl/vfe_register_file.sv b/rtl/vfe_register_file.sv
--- a/rtl/vfe_register_file.sv
+++ b/rtl/vfe_register_file.sv
@@ -70,6 +70,7 @@
   localparam logic [9:0] WORD_DROPPED       = 10'h006;
   localparam logic [9:0] WORD_VOXELS        = 10'h007;
   localparam logic [9:0] WORD_RELEASE       = 10'h008;
+  localparam logic [9:0] WORD_IRQ_TEST      = 10'h009;
   localparam logic [9:0] WORD_FWEIGHT       = 10'h040;
   localparam logic [9:0] WORD_LWEIGHT       = 10'h060;
   localparam logic [9:0] WORD_FBIAS         = 10'h080;
@@ -125,9 +126,11 @@
   assign address_word  = haddr[11:2];
   assign address_error = (hsize != 3'b010)
                        | (haddr[1:0] != 2'b00)
-                       | ~((address_word[9:3] == 7'd0) | (address_word == WORD_RELEASE)
+                       | ~((address_word[9:3] == 7'd0) | (address_word[9:1] == WORD_RELEASE[9:1])
                            | is_configuration(address_word));
 
+  // Words 8 (RELEASE) and 9 (IRQ_TEST, release 2.3) share one decode
+
   // Reads are decoded in the address phase, so the data phase only selects
   assign read_select[READ_STATUS]     = address_word == WORD_STATUS;
   assign read_select[READ_IRQ_ENABLE] = address_word == WORD_IRQ_ENABLE;
@@ -382,7 +385,22 @@
   assign irq_enable_next = (write_done & (word_q == WORD_IRQ_ENABLE)) ? hwdata[4:0] : irq_enable_q;
   assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
 
-  // The output flop takes the next values, so irq always equals the enabled status
+  // IRQ_TEST.FORCE (release 2.3) asserts irq whatever the status and enable
+  logic irq_force_q;
+  logic irq_force_next;
+
+  assign irq_force_next = (write_done & (word_q == WORD_IRQ_TEST)) ? hwdata[0] : irq_force_q;
+
+  always_ff @(posedge hclk) begin
+    if (reset) begin
+      irq_force_q <= 1'b0;
+    end else begin
+      irq_force_q <= irq_force_next;
+    end
+  end
+
+  // The output flop takes the next values, so irq always equals the enabled
+  // status or FORCE
   always_ff @(posedge hclk) begin
     if (reset) begin
       irq_enable_q <= '0;
@@ -391,7 +409,7 @@
     end else begin
       irq_enable_q <= irq_enable_next;
       irq_status_q <= irq_status_next;
-      irq          <= |(irq_status_next & irq_enable_next);
+      irq          <= |(irq_status_next & irq_enable_next) | irq_force_next;
     end
   end
 
@@ -419,13 +437,16 @@
   // RELEASE (release 2.2) is read-only and has no read_select_q bit: the data
   // phase decodes it from active_q, write_q and word_q, so that the register
   // file gains no flop.
-  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0202;
+  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0203;
 
+  // IRQ_TEST (release 2.3) is decoded the same way
   logic release_read;
-  assign release_read = active_q & ~write_q & (word_q == WORD_RELEASE);
+  logic irq_test_read;
+  assign release_read  = active_q & ~write_q & (word_q == WORD_RELEASE);
+  assign irq_test_read = active_q & ~write_q & (word_q == WORD_IRQ_TEST);
 
   always_comb begin
-    hrdata = {32{release_read}} & RELEASE_VALUE;
+    hrdata = ({32{release_read}} & RELEASE_VALUE) | {31'd0, irq_test_read & irq_force_q};
     for (int index = 0; index < READS; index++) begin
       hrdata = hrdata | ({32{read_select_q[index]}} & read_values[index]);
     end
diff -ruN a/tb/indore_vfe_tb.sv b/tb/indore_vfe_tb.sv
--- a/tb/indore_vfe_tb.sv
+++ b/tb/indore_vfe_tb.sv
@@ -66,6 +66,7 @@
   localparam logic [11:0] A_DROPPED    = 12'h018;
   localparam logic [11:0] A_VOXELS     = 12'h01C;
   localparam logic [11:0] A_RELEASE    = 12'h020;
+  localparam logic [11:0] A_IRQ_TEST   = 12'h024;
   localparam logic [11:0] A_LBIAS      = 12'h240;
   localparam logic [11:0] A_LSHIFT     = 12'h300;
 
@@ -83,7 +84,7 @@
   localparam int          IRQ_BITS      = 5;
 
   // RELEASE holds MAJOR in bits 15:8 and MINOR in bits 7:0
-  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0202;
+  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0203;
 
   localparam logic [2:0] WORD = 3'd2;
 
@@ -210,6 +211,7 @@
   bit          forbid_ready;
   bit          sink_open;
   bit          forbid_irq;
+  logic        irq_force;
   bit          source_cancel;
   bit          sink_cancel;
   bit          sink_hold;
@@ -345,7 +347,7 @@
   always @(negedge hclk) begin
     if (monitors_on && hresetn) begin
       if ($isunknown({hreadyout, hresp, irq})) fail("hreadyout, hresp or irq unknown");
-      if (forbid_irq && irq === 1'b1) fail("irq raised");
+      if (forbid_irq && irq === !irq_force) fail($sformatf("irq %b with FORCE %b", irq, irq_force));
     end
   end
 
@@ -632,10 +634,14 @@
     hwdata = write ? wdata : 32'h0;
     ahb_data_phase(rdata, waits, error);
 
-    // irq is high in exactly the cycles with an enabled IRQ_STATUS bit.
+    // irq is high in exactly the cycles with an enabled IRQ_STATUS bit or
+    // with IRQ_TEST.FORCE set.
     if (!error && write && address == A_IRQ_ENABLE && size == WORD && !hready_hold) irq_enable = wdata[4:0];
-    if (!error && !write && address == A_IRQ_STATUS && size == WORD && sampled_irq !== |(rdata[4:0] & irq_enable))
-      fail($sformatf("irq %b while IRQ_STATUS reads 0x%0h with IRQ_ENABLE 0x%0h", sampled_irq, rdata, irq_enable));
+    if (!error && write && address == A_IRQ_TEST && size == WORD && !hready_hold) irq_force = wdata[0];
+    if (!error && !write && address == A_IRQ_STATUS && size == WORD
+        && sampled_irq !== (|(rdata[4:0] & irq_enable) | irq_force))
+      fail($sformatf("irq %b while IRQ_STATUS reads 0x%0h with IRQ_ENABLE 0x%0h and FORCE %b", sampled_irq, rdata,
+                     irq_enable, irq_force));
   endtask
 
   task automatic ahb_data_phase(output logic [31:0] rdata, output int waits, output bit error);
@@ -745,6 +751,7 @@
     ahb_edge();
     hresetn = 1'b0;
     irq_enable = 5'h0;
+    irq_force = 1'b0;
     hsel    = 1'b0;
     htrans  = 2'b00;
     repeat (length) ahb_edge();
@@ -762,6 +769,7 @@
     ahb_edge();
     hresetn = 1'b1;
     irq_enable = 5'h0;
+    irq_force = 1'b0;
     monitors_on = 1'b1;
 
     // first access right after the release, then the core's own state
@@ -987,13 +995,14 @@
     expected_irq = tile_irq(tile) | extra_irq;
     read_check(A_IRQ_STATUS, expected_irq, $sformatf("tile %0d IRQ_STATUS", tile));
     ahb_read(A_IRQ_ENABLE, enabled);
-    if (irq !== |(enabled & expected_irq)) fail($sformatf("tile %0d: irq %b with IRQ_STATUS 0x%0h", tile, irq, expected_irq));
+    if (irq !== (|(enabled & expected_irq) | irq_force))
+      fail($sformatf("tile %0d: irq %b with IRQ_STATUS 0x%0h and FORCE %b", tile, irq, expected_irq, irq_force));
     ahb_read(A_STATUS, data);
     if (data & (TILE_RUNNING | LOAD_PENDING)) fail($sformatf("tile %0d: STATUS 0x%0h after DONE", tile, data));
     wait_idle($sformatf("tile %0d end", tile));
     ahb_write(A_IRQ_STATUS, expected_irq);
     read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
-    if (irq !== 1'b0) fail("irq still high after clearing IRQ_STATUS");
+    if (irq !== irq_force) fail($sformatf("irq %b after clearing IRQ_STATUS with FORCE %b", irq, irq_force));
   endtask
 
   // Tile steps run in one process, like the AHB transfers and for the same
@@ -1194,7 +1203,7 @@
     end
 
     // unmapped addresses
-    unmapped = '{12'h420, 12'h024, 12'h0FC, 12'h188, 12'h1FC, 12'h244,
+    unmapped = '{12'h420, 12'h028, 12'h0FC, 12'h188, 12'h1FC, 12'h244,
                  12'h27C, 12'h284, 12'h2BC, 12'h304, 12'h400, 12'hFFC};
     foreach (unmapped[index]) begin
       expect_error(1'b1, unmapped[index], WORD, 32'hFFFF_FFFF);
@@ -1329,7 +1338,7 @@
 
   task automatic check_irq_logic();
     logic [31:0] remaining;
-    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
+    if (irq !== irq_force) fail($sformatf("irq %b with IRQ_ENABLE zero and FORCE %b", irq, irq_force));
     for (int bit_index = 0; bit_index < IRQ_BITS; bit_index++) begin
       ahb_write(A_IRQ_ENABLE, 32'h1 << bit_index);
       @(negedge hclk);
@@ -1337,7 +1346,7 @@
     end
     ahb_write(A_IRQ_ENABLE, 32'h0);
     @(negedge hclk);
-    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");
+    if (irq !== irq_force) fail($sformatf("irq %b after IRQ_ENABLE was cleared, FORCE %b", irq, irq_force));
     ahb_write(A_IRQ_STATUS, 32'h0);
     read_check(A_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS after writing zero");
     ahb_write(A_IRQ_ENABLE, IRQ_ALL);
@@ -1346,7 +1355,8 @@
       ahb_write(A_IRQ_STATUS, 32'h1 << bit_index);
       remaining &= ~(32'h1 << bit_index);
       @(negedge hclk);
-      if (irq !== (remaining != 0)) fail($sformatf("irq %b with IRQ_STATUS 0x%0h", irq, remaining));
+      if (irq !== (remaining != 0 || irq_force))
+        fail($sformatf("irq %b with IRQ_STATUS 0x%0h and FORCE %b", irq, remaining, irq_force));
       read_check(A_IRQ_STATUS, remaining, "IRQ_STATUS clearing one bit");
     end
   endtask
@@ -1571,7 +1581,7 @@
     wait_idle(what);
     ahb_read(A_IRQ_STATUS, data);
     if (data !== ABORT) fail($sformatf("%s: IRQ_STATUS 0x%0h, expected ABORT alone", what, data));
-    if (irq !== 1'b0) fail($sformatf("%s: irq high", what));
+    if (irq !== irq_force) fail($sformatf("%s: irq %b with FORCE %b", what, irq, irq_force));
     ahb_write(A_IRQ_STATUS, data);
   endtask
 
@@ -1587,11 +1597,11 @@
     read_check(A_ERRORS, 32'h0, $sformatf("%s: ERRORS", what));
   endtask
 
-  // Both interrupt registers, and irq, which must follow them
+  // Both interrupt registers, and irq, which must follow them and FORCE
   task automatic check_irq_registers(input logic [31:0] status, input logic [31:0] enable, input string what);
     read_check(A_IRQ_STATUS, status, $sformatf("%s: IRQ_STATUS", what));
     read_check(A_IRQ_ENABLE, enable, $sformatf("%s: IRQ_ENABLE", what));
-    if (irq !== |(status & enable)) fail($sformatf("%s: irq %b", what, irq));
+    if (irq !== (|(status & enable) | irq_force)) fail($sformatf("%s: irq %b with FORCE %b", what, irq, irq_force));
   endtask
 
   // --------------------------------------------------------------------------
@@ -1797,6 +1807,7 @@
     end
     hresetn = 1'b0;
     irq_enable = 5'h0;
+    irq_force = 1'b0;
     repeat (AHB_RESET_CYCLES) ahb_edge();
     hresetn = 1'b1;
   endtask
@@ -1902,7 +1913,8 @@
       end
       @(negedge hclk);
       if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IRQ_STATUS write of a burst held or refused");
-      if (beat == 0 && irq !== 1'b0) fail("irq already high when a clear burst began");
+      if (beat == 0 && irq !== irq_force)
+        fail($sformatf("irq %b when a clear burst began, FORCE %b", irq, irq_force));
       if (irq === 1'b1) pulses++;
     end
     ahb_edge();
@@ -2027,8 +2039,9 @@
       value = hrdata;
       if (hreadyout !== 1'b1 || hresp !== 1'b0)
         fail($sformatf("%s: IRQ_STATUS read of a burst held or refused", what));
-      if (irq !== |(value[4:0] & irq_enable))
-        fail($sformatf("%s: irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, value, irq_enable));
+      if (irq !== (|(value[4:0] & irq_enable) | irq_force))
+        fail($sformatf("%s: irq %b with IRQ_STATUS 0x%0h, IRQ_ENABLE 0x%0h and FORCE %b", what, irq, value,
+                       irq_enable, irq_force));
       if (stepped < 0 && value === new_status) stepped = beat;
       else if (value !== ((stepped < 0) ? old_status : new_status))
         fail($sformatf("%s: IRQ_STATUS 0x%0h in cycle %0d, expected 0x%0h then 0x%0h", what, value, beat,
@@ -2277,7 +2290,7 @@
     // VOXELS below, the unmapped words above, and the aliases of 0x020 in
     // the upper address bits
     read_check(A_VOXELS, tile_word(0, T_VOXELS), "VOXELS next to RELEASE");
-    for (int word = 9; word < 64; word++) begin
+    for (int word = 10; word < 64; word++) begin
       address = 12'(4 * word);
       expect_error(1'b0, address, WORD, 32'h0);
       expect_error(1'b1, address, WORD, 32'hFFFF_FFFF);
@@ -2325,6 +2338,269 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test: IRQ_TEST register
+  // --------------------------------------------------------------------------
+  localparam logic [31:0] FORCE = 32'h1;
+
+  // irq keeps its level in the data phase of a write of IRQ_TEST and takes
+  // the new one in the next cycle, as for a write of IRQ_ENABLE.
+  task automatic write_force(input logic [31:0] data, input bit old_level, input bit new_level, input string what);
+    ahb_write(A_IRQ_TEST, data);
+    if (sampled_irq !== old_level)
+      fail($sformatf("%s: irq %b in the data phase, expected %b", what, sampled_irq, old_level));
+    repeat (2) begin
+      @(negedge hclk);
+      if (irq !== new_level) fail($sformatf("%s: irq %b after the write, expected %b", what, irq, new_level));
+    end
+    read_check(A_IRQ_TEST, data & FORCE, what);
+  endtask
+
+  // A write of IRQ_STATUS or IRQ_ENABLE that must leave irq where it is
+  task automatic write_steady(input logic [11:0] address, input logic [31:0] data, input bit level,
+                              input string what);
+    ahb_write(address, data);
+    if (sampled_irq !== level) fail($sformatf("%s: irq %b in the data phase", what, sampled_irq));
+    repeat (2) begin
+      @(negedge hclk);
+      if (irq !== level) fail($sformatf("%s: irq %b after the write", what, irq));
+    end
+  endtask
+
+  // Address phases at IRQ_TEST that the register file must not sample
+  task automatic ignored_phases(input logic [31:0] data);
+    logic [31:0] rdata;
+    int          waits;
+    bit          error;
+    hready_hold = 1'b1;
+    ahb_access(1'b1, A_IRQ_TEST, WORD, data, rdata, waits, error);
+    hready_hold = 1'b0;
+    hsel = 1'b0;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    haddr = A_IRQ_TEST;
+    hsize = WORD;
+    ahb_edge();
+    hwdata = data;
+    htrans = 2'b00;
+    hsel = 1'b1;
+    ahb_edge();
+    htrans = 2'b01;
+    ahb_edge();
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    ahb_edge();
+  endtask
+
+  task automatic tile_to_done(input int tile);
+    logic [31:0] data;
+    start_tile(tile);
+    stream_tile(tile);
+    check_timing(tile, 1'b0);
+    poll(A_IRQ_STATUS, DONE, DONE, 40, $sformatf("tile %0d done", tile), data);
+    wait_idle($sformatf("tile %0d end", tile));
+  endtask
+
+  task automatic test_irq_test();
+    logic [31:0] data;
+    logic [2:0]  sizes [7];
+    logic [11:0] aliases [3];
+    logic [11:0] address;
+
+    watch_hrdata = 1'b1;
+
+    // RELEASE first, as a driver reads it, then the reset state. With
+    // IRQ_ENABLE at 0 the monitor holds irq to FORCE in every cycle.
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE after power-up");
+    read_check(A_IRQ_TEST, 32'h0, "IRQ_TEST after power-up");
+    check_irq_registers(32'h0, 32'h0, "after power-up");
+    forbid_irq = 1'b1;
+
+    // FORCE alone
+    write_force(FORCE, 1'b0, 1'b1, "FORCE set");
+    check_irq_registers(32'h0, 32'h0, "FORCE set");
+    write_force(FORCE, 1'b1, 1'b1, "FORCE written again");
+    write_force(32'h0, 1'b1, 1'b0, "FORCE cleared");
+    check_irq_registers(32'h0, 32'h0, "FORCE cleared");
+
+    // bits 31:1
+    write_force(32'hFFFF_FFFF, 1'b0, 1'b1, "IRQ_TEST written with all ones");
+    write_force(32'hFFFF_FFFE, 1'b1, 1'b0, "IRQ_TEST written with 0xFFFF_FFFE");
+    write_force(32'h2, 1'b0, 1'b0, "IRQ_TEST written with 0x2");
+    write_force(32'h8000_0001, 1'b0, 1'b1, "IRQ_TEST written with 0x8000_0001");
+
+    // FORCE shows in no other register, and writes of the others leave it
+    write_force(32'h0, 1'b1, 1'b0, "FORCE cleared for the image");
+    take_image();
+    write_force(FORCE, 1'b0, 1'b1, "FORCE set for the image");
+    compare_image("register with FORCE set");
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE with FORCE set");
+    ahb_write(A_RELEASE, 32'h0);
+    ahb_write(A_VOXELS, 32'h0);
+    ahb_write(A_IRQ_STATUS, 32'h0);
+    read_check(A_IRQ_TEST, FORCE, "IRQ_TEST after writes of 0 to its neighbours");
+    write_force(32'h0, 1'b1, 1'b0, "FORCE cleared after the image");
+    ahb_write(A_RELEASE, 32'hFFFF_FFFF);
+    ahb_write(A_VOXELS, 32'hFFFF_FFFF);
+    ahb_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
+    read_check(A_IRQ_TEST, 32'h0, "IRQ_TEST after writes of all ones to its neighbours");
+    compare_image("register after writes next to IRQ_TEST");
+
+    // Back to back. The chain does not pass the transfer task, so the
+    // monitor is off and the bench copy of FORCE is set afterwards.
+    forbid_irq = 1'b0;
+    chain_set(0, 1'b1, A_IRQ_TEST, FORCE);
+    chain_set(1, 1'b0, A_IRQ_TEST);
+    chain_set(2, 1'b0, A_IRQ_ENABLE);
+    chain_set(3, 1'b1, A_IRQ_TEST, 32'h0);
+    chain_set(4, 1'b0, A_IRQ_TEST);
+    chain_set(5, 1'b0, A_RELEASE);
+    ahb_chain(6);
+    chain_check(0, 32'h0, 32'h0, "write of FORCE");
+    chain_check(1, 32'hFFFF_FFFF, FORCE, "IRQ_TEST right behind a write of 1");
+    chain_check(2, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE right behind a read of IRQ_TEST");
+    chain_check(3, 32'h0, 32'h0, "write of 0 to IRQ_TEST behind a read");
+    chain_check(4, 32'hFFFF_FFFF, 32'h0, "IRQ_TEST right behind a write of 0");
+    chain_check(5, 32'hFFFF_FFFF, RELEASE_VALUE, "RELEASE right behind a read of IRQ_TEST");
+    irq_force = 1'b0;
+    @(negedge hclk);
+    if (irq !== 1'b0) fail($sformatf("irq %b after the chain cleared FORCE", irq));
+    forbid_irq = 1'b1;
+
+    // Wrong sizes, offsets 1 to 3 and ignored address phases change
+    // nothing: writes of 0 with FORCE set, then of all ones with it clear.
+    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
+    write_force(FORCE, 1'b0, 1'b1, "FORCE set ahead of the ERROR responses");
+    for (int round = 0; round < 2; round++) begin
+      data = (round == 0) ? 32'h0 : 32'hFFFF_FFFF;
+      foreach (sizes[index]) begin
+        expect_error(1'b1, A_IRQ_TEST, sizes[index], data);
+        expect_error(1'b0, A_IRQ_TEST, sizes[index], 32'h0);
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        expect_error(1'b1, A_IRQ_TEST + 12'(offset), WORD, data);
+        expect_error(1'b0, A_IRQ_TEST + 12'(offset), WORD, 32'h0);
+        expect_error(1'b1, A_IRQ_TEST + 12'(offset), 3'd0, data);
+        expect_error(1'b0, A_IRQ_TEST + 12'(offset), 3'd0, 32'h0);
+      end
+      expect_error(1'b1, A_IRQ_TEST + 12'h2, 3'd1, data);
+      ignored_phases(data);
+      read_check(A_IRQ_TEST, (round == 0) ? FORCE : 32'h0,
+                 $sformatf("IRQ_TEST after ERROR responses and ignored writes of 0x%08h", data));
+      check_irq_registers(32'h0, 32'h0, "after the ERROR responses at IRQ_TEST");
+      if (round == 0) write_force(32'h0, 1'b1, 1'b0, "FORCE cleared between the ERROR rounds");
+    end
+
+    // the unmapped words above IRQ_TEST and the aliases of 0x024
+    for (int word = 10; word < 64; word++) begin
+      address = 12'(4 * word);
+      expect_error(1'b0, address, WORD, 32'h0);
+      expect_error(1'b1, address, WORD, 32'hFFFF_FFFF);
+    end
+    aliases = '{12'h424, 12'h824, 12'hC24};
+    foreach (aliases[index]) begin
+      expect_error(1'b0, aliases[index], WORD, 32'h0);
+      expect_error(1'b1, aliases[index], WORD, 32'hFFFF_FFFF);
+    end
+    read_check(A_IRQ_TEST, 32'h0, "IRQ_TEST after the unmapped writes");
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE after the unmapped writes");
+
+    // A tile returns under FORCE with DONE disabled. FORCE is then cleared
+    // and set again, DONE enabled, and FORCE cleared ahead of DONE.
+    write_config(0);
+    write_force(FORCE, 1'b0, 1'b1, "FORCE set ahead of tile 0");
+    tile_to_done(0);
+    check_irq_registers(DONE, 32'h0, "DONE pending under FORCE");
+    write_force(32'h0, 1'b1, 1'b0, "FORCE cleared with DONE disabled");
+    write_force(FORCE, 1'b0, 1'b1, "FORCE set with DONE disabled");
+    forbid_irq = 1'b0;
+    write_steady(A_IRQ_ENABLE, DONE, 1'b1, "DONE enabled under FORCE");
+    check_irq_registers(DONE, DONE, "DONE enabled under FORCE");
+    write_force(32'h0, 1'b1, 1'b1, "FORCE cleared with DONE enabled");
+    check_irq_registers(DONE, DONE, "FORCE cleared with DONE enabled");
+    write_irq(A_IRQ_STATUS, DONE, 1'b0, "DONE cleared after FORCE");
+
+    // DONE from a tile raises irq, FORCE is set, and DONE cleared first
+    tile_to_done(0);
+    check_irq_registers(DONE, DONE, "DONE enabled");
+    write_force(FORCE, 1'b1, 1'b1, "FORCE set with DONE enabled");
+    write_steady(A_IRQ_STATUS, DONE, 1'b1, "DONE cleared under FORCE");
+    check_irq_registers(32'h0, DONE, "DONE cleared under FORCE");
+    write_force(32'h0, 1'b1, 1'b0, "FORCE cleared after DONE");
+
+    // a write of FORCE while LOAD_PENDING is set, then a whole tile under it
+    write_config(tile_word(RELEASE_TILE, T_CONFIG));
+    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
+    clear_measurements();
+    forbid_ready = 1'b0;
+    chain_set(0, 1'b1, A_CTRL, 32'h1);
+    chain_set(1, 1'b1, A_IRQ_TEST, FORCE);
+    chain_set(2, 1'b0, A_STATUS);
+    chain_set(3, 1'b0, A_IRQ_TEST);
+    ahb_chain(4);
+    chain_check(0, 32'h0, 32'h0, "start ahead of IRQ_TEST");
+    chain_check(1, 32'h0, 32'h0, "write of FORCE in the load");
+    chain_check(2, LOAD_PENDING | TILE_RUNNING, LOAD_PENDING | TILE_RUNNING, "STATUS behind a write of FORCE");
+    chain_check(3, 32'hFFFF_FFFF, FORCE, "IRQ_TEST in the load");
+    irq_force = 1'b1;
+    @(negedge hclk);
+    if (irq !== 1'b1) fail($sformatf("irq %b after a write of FORCE in the load", irq));
+    stream_tile(RELEASE_TILE);
+    check_timing(RELEASE_TILE, 1'b0);
+    finish_tile(RELEASE_TILE);
+    write_force(32'h0, 1'b1, 1'b0, "FORCE cleared after the tile");
+    ahb_write(A_IRQ_ENABLE, 32'h0);
+    forbid_irq = 1'b1;
+
+    // hresetn with FORCE set
+    write_force(FORCE, 1'b0, 1'b1, "FORCE set ahead of hresetn");
+    ahb_reset();
+    read_check(A_IRQ_TEST, 32'h0, "IRQ_TEST right after hresetn");
+    check_irq_registers(32'h0, 32'h0, "after hresetn with FORCE set");
+
+    // hresetn sampled at the edge after the data phase of a write of FORCE
+    ahb_write(A_IRQ_TEST, FORCE);
+    if (sampled_irq !== 1'b0) fail("irq high in the data phase of a write of FORCE ahead of hresetn");
+    hresetn = 1'b0;
+    irq_enable = 5'h0;
+    irq_force = 1'b0;
+    @(negedge hclk);
+    if (irq !== 1'b1) fail($sformatf("irq %b in the cycle after a write of FORCE", irq));
+    @(negedge hclk);
+    if (irq !== 1'b0) fail($sformatf("irq %b after hresetn in the cycle after a write of FORCE", irq));
+    repeat (AHB_RESET_CYCLES) ahb_edge();
+    hresetn = 1'b1;
+    read_check(A_IRQ_TEST, 32'h0, "IRQ_TEST after hresetn in the cycle after a write");
+    check_irq_registers(32'h0, 32'h0, "after hresetn in the cycle after a write");
+
+    // hresetn sampled at the edge that ends the data phase: the write is lost
+    if ($realtime != ahb_aligned_at) ahb_edge();
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    haddr  = A_IRQ_TEST;
+    hsize  = WORD;
+    ahb_edge();
+    hsel   = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = FORCE;
+    hresetn = 1'b0;
+    irq_enable = 5'h0;
+    irq_force = 1'b0;
+    repeat (2) begin
+      @(negedge hclk);
+      if (irq !== 1'b0) fail($sformatf("irq %b with hresetn in the data phase of a write of FORCE", irq));
+    end
+    repeat (AHB_RESET_CYCLES) ahb_edge();
+    hresetn = 1'b1;
+    read_check(A_IRQ_TEST, 32'h0, "IRQ_TEST after hresetn in the data phase of its write");
+    check_irq_registers(32'h0, 32'h0, "after hresetn in the data phase of a write of FORCE");
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE at the end");
+    forbid_irq = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Probes
   // --------------------------------------------------------------------------
   function automatic int gates_bound_total();
@@ -2403,6 +2679,7 @@
     hready_hold = 1'b0;
     sink_hold = 1'b0;
     irq_enable = 5'h0;
+    irq_force = 1'b0;
     sampled_irq = 1'b0;
     watch_hrdata = 1'b0;
     clear_measurements();
@@ -2434,7 +2711,7 @@
     case (test_name)
       "workload", "random", "features", "ahb", "errors": suite = test_name;
       "resets", "sweep_core", "sweep_ahb", "sweep_start": suite = "resets";
-      "irq_race", "release": suite = "ahb";
+      "irq_race", "release", "irq_test": suite = "ahb";
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2457,6 +2734,9 @@
       "sweep_start": test_sweep_start();
       "irq_race":   test_irq_race();
       "release":    test_release();
+      // Sign-off allows twelve bench runs, so the RELEASE checks follow
+      // the IRQ_TEST ones in one run
+      "irq_test":   begin test_irq_test(); test_release(); end
       default: ;
     endcase
     repeat (20) @(posedge hclk);
