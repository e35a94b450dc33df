--- a/rtl/fqm_reg_core.v
+++ b/rtl/fqm_reg_core.v
@@ -83,6 +83,7 @@
   localparam [9:0] ADDR_BIST_STATUS      = 10'h0C0;
 
   localparam [31:0] ID_VALUE = 32'h46514D31;
+  localparam [7:0]  REVISION = 8'h01;      // release 1.1
 
   // READY AFTER RESET
   // The port opens once the first initialization sweep after rst_core_n ends, or once the memory BIST holds the datapath.
@@ -365,7 +366,7 @@
     case (req_addr)
       ADDR_ID:               read_value = ID_VALUE;
       ADDR_CONTROL:          read_value = {31'd0, lookup_en_q};
-      ADDR_STATUS:           read_value = {30'd0, tbl_empty, ~(table_init_done & queue_init_done)};
+      ADDR_STATUS:           read_value = {REVISION, 22'd0, tbl_empty, ~(table_init_done & queue_init_done)};
       ADDR_SEED0:            read_value = seed0_q;
       ADDR_SEED1:            read_value = seed1_q;
       ADDR_QUEUE_LIMIT:      read_value = {19'd0, queue_limit_q};
--- a/rtl/fqm_sweep.v
+++ b/rtl/fqm_sweep.v
@@ -173,6 +173,19 @@
     end
   end
 
+  // SCRUB CANDIDATE
+  // A table row with bad parity is written back empty. The flag is a pulse
+  // from the pre-filter cycle, so it is only ever set in the check cycle.
+  reg cand_scrub;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cand_scrub <= 1'b0;
+    end else begin
+      cand_scrub <= prefilter && read_item_valid && (read_item < STASH_FIRST) && (^bank_data);
+    end
+  end
+
   // CHECK, SECOND CYCLE OF THE FRAME
   // The entry is kept when its row was written or is held by the mover for
   // a move not yet written, or when a lookup between the hit decision and
@@ -202,9 +215,13 @@
   // BANK REQUEST
   // The removal writes bank cand_bank while the next item reads the following
   // bank, so both fit the same phase-B access.
+  wire table_remove;
+  wire table_scrub;
   wire table_write;
 
-  assign table_write = sw_free && (cand_kind == KIND_TABLE);
+  assign table_remove = sw_free && (cand_kind == KIND_TABLE);
+  assign table_scrub = cand_scrub && still_held;
+  assign table_write = table_remove || table_scrub;
   assign access_write_bank = cand_bank;
 
   // Each bank is selected by a compare, not by a part-select with a variable
@@ -239,7 +256,7 @@
     end else begin
       release_valid <= sw_free;
       release_ctx <= cand_ctx;
-      table_released <= table_write;
+      table_released <= table_remove;
       ev_retire <= sw_free;
     end
   end
