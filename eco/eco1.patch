diff -ruN a/rtl/defrag.sv b/rtl/defrag.sv
--- a/rtl/defrag.sv	2026-12-22 23:27:47.321505378 +0000
+++ b/rtl/defrag.sv	2026-12-22 23:27:56.488634836 +0000
@@ -69,6 +69,7 @@
 
   // SETTINGS
   logic [6:0] delay;
+  logic [15:0] verify_count;
   logic [1:0] reference;
 
   // INGRESS
@@ -243,6 +244,7 @@
     .command_rdata       (command_rdata),
     .delay               (delay),
     .reference           (reference),
+    .verify_count        (verify_count),
     .pointer             (pointer),
     .loaded              (pointer_loaded),
     .sending             (pointer_sending),
@@ -395,6 +397,7 @@
     .clk              (clk),
     .reset_n          (reset_n),
     .delay            (delay),
+    .verify_count     (verify_count),
     .skew             (skew),
     .advance          (read_enable),
     .sight_old        (sight_old),
diff -ruN a/rtl/defrag_ahb_port.sv b/rtl/defrag_ahb_port.sv
--- a/rtl/defrag_ahb_port.sv	2026-12-22 23:27:47.321548799 +0000
+++ b/rtl/defrag_ahb_port.sv	2026-12-22 23:28:05.288423385 +0000
@@ -45,6 +45,7 @@
   } state_t;
 
   state_t      state;
+  state_t      state_next;
   logic        acknowledge_sync;
   logic        awake_sync;
   logic [6:0]  event_sync;
@@ -117,46 +118,57 @@
   assign request_raise = (state == STATE_CORE) && awake_sync && !busy;
   assign request_finish = (state == STATE_CORE) && awake_sync && request && acknowledge_sync;
 
+  always_comb begin
+    state_next = STATE_IDLE;
+    case (state)
+      STATE_ERROR: begin
+        state_next = STATE_ERROR_END;
+      end
+      STATE_CORE: begin
+        if (!awake_sync) begin
+          state_next = STATE_ERROR;
+        end
+        else if (request_finish) begin
+          state_next = STATE_CORE_END;
+        end
+        else begin
+          state_next = STATE_CORE;
+        end
+      end
+      default: begin
+        if (transfer && !(transfer_legal && (transfer_local || awake_sync))) begin
+          state_next = STATE_ERROR;
+        end
+        else if (transfer && !transfer_local) begin
+          state_next = STATE_CORE;
+        end
+      end
+    endcase
+  end
+
+  // The error response leaves a flop of its own, so hresp has no decode after its clock.
   always_ff @(posedge hclk) begin
     if (!hreset_n) begin
       state <= STATE_IDLE;
       request <= 1'b0;
+      hresp <= 1'b0;
     end
     else begin
-      case (state)
-        STATE_ERROR: begin
-          state <= STATE_ERROR_END;
-        end
-        STATE_CORE: begin
-          if (!awake_sync) begin
-            request <= 1'b0;
-            state <= STATE_ERROR;
-          end
-          else if (request_finish) begin
-            request <= 1'b0;
-            state <= STATE_CORE_END;
-          end
-          else if (request_raise) begin
-            request <= 1'b1;
-          end
-        end
-        default: begin
-          if (transfer && !(transfer_legal && (transfer_local || awake_sync))) begin
-            state <= STATE_ERROR;
-          end
-          else if (transfer && !transfer_local) begin
-            state <= STATE_CORE;
-          end
-          else begin
-            state <= STATE_IDLE;
-          end
+      state <= state_next;
+      hresp <= (state_next == STATE_ERROR) || (state_next == STATE_ERROR_END);
+
+      if (state == STATE_CORE) begin
+        if (!awake_sync || request_finish) begin
+          request <= 1'b0;
+        end
+        else if (request_raise) begin
+          request <= 1'b1;
         end
-      endcase
+      end
     end
   end
 
   assign hreadyout = (state != STATE_ERROR) && (state != STATE_CORE);
-  assign hresp = (state == STATE_ERROR) || (state == STATE_ERROR_END);
 
   // HELD HANDSHAKE DATA
   always_ff @(posedge hclk) begin
diff -ruN a/rtl/defrag_core_regs.sv b/rtl/defrag_core_regs.sv
--- a/rtl/defrag_core_regs.sv	2026-12-22 23:27:47.321620553 +0000
+++ b/rtl/defrag_core_regs.sv	2026-12-22 23:27:53.704796460 +0000
@@ -21,6 +21,7 @@
   // SETTINGS
   output logic [6:0]              delay,
   output logic [1:0]              reference,
+  output logic [15:0]             verify_count,
 
   // POINTER
   input  logic [11:0]             pointer,
@@ -61,6 +62,7 @@
 
   logic [6:0]  delay_q;
   logic [1:0]  reference_q;
+  logic [15:0] verify_count_q;
   logic        waiting_q;
   logic        done_q;
   logic [31:0] rdata_q;
@@ -69,6 +71,7 @@
   logic        pointer_hit;
   logic        skew_hit;
   logic        moves_hit;
+  logic        verify_hit;
   logic        map_hit;
   logic        table_hit;
   logic        offset_hit;
@@ -81,6 +84,7 @@
   assign pointer_hit = command_address == 10'h005;
   assign skew_hit = command_address == 10'h006;
   assign moves_hit = command_address == 10'h007;
+  assign verify_hit = command_address == 10'h008;
   assign map_hit = command_address[11:9] == 3'b010 && command_address[7:2] < 6'd40;
   assign table_hit = command_address[11:9] == 3'b011 && command_address[8:2] < 7'd80;
   assign offset_hit = command_address[11:10] == 2'b10 && command_address[9:2] < 8'd80;
@@ -100,6 +104,18 @@
   assign delay = delay_q;
   assign reference = reference_q;
 
+  // VERIFICATION COUNT
+  // A written 0 is held as 1, so a move always needs one compared match after the guard.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      verify_count_q <= 16'd4;
+    end else if (command_valid && command_write && verify_hit) begin
+      verify_count_q <= command_wdata[15:0] == 16'd0 ? 16'd1 : command_wdata[15:0];
+    end
+  end
+
+  assign verify_count = verify_count_q;
+
   // MAPS
   assign map_request = command_valid && map_hit;
   assign map_write = command_write;
@@ -153,6 +169,9 @@
     if (moves_hit) begin
       read_value = 32'(MOVES);
     end
+    if (verify_hit) begin
+      read_value = {16'd0, verify_count_q};
+    end
     if (table_hit) begin
       read_value = {19'd0,
                     table_read[ENTRY_OWNED],
diff -ruN a/rtl/defrag_move_ctrl.sv b/rtl/defrag_move_ctrl.sv
--- a/rtl/defrag_move_ctrl.sv	2026-12-22 23:27:47.321700112 +0000
+++ b/rtl/defrag_move_ctrl.sv	2026-12-22 23:27:53.704944798 +0000
@@ -9,6 +9,7 @@
 
   // SETTINGS AND POINTER
   input  logic [6:0]                 delay,
+  input  logic [15:0]                verify_count,
   input  logic [3:0][7:0]            skew,
   input  logic                       advance,
 
@@ -375,7 +376,7 @@
             state_next = STATE_FAILED;
             result_next = RESULT_LATE;
             raised[EVENT_MISSED] = 1'b1;
-          end else if (!mismatch_seen && matched_q >= 16'd4) begin
+          end else if (!mismatch_seen && matched_q >= verify_count) begin
             state_next = STATE_VERIFIED;
             raised[EVENT_VERIFIED] = 1'b1;
           end
