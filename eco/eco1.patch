diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -52,8 +52,9 @@
   localparam logic [5:0]  INDEX_ECC_UNCORR = 6'h06;
   localparam logic [5:0]  INDEX_RACE_WAIT  = 6'h07;
   localparam logic [5:0]  INDEX_ACK_STRAY  = 6'h08;
+  localparam logic [5:0]  INDEX_CLEAR      = 6'h09;
 
-  localparam logic [31:0] ID_VALUE         = {8'h57, 8'h53, 8'(WAYS), 8'h01};
+  localparam logic [31:0] ID_VALUE         = {8'h57, 8'h53, 8'(WAYS), 8'h02};
 
   localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;
   localparam logic [1:0]  HTRANS_SEQ       = 2'b11;
@@ -97,8 +98,9 @@
 
   assign address_index = ahb_haddr[7:2];
   assign transfer      = ahb_hsel && ahb_hready && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
-  assign mapped        = (address_index <= INDEX_ACK_STRAY);
-  assign writable      = (address_index == INDEX_CTRL) || (address_index == INDEX_WAYDIS) || (address_index == INDEX_INJECT);
+  assign mapped        = (address_index <= INDEX_CLEAR);
+  assign writable      = (address_index == INDEX_CTRL) || (address_index == INDEX_WAYDIS) || (address_index == INDEX_INJECT)
+                      || (address_index == INDEX_CLEAR);
   assign always_open   = (address_index == INDEX_ID) || (address_index == INDEX_STATUS);
 
   assign bad_transfer = (ahb_hsize != HSIZE_WORD)
@@ -115,6 +117,7 @@
   logic phase_write_ctrl;
   logic phase_write_waydis;
   logic phase_write_inject;
+  logic phase_write_clear;
   logic waydis_decide;
   logic waydis_full_data;
   logic [WAYS-1:0] waydis_data;
@@ -124,6 +127,7 @@
   logic write_ctrl;
   logic write_waydis;
   logic write_inject;
+  logic [2:0] write_clear;
 
   // The data phase is decoded into one flag for each outcome, so that the
   // write data only passes the WAYDIS check on its way to the outputs.
@@ -135,6 +139,7 @@
       phase_write_ctrl   <= 1'b0;
       phase_write_waydis <= 1'b0;
       phase_write_inject <= 1'b0;
+      phase_write_clear  <= 1'b0;
       waydis_decide      <= 1'b0;
       waydis_full_data   <= 1'b0;
       error_second       <= 1'b0;
@@ -143,6 +148,7 @@
       phase_write_ctrl   <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_CTRL);
       phase_write_waydis <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_WAYDIS);
       phase_write_inject <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_INJECT);
+      phase_write_clear  <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_CLEAR);
       waydis_decide      <= phase_write_waydis;
       waydis_full_data   <= phase_write_waydis && (&ahb_hwdata[WAYS-1:0]);
       error_second       <= error_first;
@@ -163,6 +169,7 @@
   assign write_ctrl   = phase_write_ctrl;
   assign write_waydis = waydis_decide && !waydis_full_data;
   assign write_inject = phase_write_inject;
+  assign write_clear  = phase_write_clear ? ahb_hwdata[2:0] : 3'b000;
 
   // The outputs are forced idle from the reset itself, because the
   // synchronous reset of the phase registers would leave the first cycle of
@@ -236,6 +243,7 @@
   logic [SETTINGS_BITS-1:0] settings_word;
   logic [SETTINGS_BITS-1:0] mesh_settings;
   logic                     settings_written;
+  logic [2:0]               mesh_clear;
 
   assign settings_written = write_ctrl || write_waydis || write_inject;
 
@@ -244,18 +252,21 @@
 
   settings_cdc #(
     .WIDTH      (SETTINGS_BITS),
