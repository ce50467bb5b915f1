diff -ru a/rtl/arq_cfg_core.sv b/rtl/arq_cfg_core.sv
--- a/rtl/arq_cfg_core.sv
+++ b/rtl/arq_cfg_core.sv
@@ -19,6 +19,7 @@
   output logic             stat_req,
   input  logic             stat_ack,
   output logic [2:0]       stat_index,
+  output logic [2:0]       stat_pair_index,
   output logic [1:0][31:0] stat_pair,
   output logic [11:0]      stat_next_seq,
   output logic             stat_file_held,
@@ -219,8 +220,11 @@
     .clk_out     (stat_clk)
   );
 
-  // held while stat_req is high, no reset for the same reason as the file word
+  // held while stat_req is high, no reset for the same reason as the file word.
+  // The pair carries its own index, because a core reset clears stat_index
+  // while the ring may still take the pair from before the reset.
   always_ff @(posedge stat_clk) begin
+    stat_pair_index <= stat_index;
     stat_pair[0] <= counter[2 * stat_index];
     stat_pair[1] <= counter[2 * stat_index + 1];
     stat_next_seq <= next_seq;
diff -ru a/rtl/arq_egress.sv b/rtl/arq_egress.sv
--- a/rtl/arq_egress.sv
+++ b/rtl/arq_egress.sv
@@ -242,7 +242,9 @@
     if (engine_load) begin
       read_valid_next = !write_due[load_bank];
     end else if (engine_valid && !engine_release && !cancel_after && !reads_done_after) begin
-      read_valid_next = credit_ok & (reads_started | !write_due[engine_bank]);
+      // a read requested in this cycle has started the block, so the start
+      // rule must not hold back the next word
+      read_valid_next = credit_ok & (reads_started | read_valid | !write_due[engine_bank]);
     end
   end
 
diff -ru a/rtl/eunice_arq.sv b/rtl/eunice_arq.sv
--- a/rtl/eunice_arq.sv
+++ b/rtl/eunice_arq.sv
@@ -131,6 +131,7 @@
   logic stat_req;
   logic stat_ack;
   logic [2:0] stat_index;
+  logic [2:0] stat_pair_index;
   logic [1:0][31:0] stat_pair;
   logic [11:0] stat_next_seq;
   logic stat_file_held;
@@ -176,7 +177,7 @@
     .file_mirror_seq     (file_mirror_seq),
     .stat_req            (stat_req),
     .stat_ack            (stat_ack),
-    .stat_index          (stat_index),
+    .stat_index          (stat_pair_index),
     .stat_pair           (stat_pair),
     .stat_next_seq       (stat_next_seq),
     .stat_file_held      (stat_file_held),
@@ -201,6 +202,7 @@
     .stat_req            (stat_req),
     .stat_ack            (stat_ack),
     .stat_index          (stat_index),
+    .stat_pair_index     (stat_pair_index),
     .stat_pair           (stat_pair),
     .stat_next_seq       (stat_next_seq),
     .stat_file_held      (stat_file_held),
