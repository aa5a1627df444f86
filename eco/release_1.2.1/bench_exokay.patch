EXOKAY cases of the testbench: overflow read, thrown-away beat, and EXOKAY among the drawn errors
--- a/tb/thermal_ctx_tests.svh
+++ b/tb/thermal_ctx_tests.svh
@@ -410,6 +410,9 @@
         lookup(keys[0]);
       wait_quiet();
       expect_reads("three lookups of a key whose bucket read fails", address, reads_start, 1);
+      lookup(keys[0]);
+      wait_quiet();
+      expect_reads("a lookup after a failed read, which cached nothing", address, reads_start, 2);
       set_error(address, 2'd0);
       invalidate_stale();
       lookup(keys[0]);
@@ -493,7 +496,7 @@
     foreach (keys[position])
       if (random.chance(40))
         set_error(model.path_of[keys[position]][random.below(model.path_of[keys[position]].size())],
-                  2'd2 + 2'(random.below(2)));
+                  2'd1 + 2'(random.below(3)));
     invalidate_stale();
     for (int round = 0; round < 3; round++) begin
       for (int count = 0; count < 2 * keys.size(); count++)
@@ -522,6 +525,9 @@
     int unsigned deep_start;
     int set;
     real rate;
+    bit [9:0] other_tag;
+    longint accepted_at;
+    longint primary_beat;
 
     set_table(42'h0_4560_0000, 5'd13, 28'(random.next()));
     host.set_latency(100, 120);
@@ -657,6 +663,62 @@
     measure_rate(400, 1600, rate);
     $display("FIGURE mixed_lookups_per_cycle %.3f", rate);
     wait_quiet();
+
+    // EXOKAY on the overflow read of A. A second lookup of A and a lookup
+    // of B from the primary bucket are taken while the primary read is held,
+    // so both wait on A's walk. The overflow beat comes at once in the first
+    // round. In the second it is held until B has its answer, and a third
+    // lookup of A joins the walk while the overflow read is out.
+    for (int round = 0; round < 2; round++) begin
+      keys = {};
+      index = index_of(7, 40 + round, 5);
+      fill_chain(index, 5, keys);
+      address = address_of(keys[0]);
+      overflow = model.path_of[keys[4]][1];
+      set_error(overflow, 2'd1);
+      invalidate_stale();
+      wait_quiet();
+      primary_start = host.count(address);
+      reads_start = host.count(overflow);
+      hold_bucket(address);
+      if (round == 0)
+        host.latency_of[overflow] = 1;
+      else
+        hold_bucket(overflow);
+      lookup(keys[4]);
+      lookup(keys[4]);
+      lookup(keys[1]);
+      other_tag = tag_counter;
+      while (!driver.empty())
+        step();
+      accepted_at = cycle;
+      wait_read(address);
+      step(10);
+      free_bucket(address, 1);
+      wait_read(overflow);
+      if (round == 1) begin
+        lookup(keys[4]);
+        wait_answered(other_tag);
+        step(10);
+        free_bucket(overflow, 1);
+      end
+      wait_quiet();
+      host.latency_of.delete(overflow);
+
+      // reached: every lookup waited on the one walk, which got the EXOKAY
+      // beat after the primary beat (and after B's answer when held)
+      primary_beat = host.beat_at[address];
+      if (primary_beat <= accepted_at || host.beat_at[overflow] <= primary_beat
+          || host.count(address) - primary_start != 1 || host.count(overflow) - reads_start != 1
+          || (round == 1 && host.beat_at[overflow] <= board.answered_at[other_tag]))
+        report_error($sformatf("EXOKAY on an overflow read, round %0d: not reached, lookups taken by edge %0d, primary beat at edge %0d, overflow beat at edge %0d, B answered at edge %0d, %0d primary and %0d overflow reads",
+                               round, accepted_at, primary_beat, host.beat_at[overflow],
+                               board.answered_at[other_tag], host.count(address) - primary_start,
+                               host.count(overflow) - reads_start));
+      set_error(overflow, 2'd0);
+      invalidate_stale();
+      wait_quiet();
+    end
   endtask
 
   // invalidations racing hits, walks and fills, stale links and outcomes
@@ -677,6 +739,11 @@
     int set;
     bit [9:0] first_tag;
     bit [51:0] frame;
+    bit [41:0] failing;
+    bit [9:0] invalidate_tag;
+    longint accepted_at;
+    longint beat_before;
+    longint beat_at;
 
     set_table(42'h0_5670_0000, 5'd13, 28'(random.next()));
     host.set_latency(20, 40);
@@ -886,6 +953,63 @@
       wait_quiet();
     end
 
+    // EXOKAY on a beat that an INVALIDATE_KEY makes the walk of K throw
+    // away. The read is held until the DONE is back, and the restarted walk
+    // gets EXOKAY again. In the first variant K is in its primary bucket and
+    // B of the same bucket waits on the walk, so B needs a read of its own
+    // once the walk ends with nothing installed. In the second K is in the
+    // overflow bucket and its walk starts from the cached primary bucket.
+    for (int variant = 0; variant < 2; variant++) begin
+      keys = {};
+      fill_chain(index_of(7, 20 + variant, 0), 5, keys);
+      primary = address_of(keys[0]);
+      key = variant == 0 ? keys[0] : keys[4];
+      failing = variant == 0 ? primary : model.path_of[keys[4]][1];
+      set_error(failing, 2'd1);
+      invalidate_stale();
+      wait_quiet();
+      if (variant == 1) begin
+        lookup(keys[0]);
+        wait_quiet();
+      end
+      reads_start = {host.count(primary), host.count(failing)};
+      beat_before = host.beat_at.exists(failing) ? host.beat_at[failing] : -1;
+      hold_bucket(failing);
+      lookup(key);
+      lookup(key);
+      if (variant == 0)
+        lookup(keys[1]);
+      wait_read(failing);
+      step(10);
+      send(OP_INVALIDATE_KEY, key, next_tag());
+      invalidate_tag = tag_counter;
+      while (queued(invalidate_tag))
+        step();
+      accepted_at = cycle;
+      wait_invalidations();
+      free_bucket(failing, 1);
+      while (!host.beat_at.exists(failing) || host.beat_at[failing] == beat_before)
+        step();
+      beat_at = host.beat_at[failing];
+      wait_quiet();
+
+      // reached: the first beat came after the INVALIDATE_KEY was taken, and
+      // the walk read the failing bucket again
+      if (beat_at <= accepted_at || host.count(failing) - reads_start[variant] < 2)
+        report_error($sformatf("EXOKAY thrown away, variant %0d: not reached, INVALIDATE_KEY taken at edge %0d, first beat at edge %0d (%0d before), %0d reads of the failing bucket",
+                               variant, accepted_at, beat_at, beat_before,
+                               host.count(failing) - reads_start[variant]));
+      if (variant == 0) begin
+        expect_reads("EXOKAY thrown away on a primary read", primary, reads_start[0], 3);
+      end else begin
+        expect_reads("EXOKAY thrown away on an overflow read", primary, reads_start[0], 1);
+        expect_reads("EXOKAY thrown away on an overflow read", failing, reads_start[1], 2);
+      end
+      set_error(failing, 2'd0);
+      invalidate_stale();
+      wait_quiet();
+    end
+
     // INVALIDATE_ALL to banks that have sat idle, then lookups
     hot = {};
     for (int bank = 0; bank < 8; bank++)
@@ -1390,7 +1514,7 @@
         if (model.current(key).status != ST_HIT)
           void'(add_entry(key, new_frame(), 8'(random.next())));
       end
-      3: set_error(path[random.below(path.size())], 2'd2 + 2'(random.below(2)));
+      3: set_error(path[random.below(path.size())], 2'd1 + 2'(random.below(3)));
       4: begin
         foreach (model.memory.resp[failing_address])
           failing.push_back(failing_address);
