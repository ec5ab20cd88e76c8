# ============================================================================
# release_reg.patch: RELEASE register in the RTL, model and testbench
# ============================================================================
# Applied by make eco-src to a copy of rtl/, tb/ and model/ with patch -p1.

diff -ruN a/model/vfe_model.py b/model/vfe_model.py
--- a/model/vfe_model.py
+++ b/model/vfe_model.py
@@ -54,6 +54,7 @@
 POINTS = 0x014
 DROPPED = 0x018
 VOXELS_SENT = 0x01C
+RELEASE = 0x020
 FWEIGHT = 0x100
 LWEIGHT = 0x180
 FBIAS = 0x200
@@ -62,6 +63,11 @@
 MSHIFT = 0x2C0
 LSHIFT = 0x300
 
+# RELEASE is read-only, with MAJOR in bits 15:8 and MINOR in bits 7:0
+RELEASE_MAJOR = 2
+RELEASE_MINOR = 2
+RELEASE_VALUE = RELEASE_MAJOR << 8 | RELEASE_MINOR
+
 
 # ----------------------------------------------------------------------------
 # Arithmetic
diff -ruN a/rtl/vfe_register_file.sv b/rtl/vfe_register_file.sv
--- a/rtl/vfe_register_file.sv
+++ b/rtl/vfe_register_file.sv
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
diff -ruN a/tb/indore_vfe_tb.sv b/tb/indore_vfe_tb.sv
--- a/tb/indore_vfe_tb.sv
+++ b/tb/indore_vfe_tb.sv
@@ -65,6 +65,7 @@
   localparam logic [11:0] A_POINTS     = 12'h014;
   localparam logic [11:0] A_DROPPED    = 12'h018;
   localparam logic [11:0] A_VOXELS     = 12'h01C;
+  localparam logic [11:0] A_RELEASE    = 12'h020;
   localparam logic [11:0] A_LBIAS      = 12'h240;
   localparam logic [11:0] A_LSHIFT     = 12'h300;
 
@@ -81,6 +82,9 @@
   localparam logic [31:0] IRQ_ALL       = 32'h1F;
   localparam int          IRQ_BITS      = 5;
 
+  // RELEASE holds MAJOR in bits 15:8 and MINOR in bits 7:0
+  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0202;
+
   localparam logic [2:0] WORD = 3'd2;
 
   // --------------------------------------------------------------------------
@@ -1190,7 +1194,7 @@
     end
 
     // unmapped addresses
-    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h188, 12'h1FC, 12'h244,
+    unmapped = '{12'h420, 12'h024, 12'h0FC, 12'h188, 12'h1FC, 12'h244,
                  12'h27C, 12'h284, 12'h2BC, 12'h304, 12'h400, 12'hFFC};
     foreach (unmapped[index]) begin
       expect_error(1'b1, unmapped[index], WORD, 32'hFFFF_FFFF);
