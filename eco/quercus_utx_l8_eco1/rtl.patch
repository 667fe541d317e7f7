diff -ru a/rtl/quercus_utx.sv b/rtl/quercus_utx.sv
--- a/rtl/quercus_utx.sv
+++ b/rtl/quercus_utx.sv
@@ -100,6 +100,7 @@
   logic [23:0]  shadow_freq_trim;
   logic [23:0]  shadow_nco_preset;
   logic [159:0] shadow_coef;
+  logic [3:0]   shadow_dac_invert;
   logic         commit_pending;
   logic         commit_done;
   logic         status_synced;
@@ -138,6 +139,7 @@
     .shadow_freq_trim      (shadow_freq_trim),
     .shadow_nco_preset     (shadow_nco_preset),
     .shadow_coef           (shadow_coef),
+    .shadow_dac_invert     (shadow_dac_invert),
     .commit_pending        (commit_pending),
     .commit_done           (commit_done),
     .status_synced         (status_synced),
@@ -183,6 +185,7 @@
   logic             symbols_load;
   logic [6:0]       gain;
   logic             slice_valid;
+  logic [3:0]       dac_invert;
 
   utx_framer #(
     .LANES (LANES)
@@ -201,6 +204,7 @@
     .shadow_ramp_words     (shadow_ramp_words),
     .shadow_pilot_period   (shadow_pilot_period),
     .shadow_tx_gain        (shadow_tx_gain),
+    .shadow_dac_invert     (shadow_dac_invert),
     .commit_pending        (commit_pending),
     .commit_done           (commit_done),
     .mem_req               (mem_req),
@@ -230,7 +234,8 @@
     .symbols_load          (symbols_load),
     .gain                  (gain),
     .slice_valid           (slice_valid),
-    .dac_burst             (dac_burst)
+    .dac_burst             (dac_burst),
+    .dac_invert            (dac_invert)
   );
 
   // NCO
@@ -273,6 +278,7 @@
       .symbols_first (symbols_first),
       .load_taps     (symbols_load),
       .shadow_coef   (shadow_coef),
+      .dac_invert    (dac_invert),
       .dac_xi        (dac_xi[8*k +: 8]),
       .dac_xq        (dac_xq[8*k +: 8]),
       .dac_yi        (dac_yi[8*k +: 8]),
diff -ru a/rtl/utx_formatter.sv b/rtl/utx_formatter.sv
--- a/rtl/utx_formatter.sv
+++ b/rtl/utx_formatter.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        valid,      // burst sample in the code register
+  input  logic [3:0]  invert,     // rail r sent as the ones' complement of its code
   input  logic [71:0] products,   // rail r at [18r+17:18r]
   output logic [31:0] codes       // rail r at [8r+7:8r]
 );
@@ -44,7 +45,9 @@
     if (!rst_n || !valid) begin
       codes <= '0;
     end else begin
-      codes <= code_spare;
+      for (int rail = 0; rail < 4; rail++) begin
+        codes[8*rail +: 8] <= code_spare[8*rail +: 8] ^ {8{invert[rail]}};
+      end
     end
   end
 
diff -ru a/rtl/utx_framer.sv b/rtl/utx_framer.sv
--- a/rtl/utx_framer.sv
+++ b/rtl/utx_framer.sv
@@ -16,6 +16,7 @@
   input  logic [5:0]       shadow_ramp_words,
   input  logic [11:0]      shadow_pilot_period,
   input  logic [6:0]       shadow_tx_gain,
+  input  logic [3:0]       shadow_dac_invert,
   input  logic             commit_pending,
   output logic             commit_done,
   input  logic             mem_req,
@@ -45,7 +46,8 @@
   output logic             symbols_load,    // load the shadow taps with this cycle
   output logic [6:0]       gain,
   output logic             slice_valid,     // burst cycle at the NCO phase register
-  output logic             dac_burst
+  output logic             dac_burst,
+  output logic [3:0]       dac_invert       // rails inverted at the DAC register's input
 );
 
   localparam int SYMBOLS = LANES / 2;
@@ -833,6 +835,31 @@
   assign symbols_valid = burst_line[4];
   assign dac_burst = burst_line[12];
 
