# ============================================================================
# write_reset.patch: no register write in a data phase ending in hresetn
# ============================================================================
# Applied with patch -p1 to a copy of rtl/ and tb/, after release_reg.patch
# (the tall and memory derivatives) or after irq_test.patch (release 2.3).

diff -ruN a/rtl/vfe_register_file.sv b/rtl/vfe_register_file.sv
--- a/rtl/vfe_register_file.sv
+++ b/rtl/vfe_register_file.sv
@@ -169,9 +169,11 @@
   end
 
   // A write to CTRL or configuration waits while a load is pending, so that
-  // the shadow copy in the core never sees it half done.
+  // the shadow copy in the core never sees it half done. A data phase that
+  // ends in hresetn writes nothing: the configuration words have no reset,
+  // so their clock gates must stay shut.
   assign stall      = active_q & write_q & load_request & ((word_q == WORD_CTRL) | is_configuration(word_q));
-  assign write_done = active_q & write_q & ~stall;
+  assign write_done = active_q & write_q & ~stall & ~reset;
 
   assign hreadyout = ~error_first_q & ~stall;
   assign hresp     = error_first_q | error_second_q;
diff -ruN a/tb/indore_vfe_tb.sv b/tb/indore_vfe_tb.sv
--- a/tb/indore_vfe_tb.sv
+++ b/tb/indore_vfe_tb.sv
@@ -1550,6 +1550,55 @@
     check_dropped_return(DROP_TILE, "hresetn in pass 2 of a tile with drops");
     forbid_irq = 1'b0;
     run_tile(DROP_TILE);
+
+    // configuration writes cut by hresetn, FBIAS[2] and FWEIGHT[6]
+    switch_suite("resets");
+    write_under_reset(0, config_address(36));
+    write_under_reset(0, config_address(6));
+  endtask
+
+  // A configuration write whose data phase ends on the first edge of an
+  // hresetn pulse must leave the word, and so the results of a tile run with
+  // it, unchanged.
+  task automatic write_under_reset(input int tile, input logic [11:0] address);
+    int          set;
+    logic [31:0] written;
+    logic [31:0] cut;
+    string       what;
+    set = tile_word(tile, T_CONFIG);
+    written = configs[CONFIG_WORDS * set + config_word(address)];
+    cut = ~written;
+    what = $sformatf("0x%03h after a write cut by hresetn", address);
+
+    // known value, block idle
+    wait_idle(what);
+    write_config(set);
+    read_check(address, written, $sformatf("0x%03h before hresetn", address));
+
+    // address phase, then hresetn in its data phase
+    if ($realtime != ahb_aligned_at) ahb_edge();
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    haddr  = address;
+    hsize  = WORD;
+    hwdata = cut;
+    fork
+      ahb_reset();
+      begin
+        @(posedge hclk);
+        @(negedge hclk);
+        if (hreadyout !== 1'b1 || hresp !== 1'b0)
+          fail($sformatf("write of 0x%03h under hresetn not completed in its first data-phase cycle", address));
+      end
+    join
+    hwrite = 1'b0;
+
+    // old value in the register and the tile
+    read_check(address, written, what);
+    wait_idle(what);
+    ahb_write(A_IRQ_ENABLE, DONE);
+    run_tile(tile);
   endtask
 
   // Core reset with the source sending; the source stops and offers its
