Mutant of the release 1.1 sweep: the scrub's still-held test without the mover-held term (the removal keeps its full test).

--- a/rtl/fqm_sweep.v
+++ b/rtl/fqm_sweep.v
@@ -220,7 +220,7 @@
   wire table_write;
 
   assign table_remove = sw_free && (cand_kind == KIND_TABLE);
-  assign table_scrub = cand_scrub && still_held;
+  assign table_scrub = cand_scrub && !row_written;
   assign table_write = table_remove || table_scrub;
   assign access_write_bank = cand_bank;
 