+  // DAC RAIL INVERSION
+  // The shadow setting is staged with the taps (symbols_load), while the commit is still
+  // pending and no write can reach it. The active bits take it at the end of the cycle in
+  // which the burst's first code stands at the DAC register's input, less one: the load line
+  // delays commit_done, one cycle after symbols_load, by five more cycles. A burst that
+  // follows another without a gap so leaves the earlier one's last code with its setting.
+  logic [3:0] invert_staged;
+  logic [5:1] invert_line;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      invert_staged <= 4'd0;
+      invert_line <= '0;
+      dac_invert <= 4'd0;
+    end else begin
+      if (symbols_load) begin
+        invert_staged <= shadow_dac_invert;
+      end
+      invert_line <= {invert_line[4:1], commit_done};
+      if (invert_line[5]) begin
+        dac_invert <= invert_staged;
+      end
+    end
+  end
+
   // STATUS
   assign status_synced = synced;
   assign status_burst_active = dac_burst;
diff -ru a/rtl/utx_lane_slice.sv b/rtl/utx_lane_slice.sv
--- a/rtl/utx_lane_slice.sv
+++ b/rtl/utx_lane_slice.sv
@@ -16,6 +16,7 @@
   input  logic                     symbols_first,
   input  logic                     load_taps,      // first cycle of a burst that applies the shadow taps
   input  logic [159:0]             shadow_coef,    // h[i] at [10i+9:10i]
+  input  logic [3:0]               dac_invert,     // rail r sent as its ones' complement
   output logic [7:0]               dac_xi,
   output logic [7:0]               dac_xq,
   output logic [7:0]               dac_yi,
@@ -220,6 +221,7 @@
     .clk      (gated_clk),
     .rst_n    (rst_n),
     .valid    (valid_line[11]),
+    .invert   (dac_invert),
     .products (products),
     .codes    (codes)
   );
diff -ru a/rtl/utx_regs.sv b/rtl/utx_regs.sv
--- a/rtl/utx_regs.sv
+++ b/rtl/utx_regs.sv
@@ -24,6 +24,7 @@
   output logic [23:0]  shadow_freq_trim,
   output logic [23:0]  shadow_nco_preset,
   output logic [159:0] shadow_coef,
+  output logic [3:0]   shadow_dac_invert,
   output logic         commit_pending,
   input  logic         commit_done,
   input  logic         status_synced,
@@ -53,6 +54,7 @@
   logic [4:0] select_counter;   // 0x008 to 0x00C
   logic [5:0] select_setting;   // 0x010 to 0x015
   logic       select_coef;
+  logic       select_invert;    // 0x017, DAC_INVERT
 
   assign memory_access = (acc_addr[11:8] == 4'h1) || (acc_addr[11:8] == 4'h2) || (acc_addr[11:6] == 6'h0C);
 
@@ -68,6 +70,7 @@
       select_setting[index] <= (acc_addr == 12'h010 + 12'(index));
     end
     select_coef <= (acc_addr[11:4] == 8'h02);
+    select_invert <= (acc_addr == 12'h017);
   end
 
   // ACCESS CONTROL
@@ -90,6 +93,15 @@
   assign setting_write = {6{write_enable}} & select_setting;
   assign coef_write = {16{write_enable && select_coef}} & (16'd1 << acc_addr[3:0]);
 
+  // DAC_INVERT is a shadow setting whose decode stands apart from the others: its select
+  // replaces the refusal of the other addresses, and a write is refused only while a commit
+  // is pending.
+  logic invert_refused;
+  logic invert_write;
+
+  assign invert_refused = acc_write && commit_pending;
+  assign invert_write = perform && acc_write && select_invert && !commit_pending;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       perform <= 1'b0;
@@ -108,7 +120,7 @@
 
   always_ff @(posedge clk) begin
     if (perform) begin
-      acc_err <= refused;
+      acc_err <= select_invert ? invert_refused : refused;
       acc_rdata <= acc_write ? 32'd0 : read_value;
     end else if (mem_ack) begin
       acc_err <= 1'b0;
@@ -260,6 +272,17 @@
     end
   end
 
+  // DAC RAIL INVERSION
+  // Written through a data enable, not a clock gate, so that the flops hang on any leaf of
+  // the clock tree.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shadow_dac_invert <= 4'd0;
+    end else if (invert_write) begin
+      shadow_dac_invert <= acc_wdata[3:0];
+    end
+  end
+
   // SHADOW COEFFICIENTS
 
   for (genvar tap = 0; tap < 16; tap++) begin : g_coef
@@ -302,6 +325,7 @@
                     | ({32{select_setting[3]}} & 32'(shadow_tx_gain))
                     | ({32{select_setting[4]}} & 32'(shadow_freq_trim))
                     | ({32{select_setting[5]}} & 32'(shadow_nco_preset))
-                    | ({32{select_coef}} & 32'(coef_value));
+                    | ({32{select_coef}} & 32'(coef_value))
+                    | ({32{select_invert}} & 32'(shadow_dac_invert));
 
 endmodule
Only in b: rtl.patch
