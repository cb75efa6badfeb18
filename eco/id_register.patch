diff --git a/rtl/rld_apb_regs.sv b/rtl/rld_apb_regs.sv
--- a/rtl/rld_apb_regs.sv
+++ b/rtl/rld_apb_regs.sv
@@ -31,6 +31,9 @@ module rld_apb_regs
 
   localparam int COEFS = 3 * AXIS_COEFS;
 
+  // design code, major and minor release
+  localparam logic [31:0] DESIGN_ID = {16'h524C, 8'h01, 8'h02};
+
   logic start_acknowledge_sync;
   logic done_request_sync;
   logic core_busy_sync;
@@ -54,6 +57,7 @@ module rld_apb_regs
   logic is_control;
   logic is_status;
   logic is_depth;
+  logic is_id;
   logic is_coef;
   logic mapped;
   logic [10:0] written_depth;
@@ -117,8 +121,9 @@ module rld_apb_regs
   assign is_control = paddr == 12'h000;
   assign is_status = paddr == 12'h004;
   assign is_depth = paddr == 12'h008;
+  assign is_id = paddr == 12'h00C;
   assign is_coef = paddr >= 12'h010 && paddr <= 12'h03c && paddr[1:0] == 2'b00;
-  assign mapped = is_control || is_status || is_depth || is_coef;
+  assign mapped = is_control || is_status || is_depth || is_id || is_coef;
   assign written_depth = pwdata[10:0];
 
   // accept or refuse, decided once in the setup phase
@@ -126,7 +131,7 @@ module rld_apb_regs
   assign mode_locked = busy && pwdata[1] != config_mode;
   assign start_refused = pwdata[8] && (busy || !pwdata[0] || abort_request || core_in_reset_sync);
   assign locked = pwrite && ((is_control && mode_locked) || ((is_depth || is_coef) && busy));
-  assign refused = !mapped || locked
+  assign refused = !mapped || locked || (pwrite && is_id)
                    || (pwrite && is_control && start_refused)
                    || (pwrite && is_depth && depth_refused);
 
@@ -141,6 +146,9 @@ module rld_apb_regs
     if (is_depth) begin
       read_value[10:0] = config_depth;
     end
+    if (is_id) begin
+      read_value = DESIGN_ID;
+    end
     for (int k = 0; k < COEFS; k++) begin
       if (is_coef && paddr[5:2] == 4'(k + 4)) begin
         read_value[COEF_W-1:0] = coef[k];
diff --git a/tb/rld_top_tb.sv b/tb/rld_top_tb.sv
--- a/tb/rld_top_tb.sv
+++ b/tb/rld_top_tb.sv
@@ -11,7 +11,9 @@ module rld_top_tb;
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] DEPTH = 12'h008;
+  localparam logic [11:0] ID = 12'h00C;
   localparam logic [11:0] COEF = 12'h010;
+  localparam logic [31:0] ID_VALUE = {16'h524C, 8'h01, 8'h02};
 
   localparam int ENABLE = 0;
   localparam int MODE = 1;
@@ -393,6 +395,7 @@ module rld_top_tb;
       if (error !== 1'b1 || data !== 32'd0)
         fail($sformatf("%s: first access after the APB reset gives pslverr %b data %h, expected 1 and 0",
                        what, error, data));
+      check_register(ID, ID_VALUE, {what, ", ID after the refused access"});
       check_register(DEPTH, 1, {what, ", DEPTH after the refused access"});
       if (irq !== 1'b0)
         fail($sformatf("%s: irq high after the APB reset", what));
@@ -1067,13 +1070,45 @@ module rld_top_tb;
         check_register(STATUS, 0, $sformatf("core reset in abort step %0d, posted again", k));
       end
       clean_brick("core resets in the abort phases");
+
+      // ID reads in a core reset, from the fall of rst_n until CORE_RESET reads 1
+      set_gaps(10, 10, 10);
+      prepare_brick(1'b0, 2);
+      cfg_irq = 1'b0;
+      program_config();
+      start_brick();
+      wait (beats_taken > 20);
+      #(clk_period * 0.3);
+      fork
+        core_reset(core_reset_ns + 20 * pclk_period);
+        begin
+          check_register(ID, ID_VALUE, "ID as the core reset asserts");
+          wait_status(CORE_RESET, 1'b1, 2000.0, "CORE_RESET in a core reset", status);
+          check_register(ID, ID_VALUE, "ID while CORE_RESET reads 1");
+          if (rst_n !== 1'b0)
+            fail("ID reads in a core reset: rst_n rose before the reads ended");
+        end
+      join
+      after_core_reset("ID reads in a core reset");
+      read_status(status);
+      if ((status & FLAGS) !== (32'd1 << ABORTED))
+        fail($sformatf("ID reads in a core reset: status %h, expected ABORTED alone", status));
+      write_register(STATUS, FLAGS);
+      clean_brick("ID reads in a core reset");
     endtask
 
     static task automatic test_apb_reset();
       logic [31:0] status;
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [11:0] address;
+      logic error;
       bit done_before;
       bit drained;
       longint sent;
+      real length;
+      int setup_edge;
+      string what;
 
       // in mid-traffic the brick runs to its end
       set_gaps(10, 10, 10);
@@ -1193,6 +1228,32 @@ module rld_top_tb;
         check_register(STATUS, 0, $sformatf("APB reset in abort step %0d, posted again", k));
       end
       clean_brick("APB resets in the abort phases");
+
+      // reads of DEPTH and ID whose setup phase ends on pclk edge 0 to 3 after presetn rises (edge 0
+      // is the last one in reset). The release falls 0.3 of a cycle after an edge, and only the read
+      // ending its setup on edge 3 is accepted.
+      length = $ceil(apb_reset_ns / pclk_period) * pclk_period;
+      for (int k = 0; k < 8; k++) begin
+        address = (k % 2) ? ID : DEPTH;
+        setup_edge = k / 2;
+        what = $sformatf("read of %h ending its setup on pclk edge %0d after the APB reset", address,
+                         setup_edge);
+        @(posedge pclk);
+        #(pclk_period * 0.3);
+        fork
+          apb_reset(length);
+          begin
+            #(length + (setup_edge - 1.8) * pclk_period);
+            apb_access(1'b0, address, 32'd0, data, error);
+          end
+        join
+        value = (setup_edge < 3) ? 32'd0 : (address == ID) ? ID_VALUE : 32'd1;
+        if (error !== (setup_edge < 3) || data !== value)
+          fail($sformatf("%s: pslverr %b data %h, expected %b and %h", what, error, data, setup_edge < 3,
+                         value));
+        repeat (4) @(posedge pclk);
+      end
+      clean_brick("reads at the end of the APB reset");
     endtask
 
     // a one-plane brick with random gaps, stopped anywhere from its START to past its end, with random
@@ -1384,12 +1445,15 @@ module rld_top_tb;
       logic [31:0] data;
       logic [31:0] status;
       logic error;
-      logic [11:0] unmapped[8];
+      logic [11:0] unmapped[11];
+      logic [11:0] mapped[15];
+      logic [31:0] kept[15];
 
       // reset values
       check_register(CTRL, 0, "reset value");
       check_register(STATUS, 0, "reset value");
       check_register(DEPTH, 1, "reset value");
+      check_register(ID, ID_VALUE, "reset value");
       for (int k = 0; k < 12; k++)
         check_register(COEF + 12'(4 * k), 0, "reset value");
 
@@ -1410,8 +1474,28 @@ module rld_top_tb;
       for (int k = 0; k < 12; k++)
         check_register(COEF + 12'(4 * k), 32'(12'h9A5 ^ 12'(k * 291)), "COEF field");
 
-      // unmapped addresses
-      unmapped = '{12'h00C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};
+      // ID is read-only, and a refused write leaves every register as it was
+      write_register(CTRL, 32'h6);
+      mapped[0] = CTRL;
+      mapped[1] = STATUS;
+      mapped[2] = DEPTH;
+      for (int k = 0; k < 12; k++)
+        mapped[3 + k] = COEF + 12'(4 * k);
+      foreach (mapped[i])
+        read_register(mapped[i], kept[i]);
+      write_register(ID, 32'hFFFF_FFFF, 1'b1);
+      check_register(ID, ID_VALUE, "ID after a write of ones");
+      write_register(ID, 32'h0, 1'b1);
+      check_register(ID, ID_VALUE, "ID after a write of zeros");
+      foreach (mapped[i])
+        check_register(mapped[i], kept[i], "after the refused ID writes");
+      if (irq !== 1'b0 || win_tready !== 1'b0)
+        fail($sformatf("refused ID writes: irq %b win_tready %b", irq, win_tready));
+      write_register(CTRL, 32'h0);
+
+      // unmapped addresses, with aliases of ID
+      unmapped = '{12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011, 12'h00D, 12'h00E, 12'h04C,
+                   12'h80C};
       foreach (unmapped[i]) begin
         apb_access(1'b0, unmapped[i], 0, data, error);
         if (error !== 1'b1 || data !== 32'd0)
@@ -1471,6 +1555,13 @@ module rld_top_tb;
       if (status[LOCK_ERR] !== 1'b0)
         fail($sformatf("LOCK_ERR not cleared while BUSY, status %h", status));
 
+      // an ID write while BUSY is refused without LOCK_ERR
+      write_register(ID, 32'hFFFF_FFFF, 1'b1);
+      read_status(status);
+      if (status[BUSY] !== 1'b1 || status[LOCK_ERR] !== 1'b0)
+        fail($sformatf("ID write while BUSY: status %h, expected BUSY without LOCK_ERR", status));
+      check_register(ID, ID_VALUE, "ID write while BUSY");
+
       // START with ABORT while BUSY is refused as a whole
       write_register(CTRL, ctrl_value(1'b1, 1'b1), 1'b1);
       finish_brick(0, "writes while BUSY");
