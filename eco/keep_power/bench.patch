diff -ruN a/model/tdi_model.py b/model/tdi_model.py
--- a/model/tdi_model.py	2026-12-21 08:47:18.010294569 +0000
+++ b/model/tdi_model.py	2026-12-21 08:47:18.018406260 +0000
@@ -82,9 +82,9 @@
     return max((v + 4) >> 3, 0)
 
 
-def blank(velocity, power, noise_floor):
+def blank(velocity, power, noise_floor, keep_power=False):
     if power < noise_floor:
-        return 0, 0
+        return 0, power if keep_power else 0
     return velocity, power
 
 
@@ -148,6 +148,13 @@
     expect("power(15 << 25, 15)", power_code(15 << 25, 15), 200)
     expect("power(6 << 20, 6)", power_code(6 << 20, 6), 160)
 
+    # blanking, both KEEP_POWER settings
+    for args, codes in [((12, 73, 100, False), (0, 0)), ((12, 73, 100, True), (0, 73)),
+                        ((12, 100, 100, False), (12, 100)), ((12, 100, 100, True), (12, 100)),
+                        ((-5, 99, 100, True), (0, 99)), ((-5, 0, 1, True), (0, 0)),
+                        ((-128, 200, 255, True), (0, 200)), ((-128, 200, 0, False), (-128, 200))]:
+        expect(f"blank{args}", blank(*args), codes)
+
     # rounding
     for s, r in [(-24, -2), (32767, 2047), (-32768, -2048), (8, 1), (7, 0),
                  (-8, -1), (-7, 0), (0x7FF7, 2047), (-0x7FF8, -2048)]:
diff -ruN a/tb/tb_oamaru_tdi.sv b/tb/tb_oamaru_tdi.sv
--- a/tb/tb_oamaru_tdi.sv	2026-12-21 08:47:17.988262312 +0000
+++ b/tb/tb_oamaru_tdi.sv	2026-12-21 08:47:18.001408897 +0000
@@ -428,50 +428,68 @@
     accepted_count++;
   endtask
 
-  // Noise floor candidates
-  // A beat may show any floor from the oldest one still possible up to the
-  // newest, and once a newer one shows, no older one may come back.
-
-  int floor_values[$];
-  int floor_lowest = 0;
-  real floor_event_time = 0.0;
+  // Blanking candidates
+  // NOISE_FLOOR and KEEP_POWER reach the core in one word, so a candidate is
+  // the pair. A beat may show any pair from the oldest one still possible up
+  // to the newest, and once a newer one shows, no older one may come back.
+
+  typedef struct {
+    int floor;
+    bit keep_power;
+  } blanking_t;
+
+  blanking_t blanking_values[$];
+  int blanking_lowest = 0;
+  real blanking_event_time = 0.0;
+  int kept_lines = 0;
   longint last_ready_low_cycle = -1;
   real last_ready_low_time = 0.0;
 
-  function automatic logic [63:0] blank(logic [63:0] raw, int floor);
+  function automatic logic [63:0] blank(logic [63:0] raw, blanking_t blanking);
     logic [63:0] result = raw;
     for (int l = 0; l < 4; l++)
