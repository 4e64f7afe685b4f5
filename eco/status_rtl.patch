diff -ruN a/rtl/band_switch.sv b/rtl/band_switch.sv
--- a/rtl/band_switch.sv	2026-12-21 05:14:24.256557737 +0000
+++ b/rtl/band_switch.sv	2026-12-21 05:14:24.426879092 +0000
@@ -7,6 +7,8 @@
   input  logic             swap_armed,
   output logic             swap_taken,
   output logic             active_bank,
+  output logic             strobe_taken,
+  output logic             switch_open,
   input  logic [1:0]       map_write,
   input  logic [7:0]       map_write_address,
   input  logic [7:0]       map_write_data,
@@ -22,6 +24,7 @@
   logic              switch_clk;
   logic [7:0]        enable_previous;
   logic              bus_enable;
+  logic              switch_busy;
   logic [1:0]        bus_phase;
   logic              load;
 
@@ -65,8 +68,11 @@
     end
 
   // write buses, strobe pipeline and buffers
-  // the gate also waits for the buses and the completion register to empty, so no word or completion is held over
-  assign bus_enable = |beam_enable || |enable_previous || swap_armed || !rst_n || |bus_busy || tracker_busy;
+  // the gate also waits for the buses and the completion register to empty, so no word or completion is held over,
+  // and for a sampled strobe to pass to the columns, so that no strobe or launch waits behind a closed gate
+  assign switch_busy = |beam_enable || |enable_previous || swap_armed || !rst_n || |bus_busy || tracker_busy;
+  assign bus_enable = switch_busy || strobe_taken || launch || |column_launch;
+  assign switch_open = bus_enable;
 
   clock_gate u_switch_gate (
     .clk_in      (clk),
@@ -139,6 +145,7 @@
     .clk             (switch_clk),
     .rst_n           (rst_n),
     .frame_strobe    (frame_strobe),
+    .switch_busy     (switch_busy),
     .beam_enable     (beam_enable),
     .swap_armed      (swap_armed),
     .swap_taken      (swap_taken),
@@ -152,7 +159,8 @@
     .latched_slot    (latched_slot),
     .latched_parity  (latched_parity),
     .latched_valid   (latched_valid),
-    .busy            (tracker_busy)
+    .busy            (tracker_busy),
+    .strobe_taken    (strobe_taken)
   );
 
   assign active_bank = bank_select;
diff -ruN a/rtl/ffbr_top.sv b/rtl/ffbr_top.sv
--- a/rtl/ffbr_top.sv	2026-12-21 05:14:24.256825609 +0000
+++ b/rtl/ffbr_top.sv	2026-12-21 05:14:24.267140060 +0000
@@ -85,6 +85,8 @@
   logic              swap_armed;
   logic              swap_taken;
   logic              active_bank;
+  logic              strobe_taken;
+  logic              switch_open;
   logic [1:0]        map_write;
   logic [7:0]        map_write_address;
   logic [7:0]        map_write_data;
@@ -135,6 +137,8 @@
     .swap_armed        (swap_armed),
     .swap_taken        (swap_taken),
     .active_bank       (active_bank),
+    .strobe_taken      (strobe_taken),
+    .switch_open       (switch_open),
     .map_write         (map_write),
     .map_write_address (map_write_address),
     .map_write_data    (map_write_data)
@@ -150,6 +154,8 @@
     .swap_armed        (swap_armed),
     .swap_taken        (swap_taken),
     .active_bank       (active_bank),
+    .strobe_taken      (strobe_taken),
+    .switch_open       (switch_open),
     .map_write         (map_write),
     .map_write_address (map_write_address),
     .map_write_data    (map_write_data),
diff -ruN a/rtl/slot_tracker.sv b/rtl/slot_tracker.sv
--- a/rtl/slot_tracker.sv	2026-12-21 05:14:24.257367295 +0000
+++ b/rtl/slot_tracker.sv	2026-12-21 05:14:24.427276847 +0000
@@ -2,6 +2,7 @@
   input  logic            clk,
   input  logic            rst_n,
   input  logic            frame_strobe,
+  input  logic            switch_busy,
   input  logic [7:0]      beam_enable,
   input  logic            swap_armed,
   output logic            swap_taken,
@@ -15,7 +16,8 @@
   output logic [7:0][1:0] latched_slot,
   output logic [7:0]      latched_parity,
   output logic [7:0]      latched_valid,
-  output logic            busy
+  output logic            busy,
+  output logic            strobe_taken
 );
 
   logic            strobe;
@@ -29,12 +31,14 @@
   logic [7:0]      this_period;
 
   // strobe and completion registers at the west end
+  // a strobe is sampled only while the switch is open for other reasons; the gate stays open until a sampled strobe
+  // has been taken and its launch has reached the columns
   always_ff @(posedge clk)
     if (!rst_n) begin
       strobe <= 1'b0;
       completion_valid <= 2'd0;
     end else begin
