--- a/rtl/hre_core_ctrl.v
+++ b/rtl/hre_core_ctrl.v
@@ -101,7 +101,10 @@
     wire       error_event   = |error_new;
     wire       error_abort   = error_event & rebuild_running;
     wire       decoder_idle  = ~rebuild_running & ~drain_pending;
-    wire       abort_now     = start & rebuild_running & rb_active;
+    // rb_active rises one cycle after rb_start, so in the cycle in which
+    // rb_start is high (the first cycle of the append's open host port)
+    // rb_start stands for it, and a start there aborts the rebuild too.
+    wire       abort_now     = start & rebuild_running & (rb_active | rb_start);
     wire       flush_now     = (start & decoder_idle) | (flush_owed & ~drain_pending & ~start);
     wire       header_taken  = (state == STATE_HEADER) & token_taken;
     wire       drain_done    = (state == STATE_DRAIN) & (tokens_in_flight == 3'd0) & (drain_count == 2'd0)
--- a/rtl/hre_apb_regs.v
+++ b/rtl/hre_apb_regs.v
@@ -23,7 +23,7 @@
     input  wire         core_in_reset
 );
 
-    localparam [31:0] ID_VALUE = 32'h4852_4504;
+    localparam [31:0] ID_VALUE = 32'h4852_4505;
 
     localparam [1:0] SELECT_COMMAND    = 2'd0;
     localparam [1:0] SELECT_APPEND_N   = 2'd1;
