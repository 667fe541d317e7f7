diff -ru a/tb/quercus_utx_tb.sv b/tb/quercus_utx_tb.sv
--- a/tb/quercus_utx_tb.sv
+++ b/tb/quercus_utx_tb.sv
@@ -115,6 +115,7 @@
   logic [31:0] access_data [$];
   bit access_any [$];
   bit access_error [$];
+  bit access_error_any [$];
   int core_reset_cycle [$];
   int core_reset_ps [$];
   int cfg_reset_cycle [$];
@@ -307,14 +308,16 @@
       end else if (good && (keyword == "CFGW" || keyword == "CFGR") && token_count == 5) begin
         first_field = hex_of(token(2), 12);
         second_field = keyword == "CFGR" && (token(3) == "x" || token(3) == "X") ? -2 : hex_of(token(3), 32);
-        third_field = decimal_of(token(4));
-        good = first_field >= 0 && (second_field >= 0 || second_field == -2) && third_field >= 0 && third_field < 2;
+        third_field = token(4) == "x" || token(4) == "X" ? -2 : decimal_of(token(4));
+        good = first_field >= 0 && (second_field >= 0 || second_field == -2)
+               && ((third_field >= 0 && third_field < 2) || third_field == -2);
         access_cycle.push_back(int'(event_cycle));
         access_write.push_back(keyword == "CFGW");
         access_addr.push_back(first_field[11:0]);
         access_any.push_back(second_field == -2);
         access_data.push_back(second_field >= 0 ? second_field[31:0] : '0);
-        access_error.push_back(third_field[0]);
+        access_error.push_back(third_field == 1);
+        access_error_any.push_back(third_field == -2);
       end else if (good && keyword == "CORE_RESET" && token_count == 3) begin
         first_field = decimal_of(token(2));
         good = first_field > 0;
@@ -746,6 +749,8 @@
         report_mismatch(expected, seen, burst_cycle);
       if (test_name == "sign")
         measure_phase(seen, burst_cycle);
+      if (test_name == "invert")
+        count_full_scale(seen);
       if (burst_cycle == burst_length - 1)
         next_burst();
     end else begin
@@ -811,9 +816,19 @@
     return $sformatf("register %s 0x%03h of cycle %0d", kind, access_addr[index], access_cycle[index]);
   endfunction
 
+  // Accesses whose error flag the case leaves open, as for a shadow write while pending clears.
+  int free_error_refused = 0;
+  int free_error_taken = 0;
+
   function automatic void complete_access();
-    if (cfg_err !== access_error[access_index])
+    if (access_error_any[access_index]) begin
+      if (cfg_err === 1'b1)
+        free_error_refused++;
+      else
+        free_error_taken++;
+    end else if (cfg_err !== access_error[access_index]) begin
       fail($sformatf("%s: cfg_err %b, expected %0d", access_name(access_index), cfg_err, access_error[access_index]));
+    end
     if (access_write[access_index] || cfg_err !== 1'b0) begin
       if (cfg_rdata !== '0)
         fail($sformatf("%s: read data %h with a write or an error, expected 0", access_name(access_index), cfg_rdata));
@@ -873,6 +888,45 @@
     request_before = cfg_req;
   end
 
+  // INVERSION RUN
+  int full_scale_high [0:3] = '{default: 0};
+  int full_scale_low [0:3] = '{default: 0};
+
+  function automatic void count_full_scale(input logic [PORT_BITS-1:0] word);
+    int code;
+    for (int rail = 0; rail < 4; rail++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        code = code_of(word, rail, lane);
+        if (code == 127)
+          full_scale_high[rail]++;
+        if (code == -128)
+          full_scale_low[rail]++;
+      end
+    end
+  endfunction
+
+  // The case writes DAC_INVERT as pending clears at several offsets, and only writes on both
+  // sides of that cycle show that the offsets bracket it.
+  function automatic void finish_invert();
+    int codes;
+    codes = 0;
+    for (int rail = 0; rail < 4; rail++) begin
+      $display("rail %s: %0d codes of 127 and %0d of -128 in bursts", rail_name(rail),
+               full_scale_high[rail], full_scale_low[rail]);
+      if (full_scale_high[rail] == 0 || full_scale_low[rail] == 0)
+        fail($sformatf("invert: rail %s sends no code 127 or no code -128 in a burst", rail_name(rail)));
+      codes += full_scale_high[rail] + full_scale_low[rail];
+    end
+    if (free_error_refused + free_error_taken == 0)
+      fail("invert: the case has no shadow write as pending clears");
+    else if (free_error_refused == 0 || free_error_taken == 0)
+      fail($sformatf("invert: all %0d shadow writes as pending clears were %s, so none lies on the other side",
+                     free_error_refused + free_error_taken, free_error_refused == 0 ? "taken" : "refused"));
+    $display("FIGURE full_scale_codes %0d", codes);
+    $display("FIGURE pending_edge_writes_refused %0d", free_error_refused);
+    $display("FIGURE pending_edge_writes_taken %0d", free_error_taken);
+  endfunction
+
   // END OF RUN
   task automatic report_figures();
     int latency;
@@ -915,6 +969,8 @@
       report_figures();
     if (test_name == "sign")
       finish_phase();
+    if (test_name == "invert")
+      finish_invert();
     verdict();
   endtask
 
