diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=regs +seed=8",
       "+test=credits +seed=9",
       "+test=mixed +slice=0 +seed=10",
-      "+test=mixed +slice=45 +seed=11",
+      "+test=clear +slice=45 +seed=13",
       "+test=resets +seed=12 +verilator+rand+reset+1"
     ]
   },
diff -ruN a/model/whitney_ref.py b/model/whitney_ref.py
--- a/model/whitney_ref.py
+++ b/model/whitney_ref.py
@@ -30,6 +30,14 @@
 
 STATE_NAMES = {INVALID: "INVALID", SOLE: "SOLE", OWNED: "OWNED", SHARED: "SHARED"}
 
+# Release 1.0, and the slice with functional ECO 1 (ID bits 7:0)
+VERSION_1_0 = 0x01
+VERSION_ECO_1 = 0x02
+
+CLEAR_ECC = 0x1
+CLEAR_RACE_WAIT = 0x2
+CLEAR_ACK_STRAY = 0x4
+
 
 class ModelError(Exception):
     """A request or state that the specification leaves undefined."""
@@ -180,11 +188,14 @@
 # ---------------------------------------------------------------------------
 
 class WhitneyRef:
-    def __init__(self, slice_id: int = 0, ways: int = 8):
+    def __init__(self, slice_id: int = 0, ways: int = 8, version: int = VERSION_1_0):
         if not 4 <= ways <= 10:
             raise ModelError("WAYS outside 4 to 10")
+        if version not in (VERSION_1_0, VERSION_ECO_1):
+            raise ModelError("unknown version")
         self.slice_id = slice_id
         self.ways = ways
+        self.version = version
         self.rows = [[[Way() for _ in range(ways)] for _ in range(SETS)]
                      for _ in range(BANKS)]
         self.tracker = [Entry() for _ in range(TRACKER_ENTRIES)]
@@ -223,6 +234,30 @@
         self.inject = (bank, set_index, way, bit_a, bit_b) if enable else None
 
     # -----------------------------------------------------------------------
+    # Registers
+    # -----------------------------------------------------------------------
+
+    @property
+    def id_value(self) -> int:
+        return (0x57 << 24) | (0x53 << 16) | (self.ways << 8) | self.version
+
+    def clear(self, mask: int) -> None:
+        """A CLEAR write of ECO 1, as the mesh side applies it.
+
+        Events of the cycle that applies the clear are lost, so a caller
+        serves them before this call.  Bits 31:3 are ignored."""
+        if self.version != VERSION_ECO_1:
+            raise ModelError("CLEAR is unmapped in release 1.0")
+        if mask & CLEAR_ECC:
+            self.ecc_corr = 0
+            self.ecc_uncorr = 0
+            self.ecc_error = False
+        if mask & CLEAR_RACE_WAIT:
+            self.race_wait = 0
+        if mask & CLEAR_ACK_STRAY:
+            self.ack_stray = 0
+
+    # -----------------------------------------------------------------------
     # Row access
     # -----------------------------------------------------------------------
 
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
 
@@ -403,4 +419,23 @@
                                        inject_bit_b_next, inject_bit_a_next, way_disable_next, target_enable_next})
   );
 
