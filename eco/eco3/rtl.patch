--- a/rtl/seg_store.sv
+++ b/rtl/seg_store.sv
@@ -407,7 +407,8 @@
         .rd_req      (rd_req && !path_quiet),
         .rd_bank     (rd_req_bank),
         .rd_row      (rd_req_row),
-        .rd_last     (rd_req_tag[9]),
+        // a read issued in a stop's action cycle is still delivered, but without the last flag
+        .rd_last     (rd_req_tag[9] && !program_stop),
         .rd_release  (rd_req_tag[8]),
         .rd_entry    (rd_req_tag[7:0]),
         .rd_grant    (rd_grant),
