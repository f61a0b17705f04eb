diff -ruN a/rtl/mqr_pkg.sv b/rtl/mqr_pkg.sv
--- a/rtl/mqr_pkg.sv
+++ b/rtl/mqr_pkg.sv
@@ -53,6 +53,7 @@
   localparam logic [1:0] STS_REJECT = 2'd0;
   localparam logic [1:0] STS_OVERFILL = 2'd1;
   localparam logic [1:0] STS_OVER_LENGTH = 2'd2;
+  localparam logic [1:0] STS_HALTED = 2'd3;
 
   // RECORD FIELDS ON THE AHB MAP
   localparam logic [2:0] FLD_LONG_LIMIT = 3'd0;
diff -ruN a/rtl/top/mqr_ahb_slave.sv b/rtl/top/mqr_ahb_slave.sv
--- a/rtl/top/mqr_ahb_slave.sv
+++ b/rtl/top/mqr_ahb_slave.sv
@@ -1,4 +1,4 @@
-// AHB-Lite slave for the record map and STATUS, and the fab_clk side of the record handshake.
+// AHB-Lite slave for the record map, STATUS and CONTROL, and the fab_clk side of the record handshake.
 module mqr_ahb_slave (
   input  logic        fab_clk,
   input  logic        fab_rst_n,
@@ -20,7 +20,9 @@
   input  logic        cfg_ack,
   input  logic [31:0] cfg_rdata,
   input  logic        cfg_error,
-  input  logic        records_ready
+  input  logic        records_ready,
+  output logic        control_halt,    // HALT of CONTROL
+  input  logic        main_halt        // the main domain's copy of HALT
 );
 
   import mqr_pkg::*;
@@ -36,21 +38,26 @@
 
   logic ack_sync;
   logic ready_sync;
+  logic halted_sync;
 
   logic take;
   logic word_access;
   logic status_address;
   logic record_ok;
   logic status_ok;
+  logic control_address;
+  logic control_ok;
+  logic control_write;                // address phase of a CONTROL write
+  logic control_value;
 
   logic        access_write;  // address phase of the pending access
   logic [10:0] access_key;
   logic [2:0]  access_field;
 
   // SYNCHRONIZERS