-      strobe <= frame_strobe;
+      strobe <= frame_strobe && switch_busy;
       completion_valid <= complete_valid;
     end
 
@@ -90,5 +94,6 @@
 
   assign swap_taken = strobe && swap_armed;
   assign busy = |completion_valid;
+  assign strobe_taken = strobe;
 
 endmodule
diff -ruN a/rtl/top_ctrl.sv b/rtl/top_ctrl.sv
--- a/rtl/top_ctrl.sv	2026-12-21 05:14:24.257526423 +0000
+++ b/rtl/top_ctrl.sv	2026-12-21 05:14:24.267711181 +0000
@@ -15,6 +15,8 @@
   output logic        swap_armed,
   input  logic        swap_taken,
   input  logic        active_bank,
+  input  logic        strobe_taken,
+  input  logic        switch_open,
   output logic [1:0]  map_write,
   output logic [7:0]  map_write_address,
   output logic [7:0]  map_write_data
@@ -26,6 +28,7 @@
   localparam logic [7:0] STATUS_CLEAR = 8'hF2;
   localparam logic [7:0] MAP_CMD = 8'hF3;
   localparam logic [7:0] ID = 8'hFF;
+  localparam logic [6:0] FRAME_CYCLES = 7'd80;
 
   logic        access_valid;
   logic        access_write;
@@ -42,7 +45,7 @@
   logic        pop_after_drop;
 
   logic        ring_overrun;
-  logic [11:0] status_ring;
+  logic [13:0] status_ring;
 
   logic        swap_refused;
   logic        map_dropped;
@@ -55,6 +58,11 @@
   logic        dropped_cleared;
   logic        swap_accept;
   logic        swap_refuse;
+  logic [6:0]  strobe_count;
+  logic        strobe_early_set;
+  logic        strobe_missing_set;
+  logic        strobe_missing;
+  logic        strobe_early;
 
   // ring node, hop 0
   ring_hop #(
@@ -86,7 +94,8 @@
 
   // core registers through the queue
   assign core_register = access_address < MAP_END || access_address == BEAM_ENABLE || access_address == MAP_CMD;
-  assign push_valid = access_valid && access_write && (core_register || (access_address == STATUS_CLEAR && access_wdata[1]));
+  assign push_valid = access_valid && access_write && (core_register || (access_address == STATUS_CLEAR &&
+                      (access_wdata[1] || access_wdata[5] || access_wdata[6])));
 
   cfg_queue u_cfg_queue (
     .clk_ring       (ring_clk),
@@ -114,18 +123,18 @@
 
   // status copies in the ring domain
   sync_2ff #(
-    .WIDTH (12)
+    .WIDTH (14)
   ) u_status_sync (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
-    .d     ({active_bank, map_dropped, swap_refused, status_busy, beam_enable}),
+    .d     ({strobe_early, strobe_missing, active_bank, map_dropped, swap_refused, status_busy, beam_enable}),
     .q     (status_ring)
   );
 
   always_comb
     case (access_address)
       BEAM_ENABLE: access_rdata = {8'd0, status_ring[7:0]};
-      STATUS: access_rdata = {11'd0, status_ring[11], ring_overrun, status_ring[10:8]};
+      STATUS: access_rdata = {9'd0, status_ring[13:11], ring_overrun, status_ring[10:8]};
       ID: access_rdata = 16'h4654;
       default: access_rdata = 16'd0;
     endcase
@@ -185,4 +194,36 @@
     map_write_data <= pop_data[7:0];
   end
 
+  // frame strobe supervision over the strobes that the switch takes
+  // a count of 0 means no strobe taken since the last core reset, since the switch last stopped taking strobes or
+  // since a missing strobe was flagged
+  assign strobe_early_set = strobe_taken && strobe_count != 7'd0 && strobe_count != FRAME_CYCLES;
+  assign strobe_missing_set = switch_open && !strobe_taken && strobe_count == FRAME_CYCLES;
+
+  always_ff @(posedge clk)
+    if (!rst_n) begin
+      strobe_count <= 7'd0;
+    end else if (strobe_taken) begin
+      strobe_count <= 7'd1;
+    end else if (!switch_open || strobe_count == FRAME_CYCLES) begin
+      strobe_count <= 7'd0;
+    end else if (strobe_count != 7'd0) begin
+      strobe_count <= strobe_count + 7'd1;
+    end
+
+  always_ff @(posedge clk)
+    if (!rst_n) begin
+      strobe_missing <= 1'b0;
+      strobe_early <= 1'b0;
+    end else begin
+      if (strobe_missing_set)
+        strobe_missing <= 1'b1;
+      else if (pop_valid && pop_address == STATUS_CLEAR && pop_data[5])
+        strobe_missing <= 1'b0;
+      if (strobe_early_set)
+        strobe_early <= 1'b1;
+      else if (pop_valid && pop_address == STATUS_CLEAR && pop_data[6])
+        strobe_early <= 1'b0;
+    end
+
 endmodule