+  // ------------------------------------------------------------------------
+  // Clear checks: a clear wins over an event of its own mesh cycle, so each
+  // group it names reads zero in the next cycle whatever was counted.
+  // ------------------------------------------------------------------------
+  clear_ecc_wins_a : assert property (
+    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
+    clear_ecc |=> (ecc_corrected == '0) && (ecc_uncorrected == '0) && !ecc_error
+  ) else $error("ahb_regs: ECC group not zero after a clear");
+
+  clear_race_wait_wins_a : assert property (
+    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
+    clear_race_wait |=> (race_waits == '0)
+  ) else $error("ahb_regs: RACE_WAIT not zero after a clear");
+
+  clear_ack_stray_wins_a : assert property (
+    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
+    clear_ack_stray |=> (stray_acks == '0)
+  ) else $error("ahb_regs: ACK_STRAY not zero after a clear");
+
 endmodule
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
diff -ruN a/tb/stash_slice_tb.sv b/tb/stash_slice_tb.sv
--- a/tb/stash_slice_tb.sv
+++ b/tb/stash_slice_tb.sv
@@ -134,6 +134,14 @@
   localparam int SINGLE_BITS    = 12;
   localparam int STREAM_GAP     = 14;
 
+  // A read returns the cleared count from 64 fabric cycles after the CLEAR
+  // data phase. Events around a clear are placed in mesh cycles from a
+  // fabric edge, and the clear is written CLEAR_LEAD fabric cycles later.
+  localparam int CLEAR_BOUND    = 64;
+  localparam int CLEAR_LEAD     = 8;
+  localparam int CLEAR_SWEEP    = 48;
+  localparam int TRAFFIC_MARGIN = 100;
+
   // Hints that hold a line slot: up to 8 a bank from the intake to the
   // top's result queue, the result register and its spare, the tracker's
   // 8 waiting hints and the 4 in the stash egress queue
@@ -152,7 +160,8 @@
   localparam logic [7:0] REG_ECC_UNCORR = 8'h18;
   localparam logic [7:0] REG_RACE_WAIT  = 8'h1C;
   localparam logic [7:0] REG_ACK_STRAY  = 8'h20;
-  localparam logic [31:0] ID_VALUE      = {8'h57, 8'h53, 8'(WAYS), 8'h01};
+  localparam logic [7:0] REG_CLEAR      = 8'h24;
+  localparam logic [31:0] ID_VALUE      = {8'h57, 8'h53, 8'(WAYS), 8'h02};
   localparam logic [WAYS-1:0] ALL_WAYS  = '1;
   localparam logic [WAYS-1:0] WAY0_ONLY = ALL_WAYS & ~WAYS'(1);
   localparam logic [WAYS-1:0] LOW_FOUR  = WAYS'(4'hF);
@@ -334,6 +343,7 @@
   int            race_wait_expected;
   int            race_wait_doubtful;
   int            stray_expected;
+  int            corrected_expected;
   int            mesh_reset_edges;
   int            hints_in_flight_max;
   logic [4:0]    last_binv_id;
@@ -647,6 +657,7 @@
     race_wait_expected  = 0;
     race_wait_doubtful  = 0;
     stray_expected      = 0;
+    corrected_expected  = 0;
     first_accept_cycle  = -1;
     trigger_ack_id      = -1;
     hint_key_last       = -1;
@@ -2585,13 +2596,17 @@
 
   // Start a reset at a random point within the next fabric cycle. A point
   // within 20 ps of a mesh rising edge is moved off it, so that the edge
-  // samples the outputs clearly before or after the reset.
+  // samples the outputs clearly before or after the reset. The time is taken
+  // as $realtime / 1ps, because Verilator rounds $realtime * 1000.0 to whole
+  // nanoseconds.
   task automatic reset_at_random(bit mesh, bit fabric);
-    int delay_ps;
-    int phase_ps;
     @(posedge clk_fabric);
-    delay_ps = rng.below(FABRIC_PS - 80) + 20;
-    phase_ps = (int'($realtime * 1000.0) + delay_ps - (mesh_ps - mesh_ps / 2)) % mesh_ps;
+    reset_after(mesh, fabric, rng.below(FABRIC_PS - 80) + 20);
+  endtask
+
+  task automatic reset_after(bit mesh, bit fabric, int delay_ps);
+    int phase_ps;
+    phase_ps = (int'($realtime / 1ps) + delay_ps - (mesh_ps - mesh_ps / 2)) % mesh_ps;
     if (phase_ps < 20 || phase_ps > mesh_ps - 20) begin
       delay_ps += 40;
     end
@@ -2863,7 +2878,7 @@
     access_expect(1'b1, REG_CTRL, 32'h0, 3'd1, 1'b1);
     access_expect(1'b0, REG_ID, 32'h0, 3'd1, 1'b1);
     access_expect(1'b0, REG_ID, 32'h0, 3'd3, 1'b1);
-    access_expect(1'b0, 8'h24, 32'h0, 3'd2, 1'b1);
+    access_expect(1'b0, 8'h28, 32'h0, 3'd2, 1'b1);
     access_expect(1'b0, 8'h80, 32'h0, 3'd2, 1'b1);
     access_expect(1'b0, 8'hFC, 32'h0, 3'd2, 1'b1);
     access_expect(1'b1, REG_ID, 32'h0, 3'd2, 1'b1);
@@ -2873,12 +2888,16 @@
     access_expect(1'b1, REG_RACE_WAIT, 32'h5, 3'd2, 1'b1);
     access_expect(1'b1, REG_ACK_STRAY, 32'h5, 3'd2, 1'b1);
 
-    access_expect(1'b1, 8'h24, 32'hFFFF_FFFF, 3'd2, 1'b1);
+    access_expect(1'b1, 8'h28, 32'hFFFF_FFFF, 3'd2, 1'b1);
     access_expect(1'b1, 8'h80, 32'hFFFF_FFFF, 3'd2, 1'b1);
     access_expect(1'b1, 8'hFC, 32'hFFFF_FFFF, 3'd2, 1'b1);
     access_expect(1'b1, REG_WAYDIS, 32'h0000_0001, 3'd1, 1'b1);
     access_expect(1'b0, REG_WAYDIS, 32'h0, 3'd0, 1'b1);
 
+    // CLEAR reads 0 and takes a word write
+    reg_expect(REG_CLEAR, 32'h0);
+    access_expect(1'b1, REG_CLEAR, 32'hFFFF_FFFF, 3'd2, 1'b0);
+
     // An idle transfer is ignored
     fabric_edge();
     ahb_hsel   = 1'b1;
@@ -2996,6 +3015,632 @@
   endtask
 
   // ===========================================================================
+  // Test: clear register
+  // ===========================================================================
+  typedef struct packed {
+    logic [31:0] corrected;
+    logic [31:0] uncorrectable;
+    logic        ecc_error;
+    logic [31:0] race_waits;
+    logic [31:0] stray_acks;
+  } counts_t;
+
+  // Event sources: a full set whose fills each take a victim with its
+  // acknowledge held, and an empty set with one uncorrectable way and one
+  // way that holds a single flipped bit after each arming
+  int                   race_bank;
+  int                   race_set;
+  logic [ADDR_BITS-1:0] race_line;
+  int                   ecc_bank;
+  int                   ecc_set;
+  int                   ecc_way;
+  bit                   ecc_flip;
+
+  task automatic read_counts(output counts_t counts);
+    logic [31:0] status;
+    reg_read(REG_ECC_CORR, counts.corrected);
+    reg_read(REG_ECC_UNCORR, counts.uncorrectable);
+    reg_read(REG_STATUS, status);
+    reg_read(REG_RACE_WAIT, counts.race_waits);
+    reg_read(REG_ACK_STRAY, counts.stray_acks);
+    counts.ecc_error = status[1];
+  endtask
+
+  function automatic string counts_text(counts_t counts);
+    return $sformatf("ECC_CORR %0d ECC_UNCORR %0d ecc_error %0d RACE_WAIT %0d ACK_STRAY %0d", counts.corrected,
+                     counts.uncorrectable, counts.ecc_error, counts.race_waits, counts.stray_acks);
+  endfunction
+
+  function automatic counts_t expected_counts();
+    counts_t counts;
+    counts.corrected     = 32'(corrected_expected);
+    counts.uncorrectable = 32'(model[0].uncorrectable_reads);
+    counts.ecc_error     = model[0].uncorrectable_reads != 0;
+    counts.race_waits    = 32'(race_wait_expected);
+    counts.stray_acks    = 32'(stray_expected);
+    return counts;
+  endfunction
+
+  // With no event in flight, once the snapshot has settled
+  task automatic expect_counts(string what);
+    counts_t counts;
+    counts_t expected;
+    fabric_cycles(SETTLE_CYCLES);
+    read_counts(counts);
+    expected = expected_counts();
+    if (counts.race_waits > expected.race_waits &&
+        counts.race_waits <= expected.race_waits + 32'(race_wait_doubtful)) begin
+      expected.race_waits = counts.race_waits;
+    end
+    if (counts !== expected) begin
+      fail($sformatf("%s: %s, expected %s", what, counts_text(counts), counts_text(expected)));
+    end
+  endtask
+
+  // The bench's counts restart where the slice clears its counters
+  function automatic void forget_counts(logic [2:0] mask);
+    if (mask[0]) begin
+      corrected_expected = 0;
+      for (int m = 0; m < 2; m++) begin
+        model[m].uncorrectable_reads = 0;
+      end
+    end
+    if (mask[1]) begin
+      race_wait_expected = 0;
+      race_wait_doubtful = 0;
+    end
+    if (mask[2]) begin
+      stray_expected = 0;
+    end
+  endfunction
+
+  // Counts read after a case whose outcome is free, once judged
+  function automatic void take_counts(counts_t counts);
+    corrected_expected = int'(counts.corrected);
+    for (int m = 0; m < 2; m++) begin
+      model[m].uncorrectable_reads = int'(counts.uncorrectable);
+    end
+    race_wait_expected = int'(counts.race_waits);
+    race_wait_doubtful = 0;
+    stray_expected     = int'(counts.stray_acks);
+  endfunction
+
+  // Gives the fabric edge that ends the data phase
+  task automatic write_clear(logic [31:0] data, output int data_end);
+    reg_write(REG_CLEAR, data);
+    data_end = fabric_cycle + 1;
+  endtask
+
+  task automatic wait_fabric_cycle(int target);
+    while (fabric_cycle < target) begin
+      fabric_edge();
+    end
+  endtask
+
+  task automatic clear_and_expect(logic [31:0] data, string what);
+    int data_end;
+    write_clear(data, data_end);
+    forget_counts(data[2:0]);
+    wait_fabric_cycle(data_end + CLEAR_BOUND);
+    expect_counts(what);
+  endtask
+
+  function automatic void send_stray_ack();
+    int id;
+    do begin
+      id = rng.below(TRACKER_ENTRIES);
+    end while (id_outstanding[id]);
+    ack_queue.push_back('{id: 5'(id), due: cycle});
+    stray_expected++;
+  endfunction
+
+  task automatic ecc_read();
+    hint_and_wait(new_line(ecc_bank, ecc_set));
+    if (ecc_flip) begin
+      corrected_expected++;
+    end
+    ecc_flip = 1'b0;
+  endtask
+
+  task automatic prepare_event_sets();
+    logic [ADDR_BITS-1:0] lines [WAYS];
+    int                   broken_way;
+    int                   bit_a;
+    ack_hold  = 1'b1;
+    race_bank = rng.below(BANKS);
+    do begin
+      race_set = rng.below(SETS);
+    end while (model[0].occupancy(race_bank, race_set) != 0);
+    fill_set(race_bank, race_set, lines);
+
+    // Two flipped bits break a way for good, because the write-back keeps its raw bits
+    ecc_bank = (race_bank + 1 + rng.below(BANKS - 1)) % BANKS;
+    do begin
+      ecc_set = rng.below(SETS);
+    end while (model[0].occupancy(ecc_bank, ecc_set) != 0);
+    ecc_way    = rng.below(WAYS);
+    broken_way = (ecc_way + 1 + rng.below(WAYS - 1)) % WAYS;
+    bit_a      = rng.below(CODE_BITS);
+    ecc_flip   = 1'b0;
+    set_inject(inject_word(ecc_bank, ecc_set, broken_way, bit_a, (bit_a + 1 + rng.below(CODE_BITS - 1)) % CODE_BITS));
+    ecc_read();
+    set_inject(32'h0);
+    for (int m = 0; m < 2; m++) begin
+      model[m].broken[ecc_bank][ecc_set][broken_way] = 1'b1;
+    end
+  endtask
+
+  // One event or more on every counter: a race wait on a new victim of the
+  // full set, two uncorrectable reads and a corrected one, and a stray
+  // acknowledge. The single flip is written again by the second read.
+  task automatic arm_events();
+    int bit_a;
+    int binv_base;
+    release_all_acks();
+    drain();
+    binv_base = binvs_seen;
+    send_update(6'(rng.below(64)), 1'b0, new_line(race_bank, race_set));
+    wait_binvs(binv_base + 1);
+    race_line = last_binv_addr;
+    wait_quiet();
+    void'(send_hint(race_line));
+    bit_a = rng.below(CODE_BITS);
+    set_inject(inject_word(ecc_bank, ecc_set, ecc_way, bit_a, bit_a));
+    ecc_read();
+    ecc_flip = 1'b1;
+    ecc_read();
+    ecc_flip = 1'b1;
+    set_inject(32'h0);
+    send_stray_ack();
+    wait_quiet();
+  endtask
+
+  // Hints stream while CLEAR is written and CTRL is written to 0 and back to 1
+  // right behind it. Gives the number of hints that saw target_en at 0.
+  task automatic ctrl_pulse_behind_clear(logic [31:0] data, output int loose);
+    logic [ADDR_BITS-1:0] spread [BANKS];
+    int                   data_end;
+    for (int b = 0; b < BANKS; b++) begin
+      spread[b] = new_line(b, rng.below(SETS));
+      send_update(6'(8 + b), 1'b0, spread[b]);
+    end
+    wait_quiet();
+    settle_settings();
+    target_loose = 1'b1;
+    loose_llc    = 0;
+    for (int k = 0; k < 128; k++) begin
+      void'(send_hint(spread[k % BANKS]));
+    end
+    mesh_cycles(16);
+    write_clear(data, data_end);
+    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_CTRL, 32'h1);
+    wait_quiet();
+    target_loose = 1'b0;
+    drain();
+    wait_fabric_cycle(data_end + CLEAR_BOUND);
+    forget_counts(data[2:0]);
+    loose = loose_llc;
+  endtask
+
+  // An acknowledge sent soon may reach the tracker ahead of a hint's check
+  function automatic bit ack_due_soon(logic [ADDR_BITS-1:0] addr);
+    foreach (ack_queue[i]) begin
+      if (id_line[ack_queue[i].id] == addr && ack_queue[i].due < cycle + ORDER_GUARD) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Hints to lines with a live tracker entry, while traffic runs. Half the
+  // tracker's waiting places at most, because a hint that finds them full
+  // meets its check only after the acknowledge.
+  task automatic hint_live_lines();
+    logic [ADDR_BITS-1:0] addr;
+    int                   waiting;
+    while (hint_mode != TRAFFIC_OFF) begin
+      mesh_cycles(8 + rng.below(16));
+      waiting = 0;
+      foreach (pending_stash[i]) begin
+        waiting += pending_stash[i].need_acks > 0 ? 1 : 0;
+      end
+      if (waiting < WAITING_HINTS / 2 && live_line.first(addr)) begin
+        repeat (rng.below(live_line.num())) begin
+          void'(live_line.next(addr));
+        end
+        if (hint_allowed(addr) && !ack_due_soon(addr) && hint_queue.size() == 0) begin
+          void'(send_hint(addr));
+        end
+      end
+    end
+  endtask
+
+  // Mixed traffic with a clear of every group in its middle and one way
+  // disabled, which the clear's transfer must keep. Hints taken more than
+  // TRAFFIC_MARGIN mesh cycles before the write have met the tracker before
+  // it, and those taken as long after the bound have met it after the clear.
+  task automatic clear_in_traffic();
+    logic [ADDR_BITS-1:0] lines [WAYS];
+    logic [31:0]          value;
+    int                   data_end;
+    int                   counted_before;
+    int                   counted_after;
+    int                   lowest;
+    int                   highest;
+    for (int i = 0; i < 24; i++) begin
+      fill_set(i % BANKS, rng.below(SETS), lines);
+    end
+    set_way_disable(WAYS'(1) << rng.below(WAYS));
+    ack_delay = 4 * ACK_DELAY;
+    traffic_on(70);
+    fork
+      hint_live_lines();
+    join_none
+    mesh_cycles(600 + rng.below(400));
+    counted_before = race_wait_expected;
+    mesh_cycles(TRAFFIC_MARGIN);
+    write_clear(32'h7, data_end);
+    wait_fabric_cycle(data_end + CLEAR_BOUND);
+    mesh_cycles(TRAFFIC_MARGIN);
+    counted_after = race_wait_expected + race_wait_doubtful;
+    mesh_cycles(1000);
+    traffic_off();
+    drain();
+    ack_delay = ACK_DELAY;
+    if (binvs_seen == 0) begin
+      fail("mixed traffic sent no back-invalidation");
+    end
+    lowest  = race_wait_expected > counted_after ? race_wait_expected - counted_after : 0;
+    highest = race_wait_expected + race_wait_doubtful - counted_before;
+    read_counter(REG_RACE_WAIT, value);
+    $display("NOTE clear in traffic: RACE_WAIT %0d after the clear, %0d to %0d expected, %0d before", value, lowest,
+             highest, counted_before);
+    if (value < lowest || value > highest) begin
+      fail($sformatf("RACE_WAIT is %0d after a clear in traffic, expected %0d to %0d", value, lowest, highest));
+    end
+    race_wait_expected = int'(value);
+    race_wait_doubtful = 0;
+    expect_counts("clear in traffic");
+    set_way_disable('0);
+  endtask
+
+  // Events at each offset around a clear of every group. Each event is lost
+  // or counted, never the count from before, and one uncorrectable and one
+  // corrected codeword in one read go together with ecc_error. Per counter,
+  // events are lost up to some offset and counted from the next on.
+  task automatic clear_sweep(output int counted_from [3]);
+    counts_t counts;
+    bit      outcome [3][CLEAR_SWEEP];
+    string   names [3];
+    int      data_end;
+    names = '{"ACK_STRAY", "RACE_WAIT", "ECC"};
+    for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
+      arm_events();
+      expect_counts($sformatf("events armed for offset %0d", offset));
+      fabric_edge();
+      fork
+        begin
+          fabric_cycles(CLEAR_LEAD);
+          write_clear(32'h7, data_end);
+        end
+        begin
+          mesh_cycles(offset);
+          send_stray_ack();
+          void'(send_hint(race_line));
+          void'(send_hint(new_line(ecc_bank, ecc_set)));
+        end
+      join
+      wait_quiet();
+      wait_fabric_cycle(data_end + CLEAR_BOUND);
+      fabric_cycles(SETTLE_CYCLES);
+      read_counts(counts);
+      if (counts.stray_acks > 1 || counts.race_waits > 1 || counts.corrected > 1 || counts.uncorrectable > 1 ||
+          counts.corrected != counts.uncorrectable || counts.ecc_error != (counts.uncorrectable != 0)) begin
+        fail($sformatf("clear with one event per counter at offset %0d: %s", offset, counts_text(counts)));
+      end
+      outcome[0][offset] = counts.stray_acks != 0;
+      outcome[1][offset] = counts.race_waits != 0;
+      outcome[2][offset] = counts.uncorrectable != 0;
+      take_counts(counts);
+      ecc_flip = 1'b0;
+    end
+    for (int c = 0; c < 3; c++) begin
+      counted_from[c] = -1;
+      for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
+        if (outcome[c][offset] && counted_from[c] < 0) begin
+          counted_from[c] = offset;
+        end
+        if (!outcome[c][offset] && counted_from[c] >= 0) begin
+          fail($sformatf("%s event at offset %0d lost after one at offset %0d was counted", names[c], offset,
+                         counted_from[c]));
+        end
+      end
+      if (counted_from[c] <= 0) begin
+        fail($sformatf("%s events around a clear were %s", names[c], counted_from[c] < 0 ? "all lost" : "all counted"));
+      end
+    end
+    $display("NOTE clear beside events: counted from mesh offset %0d (ACK_STRAY), %0d (RACE_WAIT), %0d (ECC)",
+             counted_from[0], counted_from[1], counted_from[2]);
+  endtask
+
+  // Reads of one register right behind a clear of every group. Gives the
+  // offset from the data phase of the first read that showed the clear.
+  task automatic read_behind_clear(logic [7:0] addr, output int first_cleared);
+    logic [31:0] previous;
+    logic [31:0] cleared;
+    logic [31:0] value;
+    int          data_end;
+    int          offset;
+    reg_read(addr, previous);
+    cleared = addr == REG_STATUS ? 32'h1 : 32'h0;
+    fabric_cycles(rng.below(8));
+    write_clear(32'h7, data_end);
+    forget_counts(3'b111);
+    first_cleared = -1;
+    do begin
+      reg_read(addr, value);
+      offset = fabric_cycle - 1 - data_end;
+      if (value === cleared && first_cleared < 0) begin
+        first_cleared = offset;
+      end
+      if (value !== cleared && (value !== previous || offset >= CLEAR_BOUND)) begin
+        fail($sformatf("read of %h %0d fabric cycles after a CLEAR data phase: %h, before it %h, cleared %h",
+                       addr, offset, value, previous, cleared));
+      end
+    end while (offset < CLEAR_BOUND + 4);
+  endtask
+
+  task automatic test_clear();
+    counts_t              counts;
+    logic [31:0]          rdata;
+    logic [7:0]           read_order [5];
+    logic [2:0]           mask;
+    logic [2:0]           other;
+    logic [2:0]           order [7];
+    int                   counted_from [3];
+    int                   data_end;
+    int                   loose;
+    int                   first_cleared;
+    int                   latest;
+    int                   applied;
+    int                   offset;
+    int                   pick;
+    bit                   error;
+
+    start_up();
+    ack_delay = ACK_DELAY;
+    clear_in_traffic();
+    prepare_event_sets();
+
+    // Reads give 0, a word write takes no wait state
+    arm_events();
+    expect_counts("events armed");
+    reg_expect(REG_CLEAR, 32'h0);
+    clear_and_expect(32'h7, "CLEAR of every group");
+    reg_expect(REG_CLEAR, 32'h0);
+
+    // Each group alone, in pairs and together, with bits 31:3 set at random
+    order = '{3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
+    for (int i = 6; i > 0; i--) begin
+      pick        = rng.below(i + 1);
+      mask        = order[i];
+      order[i]    = order[pick];
+      order[pick] = mask;
+    end
+    foreach (order[i]) begin
+      arm_events();
+      expect_counts($sformatf("events armed for mask %0d", order[i]));
+      clear_and_expect({29'(rng.next()), order[i]}, $sformatf("CLEAR of mask %0d", order[i]));
+    end
+
+    // Bits 2:0 at zero clear nothing
+    arm_events();
+    expect_counts("events armed for empty masks");
+    clear_and_expect(32'h0, "CLEAR of 0");
+    clear_and_expect(32'hFFFF_FFF8, "CLEAR of bits 31:3 only");
+    reg_expect(REG_CLEAR, 32'h0);
+
+    // Such a write opens no transfer, so a CTRL write right behind it opens
+    // one with its own value. One with a bit set opens one with the current
+    // settings, and CTRL written behind it rides the next.
+    release_all_acks();
+    ctrl_pulse_behind_clear(32'hFFFF_FFF8, loose);
+    if (loose == 0) begin
+      fail("CTRL written to 0 and back to 1 behind an empty CLEAR: no hint saw target_en at 0");
+    end
+    ctrl_pulse_behind_clear(32'h4, loose);
+    if (loose != 0) begin
+      fail($sformatf("CTRL written to 0 and back to 1 behind a CLEAR: %0d hints saw target_en at 0", loose));
+    end
+    expect_counts("CTRL written behind CLEAR");
+
+    // ERROR for other sizes and for addresses within the word, with no effect
+    arm_events();
+    expect_counts("events armed for ERROR accesses");
+    access_expect(1'b1, REG_CLEAR, 32'h7, 3'd0, 1'b1);
+    access_expect(1'b1, REG_CLEAR, 32'h7, 3'd1, 1'b1);
+    access_expect(1'b1, REG_CLEAR, 32'h7, 3'd3, 1'b1);
+    access_expect(1'b1, REG_CLEAR + 8'h1, 32'h7, 3'd2, 1'b1);
+    access_expect(1'b1, REG_CLEAR + 8'h2, 32'h7, 3'd1, 1'b1);
+    access_expect(1'b1, REG_CLEAR + 8'h3, 32'h7, 3'd0, 1'b1);
+    access_expect(1'b0, REG_CLEAR, 32'h0, 3'd1, 1'b1);
+    access_expect(1'b0, REG_CLEAR + 8'h2, 32'h0, 3'd2, 1'b1);
+    fabric_cycles(CLEAR_BOUND);
+    expect_counts("CLEAR accesses answered ERROR");
+
+    // A clear in the cycle of an event
+    clear_sweep(counted_from);
+
+    // CLEAR while a transfer is open. A stray acknowledge just after that
+    // transfer applies, as placed by the sweep, is cleared by the next one.
+    arm_events();
+    expect_counts("events armed for a CLEAR behind a settings write");
+    fabric_edge();
+    fork
+      begin
+        fabric_cycles(CLEAR_LEAD);
+        reg_write(REG_CTRL, 32'(model[0].target_en));
+        write_clear(32'h4, data_end);
+      end
+      begin
+        mesh_cycles(counted_from[0] + 2);
+        send_stray_ack();
+      end
+    join
+    wait_fabric_cycle(data_end + CLEAR_BOUND);
+    forget_counts(3'b100);
+    send_stray_ack();
+    expect_counts("CLEAR while a transfer was open");
+
+    // Two writes before the next transfer, applied once. Events after them
+    // stay through a later transfer.
+    arm_events();
+    expect_counts("events armed for two CLEAR writes");
+    mask  = 3'(1) << rng.below(3);
+    other = 3'(1) << ((int'($clog2(mask)) + 1 + rng.below(2)) % 3);
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    write_clear(32'(mask), data_end);
+    write_clear(32'(other), data_end);
+    forget_counts(mask | other);
+    wait_fabric_cycle(data_end + CLEAR_BOUND);
+    expect_counts($sformatf("CLEAR of %0d and of %0d behind a settings write", mask, other));
+    send_stray_ack();
+    void'(send_hint(race_line));
+    ecc_read();
+    wait_quiet();
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    fabric_cycles(CLEAR_BOUND);
+    expect_counts("events after two CLEAR writes, then a settings transfer");
+
+    // Read soon after the clear
+    read_order = '{REG_ECC_CORR, REG_ECC_UNCORR, REG_STATUS, REG_RACE_WAIT, REG_ACK_STRAY};
+    latest = 0;
+    for (int trial = 0; trial < 10; trial++) begin
+      arm_events();
+      expect_counts("events armed for reads behind a clear");
+      read_behind_clear(read_order[trial % 5], first_cleared);
+      latest = first_cleared > latest ? first_cleared : latest;
+    end
+    $display("NOTE reads showed a clear at most %0d fabric cycles after its data phase, %0d allowed", latest,
+             CLEAR_BOUND);
+    expect_counts("reads behind a clear");
+
+    // Fabric reset alone changes no counter. A write while it is held is
+    // ignored, and a clear owed behind an open transfer is dropped.
+    arm_events();
+    expect_counts("events armed for a fabric reset");
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    write_clear(32'h7, data_end);
+    fabric_edge();
+    fork
+      pulse_reset(1'b0, 1'b1);
+      begin
+        fabric_cycles(2);
+        reg_write(REG_CLEAR, 32'h7);
+      end
+    join
+    fabric_cycles(CLEAR_BOUND);
+    expect_counts("fabric reset with a clear owed");
+
+    // A write in the first cycle after a fabric reset is applied
+    mask = 3'(1 + rng.below(7));
+    fork
+      reset_at_random(1'b0, 1'b1);
+      begin
+        @(posedge rst_fabric_n);
+        @(posedge clk_fabric);
+        write_clear(32'(mask), data_end);
+      end
+    join
+    forget_counts(mask);
+    wait_fabric_cycle(data_end + CLEAR_BOUND);
+    expect_counts($sformatf("CLEAR of %0d in the first cycle after a fabric reset", mask));
+
+    // Fabric reset at six points of each cycle of a clear's transfer, which
+    // clears every group or none
+    applied = 0;
+    for (int trial = 0; trial < 48; trial++) begin
+      offset = trial / 6;
+      arm_events();
+      expect_counts($sformatf("events armed for a fabric reset %0d cycles after a CLEAR", offset));
+      write_clear(32'h7, data_end);
+      fabric_cycles(offset);
+      @(posedge clk_fabric);
+      reset_after(1'b0, 1'b1, 20 + (trial % 6) * 260);
+      fabric_cycles(CLEAR_BOUND);
+      fabric_cycles(SETTLE_CYCLES);
+      read_counts(counts);
+      if (counts == 0) begin
+        applied++;
+      end else if (counts !== expected_counts()) begin
+        fail($sformatf("fabric reset %0d cycles after a CLEAR of every group: %s, from before %s", offset,
+                       counts_text(counts), counts_text(expected_counts())));
+      end
+      take_counts(counts);
+    end
+    $display("NOTE fabric reset in a clear's transfer: applied %0d times in 48", applied);
+
+    // Mesh reset alone, with a clear owed behind an open transfer. Accesses
+    // get ERROR during it, the counters are cleared, and an event after it
+    // stays through the next transfer. The first write after it may be refused.
+    arm_events();
+    expect_counts("events armed for a mesh reset");
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    write_clear(32'h7, data_end);
+    fork
+      reset_at_random(1'b1, 1'b0);
+      begin
+        fabric_cycles(4);
+        reg_write(REG_CLEAR, 32'h7, 1'b1);
+      end
+      begin
+        @(posedge rst_mesh_n);
+        ahb_access(1'b1, REG_CLEAR, 32'h7, 3'd2, rdata, error);
+        reg_expect(REG_CLEAR, 32'h0);
+      end
+    join
+    wait_until_ready();
+    expect_counts("after a mesh reset");
+    send_stray_ack();
+    wait_quiet();
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    fabric_cycles(CLEAR_BOUND);
+    expect_counts("an event after a mesh reset, then a settings transfer");
+
+    // A read during a mesh reset, then both resets with a clear owed when
+    // they start and the first write after them, which may be refused
+    fork
+      reset_at_random(1'b1, 1'b0);
+      begin
+        fabric_cycles(4);
+        access_expect(1'b0, REG_CLEAR, 32'h0, 3'd2, 1'b1);
+      end
+    join
+    wait_until_ready();
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    write_clear(32'h7, data_end);
+    fork
+      reset_at_random(1'b1, 1'b1);
+      begin
+        @(posedge rst_fabric_n);
+        @(posedge clk_fabric);
+        ahb_access(1'b1, REG_CLEAR, 32'h7, 3'd2, rdata, error);
+      end
+    join
+    wait_until_ready();
+    expect_counts("after both resets");
+    send_stray_ack();
+    wait_quiet();
+    reg_write(REG_CTRL, 32'(model[0].target_en));
+    fabric_cycles(CLEAR_BOUND);
+    expect_counts("an event after both resets, then a settings transfer");
+    release_all_acks();
+    ack_hold = 1'b0;
+    drain();
+  endtask
+
+  // ===========================================================================
   // Test: credits
   // ===========================================================================
   task automatic test_credits();
@@ -3291,8 +3936,8 @@
     end
     if (test_name != "ecc") begin
       reg_read(REG_ECC_CORR, value);
-      if (value != 0) begin
-        fail($sformatf("ECC_CORR is %0d at the end of a run without injection", value));
+      if (value != corrected_expected) begin
+        fail($sformatf("ECC_CORR is %0d at the end, expected %0d", value, corrected_expected));
       end
     end
     reg_read(REG_STATUS, value);
@@ -3402,6 +4047,7 @@
       "workload": limit_ns = 60000;
       "resets":   limit_ns = 60000;
       "ecc":      limit_ns = 80000;
+      "clear":    limit_ns = 150000;
       default:    limit_ns = 25000;
     endcase
     fork
@@ -3419,6 +4065,7 @@
       "ecc":      test_ecc();
       "resets":   test_resets();
       "regs":     test_regs();
+      "clear":    test_clear();
       "credits":  test_credits();
       "mixed":    test_mixed();
       "xcheck":   test_xcheck();
diff -ruN a/tests/test_whitney_ref.py b/tests/test_whitney_ref.py
--- a/tests/test_whitney_ref.py
+++ b/tests/test_whitney_ref.py
@@ -13,9 +13,9 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
 from whitney_ref import (  # noqa: E402
-    CODE_BITS, CODE_POSITIONS, CORRECTED, DATA_BITS, OWNED, SHARED, SOLE, UNCORRECTABLE,
-    Binv, Stash, WhitneyRef, addr_of, bank_of, decode, set_of, slice_of,
-    syndrome, tag_of,
+    CLEAR_ACK_STRAY, CLEAR_ECC, CLEAR_RACE_WAIT, CODE_BITS, CODE_POSITIONS, CORRECTED,
+    DATA_BITS, OWNED, SHARED, SOLE, UNCORRECTABLE, VERSION_ECO_1, Binv, ModelError, Stash,
+    WhitneyRef, addr_of, bank_of, decode, set_of, slice_of, syndrome, tag_of,
 )
 
 SLICE = 0x2D
@@ -446,3 +446,93 @@
     released, _ = model.ack(binv.id)
     assert released == [Stash(lines[0], 0, None)]
     assert model.hint(lines[0], txn=3) == [Stash(lines[0], 3, 9)]
+
+
+# ---------------------------------------------------------------------------
+# Clear register (ECO 1)
+# ---------------------------------------------------------------------------
+
+@pytest.fixture
+def eco_model():
+    return WhitneyRef(slice_id=SLICE, version=VERSION_ECO_1)
+
+
+def counts(model):
+    return (model.ecc_corr, model.ecc_uncorr, model.ecc_error, model.race_wait, model.ack_stray)
+
+
+def raise_counters(model):
+    """One corrected and two uncorrectable reads, one race wait, one stray."""
+    lines = full_set(model, core=9)
+    model.set_inject(BANK, SET, 5, 17, 17)
+    model.hint(lines[5])
+    model.set_inject(BANK, SET, 6, 3, 40)
+    model.hint(lines[5])
+    model.set_inject(BANK, SET, 6, 0, 0, enable=False)
+    entry = model.fill(1, line(0x400))[0]
+    assert model.hint(entry.addr) == []
+    model.ack(entry.id)
+    model.ack(entry.id)
+    assert counts(model) == (1, 2, True, 1, 1)
+    return lines
+
+
+def test_id_version_by_release():
+    assert WhitneyRef().id_value == 0x5753_0801
+    assert WhitneyRef(version=VERSION_ECO_1).id_value == 0x5753_0802
+    assert WhitneyRef(ways=4, version=VERSION_ECO_1).id_value == 0x5753_0402
+    with pytest.raises(ModelError):
+        WhitneyRef(version=3)
+
+
+def test_clear_is_unmapped_in_release_1_0(model):
+    with pytest.raises(ModelError):
+        model.clear(CLEAR_ECC)
+
+
+@pytest.mark.parametrize("mask", range(8))
+def test_clear_each_group_alone_and_together(eco_model, mask):
+    raise_counters(eco_model)
+    eco_model.clear(mask | 0xFFFF_FFF8)
+    ecc = (0, 0, False) if mask & CLEAR_ECC else (1, 2, True)
+    race = 0 if mask & CLEAR_RACE_WAIT else 1
+    stray = 0 if mask & CLEAR_ACK_STRAY else 1
+    assert counts(eco_model) == ecc + (race, stray)
+
+
+def test_clear_keeps_filter_and_settings(eco_model):
+    lines = raise_counters(eco_model)
+    eco_model.set_target_enable(False)
+    assert eco_model.set_way_disable(0b1000_0000)
+    entry = eco_model.fill(2, line(0x401))[0]
+    before = [(w.state, w.tag, w.owner, w.sharers, w.nru, w.flips) for w in eco_model.row(lines[0])]
+    eco_model.clear(CLEAR_ECC | CLEAR_RACE_WAIT | CLEAR_ACK_STRAY)
+    after = [(w.state, w.tag, w.owner, w.sharers, w.nru, w.flips) for w in eco_model.row(lines[0])]
+    assert after == before
+    assert (eco_model.target_en, eco_model.way_disable) == (False, 0b1000_0000)
+    assert eco_model.live_entries() == [entry.id]
+
+
+def test_event_in_clear_cycle_lost_and_next_counted(eco_model):
+    """Events served before the clear are those of its own cycle."""
+    lines = raise_counters(eco_model)
+    eco_model.hint(lines[5])
+    eco_model.ack(31)
+    eco_model.clear(CLEAR_ECC | CLEAR_ACK_STRAY)
+    assert counts(eco_model) == (0, 0, False, 1, 0)
+    eco_model.ack(31)
+    assert eco_model.ack_stray == 1
+
+
+def test_uncorrectable_way_sets_error_again_after_clear(eco_model):
+    lines = raise_counters(eco_model)
+    eco_model.clear(CLEAR_ECC)
+    assert eco_model.hint(lines[6]) == [Stash(lines[6], 0, None)]
+    assert counts(eco_model)[:3] == (0, 1, True)
+
+
+def test_two_clears_or_together(eco_model):
+    raise_counters(eco_model)
+    eco_model.clear(CLEAR_RACE_WAIT)
+    eco_model.clear(CLEAR_ACK_STRAY)
+    assert counts(eco_model) == (1, 2, True, 0, 0)