-    .RESET_WORD (SETTINGS_RESET)
+    .RESET_WORD (SETTINGS_RESET),
+    .PULSES     (3)
   ) u_settings_cdc (
     .clk_fabric        (clk_fabric),
     .rst_fabric_n      (rst_fabric_n),
     .mesh_reset_seen   (mesh_reset_seen),
     .fabric_word       (settings_word),
     .fabric_update     (settings_written),
+    .fabric_pulse      (write_clear),
     .clk_mesh          (clk_mesh),
     .rst_mesh_n        (rst_mesh_n),
     .fabric_reset_seen (fabric_reset_seen),
     .mesh_word         (mesh_settings),
-    .mesh_valid        (settings_valid)
+    .mesh_valid        (settings_valid),
+    .mesh_pulse        (mesh_clear)
   );
 
   assign {cfg_inject_en, cfg_inject_bank, cfg_inject_set, cfg_inject_way, cfg_inject_bit_b, cfg_inject_bit_a,
@@ -273,6 +284,11 @@
   logic [31:0] race_waits;
   logic [31:0] stray_acks;
   logic        ecc_error;
+  logic        clear_ecc;
+  logic        clear_race_wait;
+  logic        clear_ack_stray;
+
+  assign {clear_ack_stray, clear_race_wait, clear_ecc} = mesh_clear;
 
   // Events are registered first, so that the adders start from a register
   // whatever logic forms the event counts.
@@ -298,11 +314,11 @@
       stray_acks      <= '0;
       ecc_error       <= 1'b0;
     end else begin
-      ecc_corrected   <= ecc_corrected + 32'(ecc_corr_events);
-      ecc_uncorrected <= ecc_uncorrected + 32'(ecc_uncorr_events);
-      race_waits      <= race_waits + 32'(race_wait_event);
-      stray_acks      <= stray_acks + 32'(ack_stray_event);
-      ecc_error       <= ecc_error || (ecc_uncorr_events != 8'd0);
+      ecc_corrected   <= clear_ecc ? '0 : ecc_corrected + 32'(ecc_corr_events);
+      ecc_uncorrected <= clear_ecc ? '0 : ecc_uncorrected + 32'(ecc_uncorr_events);
+      race_waits      <= clear_race_wait ? '0 : race_waits + 32'(race_wait_event);
+      stray_acks      <= clear_ack_stray ? '0 : stray_acks + 32'(ack_stray_event);
+      ecc_error       <= !clear_ecc && (ecc_error || (ecc_uncorr_events != 8'd0));
     end
   end
 
diff -ruN a/rtl/settings_cdc.sv b/rtl/settings_cdc.sv
--- a/rtl/settings_cdc.sv
+++ b/rtl/settings_cdc.sv
@@ -4,6 +4,7 @@
 module settings_cdc #(
   parameter int               WIDTH      = 8,
   parameter logic [WIDTH-1:0] RESET_WORD = '0,
+  parameter int               PULSES     = 1,
   parameter int               QUIET      = 6
 ) (
   // Fabric side
@@ -12,13 +13,15 @@
   input  logic             mesh_reset_seen,
   input  logic [WIDTH-1:0] fabric_word,
   input  logic             fabric_update,
+  input  logic [PULSES-1:0] fabric_pulse,
 
   // Mesh side
   input  logic             clk_mesh,
   input  logic             rst_mesh_n,
   input  logic             fabric_reset_seen,
   output logic [WIDTH-1:0] mesh_word,
-  output logic             mesh_valid
+  output logic             mesh_valid,
+  output logic [PULSES-1:0] mesh_pulse
 );
 
   localparam int QUIET_BITS = $clog2(QUIET + 1);
@@ -37,9 +40,12 @@
   logic                   quiet_done;
   logic                   ack_seen;
   logic                   start;
+  logic [PULSES-1:0]      pulse_owed;
+  logic [PULSES-1:0]      held_pulse;
 
   logic                   request_seen;
   logic [WIDTH-1:0]       held_seen;
+  logic [PULSES-1:0]      pulse_seen;
   logic                   acknowledge;
   logic                   capture;
 
@@ -73,17 +79,30 @@
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       pending <= 1'b1;
-    end else if (fabric_update || mesh_reset_seen) begin
+    end else if (fabric_update || (|fabric_pulse) || mesh_reset_seen) begin
       pending <= 1'b1;
     end else if (start) begin
       pending <= 1'b0;
     end
   end
 
+  // Pulse bits ride the next send once. Both resets drop them, so that a
+  // pulse never outlives the state that it was meant for.
+  always_ff @(posedge clk_fabric) begin
+    if (!rst_fabric_n || mesh_reset_seen) begin
+      pulse_owed <= '0;
+    end else if (start) begin
+      pulse_owed <= fabric_pulse;
+    end else begin
+      pulse_owed <= pulse_owed | fabric_pulse;
+    end
+  end
+
   // Held word, never reset, loaded only between handshakes
   always_ff @(posedge clk_fabric) begin
     if (start) begin
-      held_word <= fabric_word;
+      held_word  <= fabric_word;
+      held_pulse <= pulse_owed;
     end
   end
 
@@ -136,8 +155,19 @@
     );
   end
 
+  for (genvar bit_index = 0; bit_index < PULSES; bit_index++) begin : g_pulse_sync
+    sync_2ff u_sync (
+      .clk (clk_mesh),
+      .d   (held_pulse[bit_index]),
+      .q   (pulse_seen[bit_index])
+    );
+  end
+
   assign capture = request_seen && !acknowledge && !fabric_reset_seen;
 
+  // Pulse bits act in the capture cycle itself
+  assign mesh_pulse = capture ? pulse_seen : '0;
+
   always_ff @(posedge clk_mesh) begin
     if (!rst_mesh_n) begin
       acknowledge <= 1'b0;
@@ -157,7 +187,7 @@
   // ------------------------------------------------------------------------
   held_stable_a : assert property (
     @(posedge clk_fabric) disable iff (rst_fabric_n !== 1'b1)
-    request |-> $stable(held_word)
+    request |-> $stable(held_word) && $stable(held_pulse)
   );
 
   request_after_load_a : assert property (
@@ -179,7 +209,7 @@
   // sender shows up here as a mismatch.
   capture_whole_a : assert property (
     @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
-    capture |-> (held_seen == held_word)
+    capture |-> (held_seen == held_word) && (pulse_seen == held_pulse)
   );
 
 endmodule
