--- a/tb/eunice_arq_tb.sv
+++ b/tb/eunice_arq_tb.sv
@@ -48,9 +48,6 @@
   // +inject plants one fault in what the bench observes, to show that its checks fail
   string inject = "";
   bit inject_done = 1'b0;
-  // +known_misses turns on the checks of known design misses, which no
-  // sign-off run sets
-  bit known_misses = 1'b0;
   int seed = 1;
   realtime test_start_ns = 0.0;
   longint cycle = 0;
@@ -404,6 +401,12 @@
       packet_started(current_packet[lane]);
     end
 
+    if (inject == "pause" && errors == 0 && inside_packet(lane) && current_packet[lane].words.size() == 2
+        && current_packet[lane].word_cycles[1] == cycle - 1 && egr_tvalid[lane]
+        && cycle - ingress_last_accept <= 40) begin
+      gap_run[lane] = 1;
+      gap_cycles++;
+    end
     if (inside_packet(lane) && !egr_tvalid[lane]) begin
       gap_run[lane]++;
       gap_cycles++;
@@ -420,7 +423,7 @@
       if (cycle - ingress_last_accept > 40 + gap_run[lane] && !other_lane_busy(lane))
         fail($sformatf("egr%0d_tvalid was low for %0d cycles inside a packet with ingress idle and no other lane busy",
                        lane, gap_run[lane]));
-      if (known_misses) check_lone_pause(lane, cycle - gap_run[lane], cycle - 1);
+      check_lone_pause(lane, cycle - gap_run[lane], cycle - 1);
       gap_run[lane] = 0;
     end
 
@@ -450,13 +453,12 @@
     end
   endfunction
 
-  // A pause inside a packet needs an ingress write to the bank of its slot or
-  // a read of that bank by another lane. This is checked only where every
-  // other lane has been idle for 1000 cycles, since a lane can read a bank for
-  // an entry that it then discards as stale, which the ports never show. The
-  // design pauses one cycle after word 1 when the bank of the block falls due
-  // for a write in the cycle after the lane started it, so the check is a known
-  // miss.
+  // A lane pauses inside a packet only for an ingress write to the bank of its
+  // slot or a read of that bank by another lane. The start rule holds back the
+  // first read alone, so a bank that falls due once the block has started is no
+  // cause. This is checked only where every other lane has been idle for 1000
+  // cycles, since a lane can read a bank for an entry that it then discards as
+  // stale, which the ports never show.
   function automatic void check_lone_pause(int lane, longint first_cycle, longint last_cycle);
     arq_block block;
     int bank_count;
@@ -2600,6 +2602,7 @@
   // core reset alone in mid-traffic, and across a ring write's transfer
   task automatic test_core_reset();
     int last_seq_before;
+    longint copy_start;
     start_up();
     ring_write(ADDR_LINK_DELAY0, 3000);
     ring_write(ADDR_RETRY_BASE, 2);
@@ -2652,26 +2655,39 @@
       if (value != 3000) fail($sformatf("LINK_DELAY0 reads %0d after a core reset, written 3000", value));
     end
 
-    // counter copies after a core reset start again from BLOCKS_IN and RESENDS,
+    // Counter copies after a core reset start again from BLOCKS_IN and RESENDS,
     // so SENT3, copied last, still reads its value from before the reset when
-    // BLOCKS_IN is first read as cleared. The reset falls at a random point of
-    // the copy cycle each time.
-    for (int round = 0; round < 4; round++) begin
+    // BLOCKS_IN is first read as cleared. A copy that meets the reset carries
+    // its own pair, with that pair's index and values from before the reset, or
+    // nothing, so BLOCKS_IN then reads either its value from before or 0.
+    //
+    // The copies resume when igr_tready rises, and each counter is copied at
+    // least every 64 clk_ring cycles, so the resets step through 64 cycles from
+    // that rise. A copy's request spends two cycles in the ring's two-flop
+    // synchronizer before it is taken, so steps of two cycles meet every copy.
+    // One block goes to carrier 2 first, so that SENT3 differs from BLOCKS_IN
+    // and its pair shows if it lands under BLOCKS_IN.
+    copy_start = ring_cycle;
+    for (int round = 0; round < 32; round++) begin
       logic [31:0] blocks_before;
       logic [31:0] sent3_before;
       logic [31:0] blocks_after;
       logic [31:0] value;
       int reads;
+      for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 2) ? 110 : 0);
+      wait_cycles(40);
+      send_blocks(1, 256);
       for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, (carrier == 3) ? 110 : 0);
       wait_cycles(40);
       send_blocks(2, 256);
-      wait_cycles(1500);
+      while (ring_cycle < copy_start + 200 + 2 * round) @(posedge clk_ring);
       ring_read(ADDR_BLOCKS_IN, blocks_before);
       ring_read(ADDR_SENT3, sent3_before);
       if (blocks_before == 0 || sent3_before == 0)
         fail($sformatf("BLOCKS_IN %0d and SENT3 %0d before a core reset, both must be counting", blocks_before,
                        sent3_before));
-      wait_ns(real'(random.below(2000000)) / 1000.0);
+      while (ring_cycle < copy_start + 240 + 2 * round) @(posedge clk_ring);
+      wait_ns(real'(5000 + random.below(30000)) / 1000.0);
       core_reset_pulse(RESET_MIN_NS);
       reads = 0;
       do begin
@@ -2679,10 +2695,8 @@
         reads++;
       end while (blocks_after == blocks_before && reads < 40);
       if (blocks_after == blocks_before) fail("BLOCKS_IN was not copied again within 40 reads after a core reset");
-
-      // a copy that the ring takes while the core is in reset puts the pair
-      // that the core last held into BLOCKS_IN and RESENDS, a known miss
-      if (known_misses && blocks_after != 0)
+      if (inject == "copy_pair" && round == 0) blocks_after = sent3_before;
+      if (blocks_after != 0)
         fail($sformatf("BLOCKS_IN reads %0d after a core reset, neither its %0d from before nor 0", blocks_after,
                        blocks_before));
       ring_read(ADDR_SENT3, value);
@@ -2691,6 +2705,7 @@
         fail($sformatf("SENT3 reads %0d, not its %0d from before the core reset, when BLOCKS_IN was first read as %0d",
                        value, sent3_before, blocks_after));
       wait_tready();
+      copy_start = ring_cycle;
       send_rates();
     end
     for (int carrier = 0; carrier < 4; carrier++) set_rate(carrier, 110);
@@ -3371,7 +3386,6 @@
     end
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("inject=%s", inject));
-    known_misses = $test$plusargs("known_misses");
     seed = 0;
     for (int index_char = 0; index_char < test_name.len() && test_name[index_char] != ","; index_char++)
       seed = seed * 31 + test_name[index_char];
--- a/tests/cases/bench_faults.txt
+++ b/tests/cases/bench_faults.txt
@@ -20,3 +20,5 @@
 +test=loss_reuse +inject=reuse
 +test=overwrite +inject=drops
 +test=send_time +inject=send_time
++test=joint_reset +inject=pause
++test=core_reset +inject=copy_pair
