--- a/rtl/dvm_ahb.sv
+++ b/rtl/dvm_ahb.sv
@@ -234,8 +234,7 @@
                      || (command_snapshot && snapshot_busy)
                      || (command_bist && !(quiesced_now && quiesce && quiesce_next))
                      || (command_bist && (commit_busy || snapshot_busy || bist_running))
-                     || (quiesce_change && quiesce_next && commit_busy)
-                     || (quiesce_change && !quiesce_next && bist_running);
+                     || (quiesce_change && !quiesce_next && (bist_running || commit_busy));
 
   assign ctrl_accept    = ctrl_phase && !ctrl_refused;
   assign commit_start   = ctrl_accept && command_commit;
--- a/rtl/dvm_core_control.sv
+++ b/rtl/dvm_core_control.sv
@@ -201,7 +201,8 @@
         end
       endcase
 
-      if (landed) begin
+      // A commit that lands while the core re-initializes leaves CFG_NEEDED set
+      if (landed && core_ready) begin
         cfg_needed <= 1'b0;
       end
     end
@@ -266,7 +267,8 @@
           end
         end
         COMMIT_WAIT: begin
-          if (core_ready && !quiesce && (pending_q == '0) && !bist_running) begin
+          // A commit in flight goes on through a quiesce, so that QUIESCE ends it
+          if (core_ready && (pending_q == '0) && !bist_running) begin
             copy_index   <= 5'd0;
             commit_state <= COMMIT_COPY;
           end
@@ -342,6 +344,10 @@
       end else if (apply_line_wait && front_line_event) begin
         apply_line_wait <= 1'b0;
         apply_line      <= front_line_number;
+      end else if (apply_line_wait && !accept) begin
+        // A quiesce that ends a commit applies it as on a stopped core
+        apply_line_wait <= 1'b0;
+        apply_line      <= '0;
       end
     end
   end
--- a/rtl/dvm_pkg.sv
+++ b/rtl/dvm_pkg.sv
@@ -2,7 +2,7 @@
 package dvm_pkg;
 
   // INTERFACE
-  localparam int INTERFACE_VERSION = 1;
+  localparam int INTERFACE_VERSION = 2;
 
   // SETTINGS WORDS
   localparam int SETTINGS_WORDS = 24;          // words 24 to 63 are reserved and not stored