-      if (int'(raw[16*l +: 8]) < floor)
-        result[16*l +: 16] = 16'h0000;
+      if (int'(raw[16*l +: 8]) < blanking.floor)
+        result[16*l +: 16] = blanking.keep_power ? {8'h00, raw[16*l +: 8]} : 16'h0000;
     return result;
   endfunction
 
-  function automatic void new_floor(int value, real when);
-    floor_values.push_back(value);
-    floor_event_time = when;
+  function automatic void new_blanking(int floor, bit keep_power, real when);
+    blanking_t blanking;
+    blanking.floor = floor;
+    blanking.keep_power = keep_power;
+    blanking_values.push_back(blanking);
+    blanking_event_time = when;
   endfunction
 
   function automatic void check_estimate_data(logic [63:0] raw, logic [63:0] got, string where);
     int found = -1;
     real now = $realtime;
-    real quiet_since = floor_event_time > last_ready_low_time ? floor_event_time : last_ready_low_time;
+    real quiet_since = blanking_event_time > last_ready_low_time ? blanking_event_time : last_ready_low_time;
+    blanking_t newest;
 
     if (now - quiet_since > FLOOR_SETTLE_NS) begin
-      while (floor_values.size() > 1)
-        void'(floor_values.pop_front());
-      floor_lowest = 0;
+      while (blanking_values.size() > 1)
+        void'(blanking_values.pop_front());
+      blanking_lowest = 0;
     end
-    for (int i = floor_lowest; i < floor_values.size(); i++)
-      if (blank(raw, floor_values[i]) == got) begin
+    for (int i = blanking_lowest; i < blanking_values.size(); i++)
+      if (blank(raw, blanking_values[i]) == got) begin
         found = i;
         break;
       end
-    if (found < 0)
-      fail($sformatf("%s: est_data %h, expected %h (model %h, NOISE_FLOOR %0d)", where, got,
-                     blank(raw, floor_values[floor_values.size() - 1]), raw,
-                     floor_values[floor_values.size() - 1]));
-    else
-      floor_lowest = found;
+    newest = blanking_values[blanking_values.size() - 1];
+    if (found < 0) begin
+      fail($sformatf("%s: est_data %h, expected %h (model %h, NOISE_FLOOR %0d, KEEP_POWER %0d)", where, got,
+                     blank(raw, newest), raw, newest.floor, newest.keep_power));
+    end else begin
+      blanking_lowest = found;
+
+      // Lines that only the kept power tells apart, for the scenario checks
+      if (blanking_values[found].keep_power)
+        for (int l = 0; l < 4; l++)
+          if (raw[16*l +: 8] != 8'd0 && int'(raw[16*l +: 8]) < blanking_values[found].floor)
+            kept_lines++;
+    end
   endfunction
 
   // Core clock domain: source, sink and checks
@@ -778,8 +796,10 @@
   int pclk_edges = 0;
 
   bit ctrl_enable = 1;
+  bit ctrl_keep_power = 0;
   int noise_floor = 0;
   bit floor_passing = 0;
+  bit keep_passing = 0;
   real status_cleared [2];
   int lanes_seen = 0;
 
@@ -846,6 +866,9 @@
       case (index)
         REG_CTRL: begin
           ctrl_enable = request_wdata[0];
+          ctrl_keep_power = request_wdata[1];
+          if (!keep_passing && blanking_values[blanking_values.size() - 1].keep_power != ctrl_keep_power)
+            new_blanking(noise_floor, ctrl_keep_power, now);
           enable_off = !request_wdata[0];
           ctrl_write_time = now;
           ctrl_write_cycle = cycle_count;
@@ -854,7 +877,7 @@
         REG_NOISE_FLOOR: begin
           noise_floor = int'(request_wdata[7:0]);
           if (!floor_passing)
-            new_floor(noise_floor, now);
+            new_blanking(noise_floor, ctrl_keep_power, now);
         end
         REG_STATUS: begin
           for (int b = 0; b < 2; b++)
@@ -871,8 +894,8 @@
           lanes_seen = int'(apb_rdata[3:0]);
         end
         REG_CTRL:
-          if (apb_rdata != {31'd0, ctrl_enable})
-            fail($sformatf("CTRL reads %h, expected %h", apb_rdata, ctrl_enable));
+          if (apb_rdata != {30'd0, ctrl_keep_power, ctrl_enable})
+            fail($sformatf("CTRL reads %h, expected %h", apb_rdata, {30'd0, ctrl_keep_power, ctrl_enable}));
         REG_NOISE_FLOOR:
           if (apb_rdata != 32'(noise_floor))
             fail($sformatf("NOISE_FLOOR reads %h, expected %h", apb_rdata, noise_floor));
@@ -1081,9 +1104,10 @@
 
   task automatic on_apb_reset();
     ctrl_enable = 1;
+    ctrl_keep_power = 0;
     enable_off = 0;
     noise_floor = 0;
-    new_floor(0, 1.0e15);
+    new_blanking(0, 0, 1.0e15);
     ready_deadline = -1.0;
   endtask
 
@@ -1101,7 +1125,7 @@
     now = $realtime;
     apb_release_edges = 0;
     apb_release_time = now;
-    floor_event_time = now;
+    blanking_event_time = now;
     status_cleared[0] = now;
     status_cleared[1] = now;
   endtask
@@ -1167,8 +1191,8 @@
     presetn = 1'b0;
     on_core_reset();
     on_apb_reset();
-    floor_values.delete();
-    new_floor(0, 0.0);
+    blanking_values.delete();
+    new_blanking(0, 0, 0.0);
     repeat (6) @(posedge pclk);
     #(PCLK_NS * 0.3);
     apb_reset_release();
@@ -1881,6 +1905,11 @@
   task automatic run_config();
     logic [31:0] value;
     int base;
+    int stalls;
+    int kept;
+    int keep_writes;
+    bit keep_power;
+    int floors[3] = '{100, 150, 190};
 
     poller_on = 0;
     push_ensemble(0);
@@ -1956,10 +1985,69 @@
       #(random_below(300));
     end
     enable_toggling = 0;
+
+    // CTRL.KEEP_POWER changes during reads
+    // A paced source must never be held back by the writes. Ensemble 3 lies
+    // wholly under these floors with a nonzero power on most lines, so a beat
+    // that mixes two KEEP_POWER values cannot match either one.
+    apb_write_register(12'h008, 32'd150);
+    apb_write_register(12'h004, 32'h1);
+    source_mode = 2;
+    stalls = offered_stall_cycles;
+    kept = kept_lines;
+    keep_power = 0;
+    keep_writes = 0;
+    base = groups_done;
+
+    // The stream has been idle for longer than the progress watchdog allows,
+    // so its count starts again here.
+    last_progress = $realtime;
+    push_ensemble(0);
+    push_ensemble(6);
+    push_ensemble(3);
+    wait (groups_done > base);
+    while (source_queue.size() != 0 || offered_valid || expected.size() > 1) begin
+      int choice = random_below(6);
+      repeat (random_below(8)) @(posedge pclk);
+      keep_power = !keep_power;
+      if (choice == 0) begin
+        // The value of the first write stands for three pclk cycles only and
+        // never reaches a beat, as with NOISE_FLOOR above.
+        keep_passing = 1;
+        apb_write_register(12'h004, {30'd0, keep_power, 1'b1});
+        keep_passing = 0;
+        keep_power = !keep_power;
+        apb_write_register(12'h004, {30'd0, keep_power, 1'b1});
+      end else begin
+        // A NOISE_FLOOR write three pclk cycles ahead must not reach the core after this one
+        if (choice == 1)
+          apb_write_register(12'h008, 32'(floors[random_below(3)]));
+        apb_write_register(12'h004, {30'd0, keep_power, 1'b1});
+        keep_writes++;
+      end
+      if (random_below(3) == 0)
+        #(FLOOR_SETTLE_NS + 100.0 + random_below(900));
+      else
+        #(100.0 + random_below(600));
+    end
+    wait_idle();
+    source_mode = 0;
+    $display("KEEP_POWER: %0d changes during reads, %0d lines under the floor kept their power",
+             keep_writes, kept_lines - kept);
+    if (offered_stall_cycles != stalls)
+      fail($sformatf("paced source held back on %0d cycles while KEEP_POWER was written",
+                     offered_stall_cycles - stalls));
+    if (keep_writes < 50 || kept_lines - kept < 1000)
+      fail($sformatf("testbench scenario makes %0d KEEP_POWER changes and keeps %0d powers under the floor",
+                     keep_writes, kept_lines - kept));
+    apb_read_register(12'h004, value);
+    check_counters_exact(0, 0, 20);
   endtask
 
   task automatic run_registers();
     logic [31:0] value;
+    logic [31:0] ctrl_patterns [7] = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'h1};
+    int kept;
     logic [11:0] unmapped [13] = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200,
                                 12'h400, 12'h404, 12'h808, 12'h80C, 12'hFFC, 12'h01F, 12'hC04};
 
@@ -1978,6 +2066,21 @@
     apb_read_register(12'h004, value);
     apb_write_register(12'h004, 32'hFFFF_FFFF);
     apb_read_register(12'h004, value);
+    foreach (ctrl_patterns[i]) begin
+      apb_write_register(12'h004, ctrl_patterns[i]);
+      apb_read_register(12'h004, value);
+    end
+
+    // ENABLE acts alone with KEEP_POWER set
+    // The core cycle checks hold iq_ready low from 40 cycles after the clear.
+    apb_write_register(12'h004, 32'h2);
+    #(ENABLE_BOUND * period_ns + 100.0);
+    apb_write_register(12'h004, 32'h3);
+    #(CONFIG_NS + 8.0 * period_ns);
+    if (!iq_ready)
+      fail("iq_ready low 300 ns after CTRL was written to 3 (ENABLE and KEEP_POWER set)");
+    apb_write_register(12'h004, 32'h1);
+
     for (int b = 0; b < 8; b++) begin
       apb_write_register(12'h008, 32'h1 << b);
       apb_read_register(12'h008, value);
@@ -2026,9 +2129,28 @@
     check_counters_exact(0, 0, 20);
     read_all_registers();
 
+    // KEEP_POWER under floors that blank part of the gates
+    // Both codes of every line are compared, so a line under the floor must
+    // leave with velocity 0 and its own power, and the others unchanged.
+    kept = kept_lines;
+    apb_write_register(12'h004, 32'h3);
+    apb_write_register(12'h008, 32'd26);
+    push_ensemble(3);
+    wait_idle();
+    apb_write_register(12'h008, 32'd156);
+    push_ensemble(0);
+    push_ensemble(6);
+    wait_idle();
+    $display("KEEP_POWER: %0d lines under the floor kept their power", kept_lines - kept);
+    if (kept_lines - kept < 2000)
+      fail($sformatf("testbench scenario keeps the power of only %0d lines under the floor", kept_lines - kept));
+    check_counters_exact(0, 0, 32);
+    read_all_registers();
+
     // In test mode both resets act straight from their pins
+    // KEEP_POWER is set before the APB reset, which must clear it.
     apb_write_register(12'h008, 32'h55);
-    apb_write_register(12'h004, 32'h0);
+    apb_write_register(12'h004, 32'h2);
     test_mode = 1'b1;
     #100.0;
     apb_reset_pulse(3);