-  // Neither synchronizer is reset by fab_rst_n. Both keep following the
-  // main side through a fab reset, so that the first access after release
-  // sees the true READY and acknowledge levels.
+  // None of these synchronizers is reset by fab_rst_n. They keep following
+  // the main side through a fab reset, so that the first access after
+  // release sees the true READY, HALTED and acknowledge levels.
   mqr_sync u_ack_sync (
     .clk   (fab_clk),
     .rst_n (1'b1),
@@ -65,12 +72,21 @@
     .q     (ready_sync)
   );
 
+  mqr_sync u_halted_sync (
+    .clk   (fab_clk),
+    .rst_n (1'b1),
+    .d     (main_halt),
+    .q     (halted_sync)
+  );
+
   // ADDRESS DECODE
   assign take = HSEL && HREADY && (HTRANS == 2'b10 || HTRANS == 2'b11);
   assign word_access = (HSIZE == 3'd2) && (HADDR[1:0] == 2'd0);
   assign status_address = (HADDR == 17'h10000);
   assign record_ok = !HADDR[16] && word_access && ready_sync && !(HWRITE && (HADDR[4:2] == FLD_WORKING_BID || HADDR[4:2] == FLD_WORKING_ASK));
   assign status_ok = status_address && word_access && !HWRITE;
+  assign control_address = (HADDR == 17'h10004);
+  assign control_ok = control_address && word_access;
 
   // TRANSFER CONTROL
   always_ff @(posedge fab_clk) begin
@@ -90,7 +106,9 @@
               state <= PENDING;
               HREADYOUT <= 1'b0;
             end else if (status_ok) begin
-              HRDATA <= {31'd0, ready_sync};
+              HRDATA <= {30'd0, halted_sync, ready_sync};
+            end else if (control_ok) begin
+              HRDATA <= {31'd0, control_value};
             end else begin
               state <= ERROR;
               HREADYOUT <= 1'b0;
@@ -139,6 +157,23 @@
     end
   end
 
+  // CONTROL REGISTER
+  // HALT takes HWDATA at the edge that ends the write's data phase. A read
+  // in that data phase gets the written bit forwarded, not the old HALT.
+  assign control_value = control_write ? HWDATA[0] : control_halt;
+
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n) begin
+      control_write <= 1'b0;
+      control_halt <= 1'b1;
+    end else begin
+      control_write <= (state == IDLE) && take && control_ok && HWRITE;
+      if (control_write) begin
+        control_halt <= HWDATA[0];
+      end
+    end
+  end
+
   // REQUEST FIELDS
   // No reset on these. After a fab reset the main side can still be
   // sampling them for the request that was cut off, so they change only
diff -ruN a/rtl/top/mqr_dispatch.sv b/rtl/top/mqr_dispatch.sv
--- a/rtl/top/mqr_dispatch.sv
+++ b/rtl/top/mqr_dispatch.sv
@@ -17,6 +17,7 @@
   input  logic                           leg_valid,
   output logic                           leg_accept,
   input  logic [127:0]                   leg_beat,
+  input  logic                           leg_halted,         // taken at the port while halted
   input  logic                           fill_valid,
   output logic                           fill_accept,
   input  logic [SIZE_W+KEY_W:0]          fill_word,          // side, quantity, key
@@ -68,6 +69,7 @@
   output logic [KEY_W-1:0]               over_length_key,
   output logic [7:0]                     over_length_sequence,
   output logic [7:0]                     over_length_index,
+  output logic                           over_length_halted,
 
   // CLOCK GATE HOLD
   output logic [SLICES-1:0]              slice_active
@@ -83,6 +85,7 @@
   logic [7:0] sequence_current;
   logic [7:0] index_current;
   logic       index_over;                 // leg count of the open message passed 256
+  logic       message_halted;             // a leg of the open message was halted
   logic [8:0] alloc_row;
   logic [9:0] rows_used;
 
@@ -168,14 +171,26 @@
   // Table entries follow the sequence number, so a message also waits here
   // while the one sixteen before it still holds its entry.
   logic leg_normal_ok;
+  logic leg_cut;
+  logic leg_diverted;
+  logic leg_diverted_ok;
 
   assign leg_normal_ok = (leg_credits[leg_slice] != '0)
                       && leg_slot_ok
                       && (rows_used != 10'(RING_ROWS))
                       && ring_queue_ok[alloc_row[0]]
                       && (!leg_starts || !entry_valid[sequence_next[3:0]]);
-  assign leg_accept = leg_valid && (leg_over ? over_length_ok : leg_normal_ok);
-  assign leg_dispatch = leg_accept && !leg_over;
+
+  // Halted legs take the over-length path. A halted leg that opens a message
+  // still waits for its table entry, because a message without survivors
+  // can release its entry before an older frame has left. A message stays
+  // halted from its first halted leg to its end, so that a frame never
+  // skips legs whose ring rows were not taken.
+  assign leg_cut = leg_halted || (message_halted && !leg_starts);
+  assign leg_diverted = leg_over || leg_cut;
+  assign leg_diverted_ok = over_length_ok && (!leg_starts || !entry_valid[sequence_next[3:0]]);
+  assign leg_accept = leg_valid && (leg_diverted ? leg_diverted_ok : leg_normal_ok);
+  assign leg_dispatch = leg_accept && !leg_diverted;
 
   // FILL AND ACCESS ADMISSION
   logic cfg_accept;
@@ -205,6 +220,7 @@
       sequence_current <= '0;
       index_current <= '0;
       index_over <= 1'b0;
+      message_halted <= 1'b0;
       alloc_row <= '0;
     end else if (leg_accept) begin
       message_open <= !leg_last;
@@ -214,6 +230,7 @@
       end
       index_current <= leg_index + 8'd1;
       index_over <= leg_over || (leg_index == 8'(MAX_LEGS - 1));
+      message_halted <= leg_cut;
       if (leg_dispatch) begin
         alloc_row <= alloc_row + 9'd1;
       end
@@ -275,7 +292,7 @@
       event_open <= leg_accept && leg_starts;
       event_last <= leg_accept && leg_last;
       event_close_previous <= leg_accept && leg_first && message_open;
-      over_length_valid <= leg_accept && leg_over;
+      over_length_valid <= leg_accept && leg_diverted;
     end
   end
 
@@ -300,6 +317,7 @@
     over_length_key <= leg_beat[KEY_W-1:0];
     over_length_sequence <= leg_sequence;
     over_length_index <= leg_index;
+    over_length_halted <= leg_cut;
     fil_key <= fill_word[KEY_W-1:2];
     fil_payload <= fill_word[SIZE_W+KEY_W:KEY_W];
     cfg_write <= acc_write;
diff -ruN a/rtl/top/mqr_packer.sv b/rtl/top/mqr_packer.sv
--- a/rtl/top/mqr_packer.sv
+++ b/rtl/top/mqr_packer.sv
@@ -178,10 +178,17 @@
     end
   end
 
+  // Only legs sent to a slice are counted. A message opened by a halted leg
+  // starts at 0, so a message of halted legs has nothing to wait for and is
+  // released like one without survivors.
+  // A drained entry stays valid until its frame has left, so its last flag
+  // is dropped when the drain ends. A drain that comes round to the entry
+  // again, behind fifteen messages without survivors, then waits for the
+  // next message instead of sending the held frame a second time.
   always_ff @(posedge gated_clk) begin
     for (int entry = 0; entry < OPEN_MESSAGES; entry++) begin
       if (event_open && (event_entry == 4'(entry))) begin
-        legs[entry] <= 9'd1;
+        legs[entry] <= 9'(event_leg);
         decided[entry] <= '0;
         survivors[entry] <= '0;
         last_seen[entry] <= event_last;
@@ -191,6 +198,8 @@
         end
         if ((event_last && (event_entry == 4'(entry))) || (event_close_previous && (event_entry - 4'd1 == 4'(entry)))) begin
           last_seen[entry] <= 1'b1;
+        end else if (drain_finish && (drain_entry == 4'(entry))) begin
+          last_seen[entry] <= 1'b0;
         end
         decided[entry] <= decided[entry] + 9'(decided_add[entry]);
         survivors[entry] <= survivors[entry] + 9'(survivors_add[entry]);
diff -ruN a/rtl/top/mqr_reject_merge.sv b/rtl/top/mqr_reject_merge.sv
--- a/rtl/top/mqr_reject_merge.sv
+++ b/rtl/top/mqr_reject_merge.sv
@@ -21,6 +21,7 @@
   input  logic [KEY_W-1:0]              over_length_key,
   input  logic [7:0]                    over_length_sequence,
   input  logic [7:0]                    over_length_index,
+  input  logic                          over_length_halted,
   output logic                          over_length_ok,
 
   // STATUS SLOTS RELEASED
@@ -36,7 +37,7 @@
   localparam int OVER_SOURCE = SLICES;
   localparam int ENTRY_W = 35;            // kind, key 9, side, quantity or reason and tag
   localparam int OVER_DEPTH = 2;
-  localparam int OVER_W = KEY_W + 16;
+  localparam int OVER_W = KEY_W + 17;    // halted, key, sequence, index
   localparam int SLOT_COUNT_W = $clog2(STATUS_SLOTS + 1);
 
   // CLOCK GATE
@@ -95,7 +96,7 @@
     );
   end
 
-  // OVER-LENGTH FIFO
+  // OVER-LENGTH AND HALTED LEGS
   logic                                 over_pop;
   logic [OVER_W-1:0]                    over_head;
 
@@ -106,7 +107,7 @@
     .clk       (gated_clk),
     .rst_n     (rst_n),
     .push      (over_length_valid),
-    .push_data ({over_length_key, over_length_sequence, over_length_index}),
+    .push_data ({over_length_halted, over_length_key, over_length_sequence, over_length_index}),
     .pop       (over_pop),
     .head_data (over_head),
     .count     (over_count)
@@ -192,10 +193,10 @@
     if (load) begin
       rej_source <= grant;
       if (grant == 3'(OVER_SOURCE)) begin
-        word_type <= STS_OVER_LENGTH;
-        word_reason <= RSN_OVER_LENGTH;
+        word_type <= over_head[OVER_W-1] ? STS_HALTED : STS_OVER_LENGTH;
+        word_reason <= over_head[OVER_W-1] ? 3'd0 : RSN_OVER_LENGTH;
         word_side <= 1'b0;
-        word_key <= over_head[OVER_W-1:16];
+        word_key <= over_head[KEY_W+15:16];
         word_sequence <= over_head[15:8];
         word_index <= over_head[7:0];
         word_qty <= '0;
diff -ruN a/rtl/top/mqr_top.sv b/rtl/top/mqr_top.sv
--- a/rtl/top/mqr_top.sv
+++ b/rtl/top/mqr_top.sv
@@ -85,10 +85,26 @@
     end
   end
 
+  // TRADING HALT
+  // The main copy of HALT is taken on the free-running clk and starts at 1
+  // with the main reset, so no leg is quoted before CONTROL has been written.
+  logic control_halt;
+  logic main_halt;
+
+  mqr_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_halt_sync (
+    .clk   (clk),
+    .rst_n (main_rst_n),
+    .d     (control_halt),
+    .q     (main_halt)
+  );
+
   // INGRESS
   logic         leg_in_valid;
   logic         leg_in_accept;
   logic [127:0] leg_in_beat;
+  logic         leg_in_halted;                      // HALT as the port took the leg
   logic         fill_in_valid;
   logic         fill_in_accept;
   logic [SIZE_W+KEY_W:0] fill_in_word;
@@ -96,17 +112,17 @@
   logic leg_room;
 
   mqr_skid #(
-    .WIDTH (128)
+    .WIDTH (129)
   ) u_leg_ingress (
     .clk       (clk),
     .rst_n     (main_rst_n),
     .open      (records_ready && leg_room),
     .in_valid  (leg_valid),
     .in_ready  (leg_ready),
-    .in_data   (leg_data),
+    .in_data   ({main_halt, leg_data}),
     .out_valid (leg_in_valid),
     .out_ready (leg_in_accept),
-    .out_data  (leg_in_beat)
+    .out_data  ({leg_in_halted, leg_in_beat})
   );
 
   mqr_skid #(
@@ -162,7 +178,9 @@
     .cfg_ack       (cfg_ack),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
-    .records_ready (records_ready)
+    .records_ready (records_ready),
+    .control_halt  (control_halt),
+    .main_halt     (main_halt)
   );
 
   mqr_cfg_bridge u_cfg_bridge (
@@ -208,6 +226,7 @@
   logic [KEY_W-1:0]              over_length_key;
   logic [7:0]                    over_length_sequence;
   logic [7:0]                    over_length_index;
+  logic                          over_length_halted;
   logic                          over_length_ok;
   logic [SLICES-1:0]             slice_active;
   logic [SLICES-1:0][1:0]        slot_release;
@@ -242,6 +261,7 @@
     .leg_valid            (leg_in_valid),
     .leg_accept           (leg_in_accept),
     .leg_beat             (leg_in_beat),
+    .leg_halted           (leg_in_halted),
     .fill_valid           (fill_in_valid),
     .fill_accept          (fill_in_accept),
     .fill_word            (fill_in_word),
@@ -281,6 +301,7 @@
     .over_length_key      (over_length_key),
     .over_length_sequence (over_length_sequence),
     .over_length_index    (over_length_index),
+    .over_length_halted   (over_length_halted),
     .slice_active         (slice_active)
   );
 
@@ -669,6 +690,7 @@
     .over_length_key      (over_length_key),
     .over_length_sequence (over_length_sequence),
     .over_length_index    (over_length_index),
+    .over_length_halted   (over_length_halted),
     .over_length_ok       (over_length_ok),
     .slot_release         (slot_release),
     .rej_valid            (rej_valid),