@@ -2091,6 +2095,236 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Pipelined transfers
+  // --------------------------------------------------------------------------
+  // Word transfers back to back, each address phase in the data phase of the
+  // one before. Callers fill the requests with chain_set and judge each
+  // transfer with chain_check.
+  localparam int CHAIN_LENGTH = 6;
+
+  bit          chain_write   [CHAIN_LENGTH];
+  logic [11:0] chain_address [CHAIN_LENGTH];
+  logic [31:0] chain_wdata   [CHAIN_LENGTH];
+  logic [31:0] chain_rdata   [CHAIN_LENGTH];
+  int          chain_waits   [CHAIN_LENGTH];
+  bit          chain_error   [CHAIN_LENGTH];
+
+  function automatic void chain_set(input int index, input bit write, input logic [11:0] address,
+                                    input logic [31:0] wdata = 32'h0);
+    chain_write[index]   = write;
+    chain_address[index] = address;
+    chain_wdata[index]   = wdata;
+  endfunction
+
+  task automatic ahb_chain(input int count);
+    if ($realtime != ahb_aligned_at) ahb_edge();
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    hwrite = chain_write[0];
+    haddr  = chain_address[0];
+    hsize  = WORD;
+    ahb_edge();
+    for (int index = 0; index < count; index++) begin
+      if (index + 1 < count) begin
+        hwrite = chain_write[index + 1];
+        haddr  = chain_address[index + 1];
+      end else begin
+        hsel   = 1'b0;
+        htrans = 2'b00;
+        hwrite = 1'b0;
+      end
+      hwdata = chain_write[index] ? chain_wdata[index] : 32'h0;
+      chain_waits[index] = 0;
+      forever begin
+        @(negedge hclk);
+        if (hreadyout === 1'b1) break;
+        chain_waits[index]++;
+        if (chain_waits[index] > 64) break;
+        ahb_edge();
+      end
+      chain_rdata[index] = hrdata;
+      chain_error[index] = (hresp === 1'b1);
+      ahb_edge();
+    end
+  endtask
+
+  // OKAY with no wait state, and for a read (data & mask) == expected
+  function automatic void chain_check(input int index, input logic [31:0] mask, input logic [31:0] expected,
+                                      input string what);
+    string kind;
+    string response;
+    kind = "read";
+    if (chain_write[index]) kind = "write";
+    response = "OKAY";
+    if (chain_error[index]) response = "ERROR";
+    if (chain_error[index] || chain_waits[index] != 0)
+      fail($sformatf("%s: %s of 0x%03h answered %s after %0d wait states", what, kind, chain_address[index],
+                     response, chain_waits[index]));
+    else if (!chain_write[index] && (chain_rdata[index] & mask) !== expected)
+      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, chain_address[index],
+                     chain_rdata[index], expected, mask));
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Test: RELEASE register
+  // --------------------------------------------------------------------------
+  localparam int MAPPED_WORDS = 8 + CONFIG_WORDS;
+  localparam int RELEASE_TILE = 2;
+
+  logic [31:0] register_image [MAPPED_WORDS];
+  bit          watch_hrdata;
+  bit          read_phase;
+
+  // Outside the data phase of an OKAY read the register file drives hrdata
+  // low. The release test holds it to that, so that a RELEASE decode that
+  // leaks into a write, an ERROR response or an idle cycle fails.
+  always @(negedge hclk) begin
+    if (watch_hrdata && hresetn && !(read_phase && hresp === 1'b0) && hrdata !== 32'h0)
+      fail($sformatf("hrdata 0x%08h outside the data phase of a read", hrdata));
+    if (!hresetn) read_phase = 1'b0;
+    else if (hready === 1'b1) read_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;
+  end
+
+  function automatic logic [11:0] mapped_address(input int index);
+    return (index < 8) ? 12'(4 * index) : config_address(index - 8);
+  endfunction
+
+  task automatic take_image();
+    logic [31:0] data;
+    for (int index = 0; index < MAPPED_WORDS; index++) begin
+      ahb_read(mapped_address(index), data);
+      register_image[index] = data;
+    end
+  endtask
+
+  task automatic compare_image(input string what);
+    for (int index = 0; index < MAPPED_WORDS; index++)
+      read_check(mapped_address(index), register_image[index], what);
+  endtask
+
+  // A write and a read of RELEASE, then STATUS, which must still show the tile
+  task automatic release_in_tile(input string what);
+    logic [31:0] status;
+    ahb_write(A_RELEASE, 32'hFFFF_FFFF);
+    read_check(A_RELEASE, RELEASE_VALUE, what);
+    ahb_read(A_STATUS, status);
+    if (!(status & TILE_RUNNING)) fail($sformatf("%s: tile no longer running, STATUS 0x%0h", what, status));
+  endtask
+
+  task automatic test_release();
+    logic [31:0] data;
+    logic [31:0] writes [5];
+    logic [2:0]  sizes [7];
+    logic [11:0] aliases [3];
+    logic [11:0] address;
+
+    watch_hrdata = 1'b1;
+
+    // first access after hresetn
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE after power-up");
+    ahb_reset();
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE right after hresetn");
+
+    // between tiles, with a tile's results held and irq high
+    write_config(0);
+    ahb_write(A_IRQ_ENABLE, DONE | START_ERROR);
+    start_tile(0);
+    stream_tile(0);
+    check_timing(0, 1'b0);
+    poll(A_IRQ_STATUS, DONE, DONE, 40, "tile 0 done", data);
+    wait_idle("tile 0 end");
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE between tiles");
+    take_image();
+    if (irq !== 1'b1) fail("irq low with DONE set and enabled");
+
+    // writes complete at once and change nothing
+    writes = '{32'hFFFF_FFFF, 32'h0, 32'h1, ~RELEASE_VALUE, RELEASE_VALUE};
+    foreach (writes[index]) begin
+      ahb_write(A_RELEASE, writes[index]);
+      read_check(A_RELEASE, RELEASE_VALUE, $sformatf("RELEASE after a write of 0x%08h", writes[index]));
+    end
+    if (irq !== 1'b1) fail("irq changed by writes of RELEASE");
+    compare_image("register after writes of RELEASE");
+
+    // back to back with CTRL, VOXELS and IRQ_STATUS
+    chain_set(0, 1'b1, A_CTRL, 32'h0);
+    chain_set(1, 1'b0, A_RELEASE);
+    chain_set(2, 1'b0, A_VOXELS);
+    chain_set(3, 1'b0, A_RELEASE);
+    chain_set(4, 1'b1, A_RELEASE, 32'hFFFF_FFFF);
+    chain_set(5, 1'b0, A_IRQ_STATUS);
+    ahb_chain(6);
+    chain_check(0, 32'h0, 32'h0, "CTRL ahead of RELEASE");
+    chain_check(1, 32'hFFFF_FFFF, RELEASE_VALUE, "RELEASE right behind a write of CTRL");
+    chain_check(2, 32'hFFFF_FFFF, tile_word(0, T_VOXELS), "VOXELS right behind a read of RELEASE");
+    chain_check(3, 32'hFFFF_FFFF, RELEASE_VALUE, "RELEASE right behind a read of VOXELS");
+    chain_check(4, 32'h0, 32'h0, "write of RELEASE behind a read of it");
+    chain_check(5, 32'hFFFF_FFFF, DONE, "IRQ_STATUS right behind a write of RELEASE");
+
+    // other sizes, and offsets 1 to 3
+    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
+    foreach (sizes[index]) begin
+      expect_error(1'b0, A_RELEASE, sizes[index], 32'h0);
+      expect_error(1'b1, A_RELEASE, sizes[index], 32'hFFFF_FFFF);
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_error(1'b0, A_RELEASE + 12'(offset), WORD, 32'h0);
+      expect_error(1'b1, A_RELEASE + 12'(offset), WORD, 32'hFFFF_FFFF);
+      expect_error(1'b0, A_RELEASE + 12'(offset), 3'd0, 32'h0);
+    end
+    expect_error(1'b0, A_RELEASE + 12'h2, 3'd1, 32'h0);
+
+    // VOXELS below, the unmapped words above, and the aliases of 0x020 in
+    // the upper address bits
+    read_check(A_VOXELS, tile_word(0, T_VOXELS), "VOXELS next to RELEASE");
+    for (int word = 9; word < 64; word++) begin
+      address = 12'(4 * word);
+      expect_error(1'b0, address, WORD, 32'h0);
+      expect_error(1'b1, address, WORD, 32'hFFFF_FFFF);
+    end
+    aliases = '{12'h420, 12'h820, 12'hC20};
+    foreach (aliases[index]) begin
+      expect_error(1'b0, aliases[index], WORD, 32'h0);
+      expect_error(1'b1, aliases[index], WORD, 32'hFFFF_FFFF);
+    end
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE after the ERROR responses");
+    compare_image("register after the ERROR responses");
+    ahb_write(A_IRQ_STATUS, DONE);
+    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
+
+    // a write of RELEASE while LOAD_PENDING is set, as the STATUS read right
+    // behind it shows, then writes and reads in each pass of the tile
+    write_config(tile_word(RELEASE_TILE, T_CONFIG));
+    clear_measurements();
+    forbid_ready = 1'b0;
+    chain_set(0, 1'b1, A_CTRL, 32'h1);
+    chain_set(1, 1'b1, A_RELEASE, 32'hFFFF_FFFF);
+    chain_set(2, 1'b0, A_STATUS);
+    chain_set(3, 1'b0, A_RELEASE);
+    ahb_chain(4);
+    chain_check(0, 32'h0, 32'h0, "start ahead of RELEASE");
+    chain_check(1, 32'h0, 32'h0, "write of RELEASE in the load");
+    chain_check(2, LOAD_PENDING | TILE_RUNNING, LOAD_PENDING | TILE_RUNNING, "STATUS behind a write of RELEASE");
+    chain_check(3, 32'hFFFF_FFFF, RELEASE_VALUE, "RELEASE in the load");
+    fork
+      begin
+        stream_tile(RELEASE_TILE);
+        check_timing(RELEASE_TILE, 1'b0);
+      end
+      begin
+        wait (accepted1 > 0);
+        release_in_tile("RELEASE in pass 1");
+        wait (accepted2 > 0);
+        release_in_tile("RELEASE in pass 2");
+        wait (beats_seen > 0);
+        release_in_tile("RELEASE in pass 3");
+      end
+    join
+    finish_tile(RELEASE_TILE);
+    read_check(A_RELEASE, RELEASE_VALUE, "RELEASE after the tile");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Probes
   // --------------------------------------------------------------------------
   function automatic int gates_bound_total();
@@ -2170,6 +2404,7 @@
     sink_hold = 1'b0;
     irq_enable = 5'h0;
     sampled_irq = 1'b0;
+    watch_hrdata = 1'b0;
     clear_measurements();
 
     rst_core_n = 1'b0;
@@ -2199,7 +2434,7 @@
     case (test_name)
       "workload", "random", "features", "ahb", "errors": suite = test_name;
       "resets", "sweep_core", "sweep_ahb", "sweep_start": suite = "resets";
-      "irq_race": suite = "ahb";
+      "irq_race", "release": suite = "ahb";
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2221,6 +2456,7 @@
       "sweep_ahb":  test_sweep_ahb();
       "sweep_start": test_sweep_start();
       "irq_race":   test_irq_race();
+      "release":    test_release();
       default: ;
     endcase
     repeat (20) @(posedge hclk);
