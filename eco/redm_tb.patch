--- a/tb/redm_tb.sv
+++ b/tb/redm_tb.sv
@@ -26,6 +26,7 @@
   realtime fft_offset;
   bit settings_ready = 1'b0;
   bit loaded = 1'b0;
+  bit check_cycles;
 
   logic core_clk = 1'b0;
   logic fft_clk = 1'b0;
@@ -46,6 +47,7 @@
       $finish;
     end
     random_lanes = $value$plusargs("seed=%d", seed);
+    check_cycles = test == "guard";
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.01725;
     core_half_ps = $rtoi(period_ns * 500.0 + 0.5);
@@ -391,11 +393,15 @@
   end
 
   // PDCCH LANES
+  // In the guard run every beat is also due in the core cycle, counted from
+  // the occasion's first beat on any lane, that the guarded model gives.
   wire [4:0] lane_consumed;
   int lane_errors [5] = '{default: 0};
+  int beat_origin = -1;
 
   for (genvar i = 0; i < 5; i++) begin : g_lane
     logic [79:0] expected [LANE_MAX];
+    logic [31:0] beat_cycle [LANE_MAX];
     int count = 0;
     int next = 0;
     logic ready = 1'b1;
@@ -412,6 +418,8 @@
       wait (settings_ready);
       for (int n = 0; n < LANE_MAX; n++) expected[n] = '0;
       $readmemh(case_file($sformatf("lane%0d.hex", i)), expected);
+      if (check_cycles)
+        $readmemh(case_file($sformatf("lcycle%0d.hex", i)), beat_cycle);
       count = 0;
       while (count < LANE_MAX && expected[count][76] === 1'b1) count++;
       random_state = 32'h6c8e9cf5 ^ (seed * 32'h9e3779b9) ^ (i * 32'h85ebca6b);
@@ -432,6 +440,16 @@
                      expected[next][63:0], beat[73:68], beat[67:64], beat[75], beat[74], beat[63:0]);
           lane_errors[i]++;
         end
+        if (check_cycles) begin
+          if (beat_origin < 0)
+            beat_origin = core_cycle;
+          if (next < count && core_cycle - beat_origin != int'(beat_cycle[next][30:0])) begin
+            if (lane_errors[i] < ERROR_LIMIT)
+              $display("lane %0d beat %0d: %0d cycles after the first beat, expected %0d", i, next,
+                       core_cycle - beat_origin, beat_cycle[next][30:0]);
+            lane_errors[i]++;
+          end
+        end
         next++;
       end
 
