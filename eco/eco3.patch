diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 05:31:11.000792061 +0000
+++ b/design.json	2026-12-25 05:31:11.005260675 +0000
@@ -71,7 +71,7 @@
       "+test=mapwrite",
       "+test=corereset",
       "+test=hostreset",
-      "+test=failing",
+      "+test=failing +then=bridgecycle,bridgelate,bridgepassed",
       "+test=jump",
       "+test=regs",
       "+test=contexts +then=rearm"
diff -ruN a/rtl/defrag.sv b/rtl/defrag.sv
--- a/rtl/defrag.sv	2026-12-25 05:31:11.000014165 +0000
+++ b/rtl/defrag.sv	2026-12-25 05:31:28.053884163 +0000
@@ -133,6 +133,8 @@
   logic                     load_valid;
   logic [3:0]               load_move;
   logic [7:0]               load_offset;
+  logic [3:0]               lanes_move;
+  logic [3:0]               move_lanes;
   logic [5:0]               move_events;
   logic [3:0][MOVES-1:0]    sight_old;
   logic [3:0][MOVES-1:0]    sight_new;
@@ -391,6 +393,8 @@
     .load_valid    (load_valid),
     .load_move     (load_move),
     .load_enable   (load_enable),
+    .lanes_move    (lanes_move),
+    .move_lanes    (move_lanes),
     .entries       (entries)
   );
 
@@ -419,6 +423,8 @@
     .compare_overhead (compare_overhead),
     .compare_mfn      (compare_mfn),
     .offsets          (offsets),
+    .lanes_move       (lanes_move),
+    .new_lanes        (move_lanes),
     .command_write    (context_write),
     .command_move     (context_move),
     .command_client   (context_command_client),
diff -ruN a/rtl/defrag_move_ctrl.sv b/rtl/defrag_move_ctrl.sv
--- a/rtl/defrag_move_ctrl.sv	2026-12-25 05:31:10.999455269 +0000
+++ b/rtl/defrag_move_ctrl.sv	2026-12-25 05:31:22.186182739 +0000
@@ -33,6 +33,8 @@
 
   // WRITE OFFSETS
   input  logic [79:0][7:0]           offsets,
+  output logic [3:0]                 lanes_move,
+  input  logic [3:0]                 new_lanes,
 
   // HOST ACCESS
   input  logic                       command_write,
@@ -78,7 +80,6 @@
   logic [MOVES-1:0][6:0]       old_slot;
   logic [MOVES-1:0][7:0]       old_mfn;
   logic [MOVES-1:0][11:0]      new_phase;
-  logic [MOVES-1:0][1:0]       new_lane;
   logic [MOVES-1:0][7:0]       switch_mfn;
   logic [MOVES-1:0][2:0]       state;
   logic [MOVES-1:0][1:0]       result;
@@ -98,7 +99,6 @@
   logic [6:0]                  grant_old_slot;
   logic [7:0]                  grant_old_mfn;
   logic [11:0]                 grant_new_phase;
-  logic [1:0]                  grant_new_lane;
   logic [7:0]                  grant_switch_mfn;
   logic                        pick_valid_q;
   logic [3:0]                  pick_move_q;
@@ -106,18 +106,18 @@
   logic [6:0]                  pick_old_slot_q;
   logic [7:0]                  pick_mfn_q;
   logic [11:0]                 pick_new_phase_q;
-  logic [1:0]                  pick_lane_q;
   logic [7:0]                  pick_smf_q;
   logic [7:0]                  pick_base;
   logic                        engine_valid_q;
   logic [3:0]                  engine_move_q;
   logic signed [11:0]          engine_delta_q;
   logic [7:0]                  engine_base_q;
-  logic [1:0]                  engine_lane_q;
+  logic [3:0]                  engine_lanes_q;
   logic [7:0]                  engine_mfn_q;
   logic [7:0]                  engine_smf_q;
   logic signed [12:0]          engine_offset;
-  logic signed [13:0]          engine_relative;
+  logic [3:0][13:0]            engine_relative;
+  logic [3:0]                  lane_legal;
   logic signed [13:0]          window_low;
   logic signed [13:0]          window_high;
   logic [7:0]                  switch_gap;
@@ -145,7 +145,6 @@
     grant_old_slot = '0;
     grant_old_mfn = '0;
     grant_new_phase = '0;
-    grant_new_lane = '0;
     grant_switch_mfn = '0;
     for (int move = MOVES - 1; move >= 0; move--) begin
       if (ready[move]) begin
@@ -155,7 +154,6 @@
         grant_old_slot = old_slot[move];
         grant_old_mfn = old_mfn[move];
         grant_new_phase = new_phase[move];
-        grant_new_lane = new_lane[move];
         grant_switch_mfn = switch_mfn[move];
       end
     end
@@ -178,7 +176,6 @@
       pick_old_slot_q <= grant_old_slot;
       pick_mfn_q <= grant_old_mfn;
       pick_new_phase_q <= grant_new_phase;
-      pick_lane_q <= grant_new_lane;
       pick_smf_q <= grant_switch_mfn;
     end
   end
@@ -198,21 +195,31 @@
       engine_move_q <= pick_move_q;
       engine_delta_q <= phase_delta(pick_new_phase_q, pick_old_phase_q);
       engine_base_q <= pick_base;
-      engine_lane_q <= pick_lane_q;
+      engine_lanes_q <= new_lanes;
       engine_mfn_q <= pick_mfn_q;
       engine_smf_q <= pick_smf_q;
     end
   end
 
+  // The table gives the lanes of the picked move's new slots, so that the
+  // window is checked against every lane that will take the new offset.
+  assign lanes_move = pick_move_q;
+
   // WINDOW CHECK
   assign engine_offset = 13'(signed'(engine_base_q)) + 13'(engine_delta_q);
-  assign engine_relative = 14'(engine_offset) - 14'(signed'(skew[engine_lane_q]));
   assign window_low = signed'(14'(delay)) - 14'sd124;
   assign window_high = signed'(14'(delay)) - 14'sd4;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_window
+    assign engine_relative[lane] = 14'(engine_offset) - 14'(signed'(skew[lane]));
+    assign lane_legal[lane] = !engine_lanes_q[lane]
+                              || (signed'(engine_relative[lane]) >= window_low
+                                  && signed'(engine_relative[lane]) <= window_high);
+  end
+
   assign engine_legal = engine_offset >= -13'sd128
                         && engine_offset <= 13'sd127
-                        && engine_relative >= window_low
-                        && engine_relative <= window_high;
+                        && lane_legal == '1;
 
   assign switch_gap = engine_smf_q - engine_mfn_q;
   assign engine_passed = switch_gap == 8'd0 || switch_gap[7];
@@ -235,7 +242,6 @@
     logic        new_valid_q;
     logic [7:0]  new_mfn_q;
     logic [11:0] new_phase_q;
-    logic [1:0]  new_lane_q;
     logic [7:0]  switch_mfn_q;
     logic [7:0]  new_offset_q;
     logic [7:0]  align_mfn_q;
@@ -342,6 +348,8 @@
                            compare_mfn[1] == switch_mfn_q,
                            compare_mfn[0] == switch_mfn_q}) != '0;
 
+    // A compare that reaches an ARMED context decides no switch, because the
+    // switch multiframe still reads 0 until the bridge cycle has loaded it.
     always_ff @(posedge context_clk) begin
       if (!reset_n) begin
         mismatch_count_q <= '0;
@@ -350,7 +358,7 @@
       end else begin
         mismatch_count_q <= mismatch_count;
         match_count_q <= match_count;
-        switch_seen_q <= switch_read;
+        switch_seen_q <= switch_read && state_q != STATE_ARMED;
       end
     end
 
@@ -494,11 +502,14 @@
             guard_q <= guard_q + 8'd1;
           end
 
-          // Both counters saturate, the carry forcing every bit high.
-          mismatches_q <= mismatches_sum[15:0] | {16{mismatches_sum[16]}};
+          // Both counters saturate, the carry forcing every bit high. Both hold at 0 while ARMED or
+          // BRIDGED, because compares read before the ARM still arrive for a few cycles after it.
+          if (open) begin
+            mismatches_q <= '0;
+          end else begin
+            mismatches_q <= mismatches_sum[15:0] | {16{mismatches_sum[16]}};
+          end
 
-          // MATCHED holds at 0 while ARMED or BRIDGED, because compares read before the ARM still
-          // arrive for a few cycles after it.
           if (mismatch_seen || open) begin
             matched_q <= '0;
           end else begin
@@ -518,7 +529,6 @@
       if (new_hits != '0) begin
         new_mfn_q <= sight_mfn[new_pick];
         new_phase_q <= sight_phase[new_pick];
-        new_lane_q <= new_pick;
       end
     end
 
@@ -528,7 +538,6 @@
     assign old_slot[move] = old_slot_q;
     assign old_mfn[move] = old_mfn_q;
     assign new_phase[move] = new_phase_q;
-    assign new_lane[move] = new_lane_q;
     assign switch_mfn[move] = switch_mfn_q;
     assign state[move] = state_q;
     assign result[move] = result_q;
diff -ruN a/rtl/defrag_slot_table.sv b/rtl/defrag_slot_table.sv
--- a/rtl/defrag_slot_table.sv	2026-12-25 05:31:10.999687233 +0000
+++ b/rtl/defrag_slot_table.sv	2026-12-25 05:31:18.597046444 +0000
@@ -21,6 +21,8 @@
   input  logic                           load_valid,
   input  logic [3:0]                     load_move,
   output logic [79:0]                    load_enable,
+  input  logic [3:0]                     lanes_move,
+  output logic [3:0]                     move_lanes,
 
   // EGRESS
   output logic [79:0][ENTRY_BITS-1:0]    entries
@@ -104,6 +106,18 @@
       end
     end
   end
+
+  // LANES OF A MOVE'S NEW SLOTS
+  always_comb begin
+    move_lanes = '0;
+    for (int index = 0; index < 80; index++) begin
+      if (entries[index][ENTRY_OWNED]
+          && entries[index][ENTRY_OWNER +: 4] == lanes_move
+          && entries[index][ENTRY_STANDBY_ASSIGNED]) begin
+        move_lanes[entries[index][ENTRY_STANDBY_LANE +: 2]] = 1'b1;
+      end
+    end
+  end
 
   // HOST READ
   always_comb begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 05:31:11.000211975 +0000
+++ b/tb/README.rst	2026-12-25 05:31:11.004680770 +0000
@@ -41,9 +41,10 @@
 with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops it after 60 us of
 simulated time. ``+seed=N`` changes the noise on idle lanes and the bus, and
 ``+debug`` prints the model's state changes. ``+then=NAME`` runs a second
-test after the first in the same run, from both resets with the lanes idle.
-Sign-off takes twelve runs at most, so the rearm test follows contexts in one
-run, and ``+test=rearm`` runs it alone.
+test after the first in the same run, from both resets with the lanes idle,
+and ``+then=NAME,NAME`` runs several in that order. Sign-off takes twelve runs
+at most, so the rearm test follows contexts and the three bridge tests follow
+failing. ``+test=NAME`` runs any of them alone.
 
 What is checked
 ---------------
@@ -87,6 +88,19 @@
 and up to 9 ns into the reset), holds either value until the bench reads it
 back, and the model takes the value read if it is one of the two.
 
+A switch read close to the bridge is the one state choice that the model
+leaves open. A read of the switch multiframe within 12 cycles of the bridge
+may reach the context while it is still ARMED, where it decides nothing, or
+in BRIDGED, where it fails the move with result 2, and within 12 cycles of
+the alignment it may come before or after it. When the alignment finds the
+switch passed (result 3) and such a read may have come between the bridge
+cycle and the alignment, the move ends in FAILED with event MISSED either
+way. The model then leaves the result and the aligning MFN open and takes
+them from the next ``CTX_STATUS`` read, as it does for a cut VERIFY write.
+The scenario's intent says which result the run expects, and a result still
+open at the end fails the run. Any other switch read close to a state change
+is an ambiguous stimulus.
+
 Moves are watched from ALIGNED to VERIFIED where the cycle matters: their
 ``CTX_STATUS`` and ``CTX_COUNT`` are read back to back, so a design that
 verifies an overhead read early or late fails.
@@ -95,16 +109,21 @@
 until the compares start 128 advances after the alignment. The model clears
 both counters when the ARM completes and compares nothing of its own for a
 context in ARMED, so a match that the design adds after the ARM fails the
-next ``CTX_COUNT`` read. MISMATCHES is not held. A read made from 12 cycles
-before the ARM's address phase up to its completion may still be compared
-after the clear, so every such read that may differ, behind the guard of the
-previous life, raises the upper bound of MISMATCHES by one from the ARM on.
-The bound then stays until the compares start. A context in IDLE or FAILED keeps the guard it had when it
-left ALIGNED or VERIFIED (open, closed, or either within 12 advances of the
-compare start), and every entry that the table gives it is compared behind
-that guard. The counters are judged in every state but SWITCHED, and not after
-a switch until the next ARM, because the standby half of the entries is then
-open. While a RELEASE or a table write may land, a read may or may not be
+next ``CTX_COUNT`` read. MISMATCHES is not held. A read made before the ARM
+behind the guard of the previous life is still compared in the ARM cycle and
+up to three cycles after it, and a differing compare then counts after the
+clear. The model takes every read from 11 cycles before the ARM's address
+phase up to its completion as such a read (the read 12 cycles before has
+already been judged when the request is worked off). Each compare among them
+that may differ raises the upper bound of MISMATCHES by one from the ARM on,
+and the bound stays until the compares start.
+
+A context in IDLE or FAILED keeps the guard it had when it left ALIGNED or
+VERIFIED (open, closed, or either within 12 advances of the compare start),
+and every entry that the table gives it is compared behind that guard. The
+counters are judged in every state but SWITCHED, and not after a switch
+until the next ARM, because the standby half of the entries is then open.
+While a RELEASE or a table write may land, a read may or may not be
 compared, and the model keeps both counts.
 
 Runs
@@ -190,6 +209,24 @@
        overhead included, never verify (MISSED), and equal copies verify at
        MATCHED 1.
      - DR-10, events close together, VERIFY 0 held as 1
+   * - bridgecycle
+     - Follows failing in the same run. A 20-slot client moves with delta
+       +60 at D = 66, bridged in multiframe 0 with switch multiframe 5, so
+       owned overhead blocks with MFN 0 are read from ten cycles before the
+       bridge shows to nine after it. The move aligns, verifies and switches.
+     - Switch check off in ARMED, bridge cycle included
+   * - bridgelate
+     - Follows bridgecycle. The same move with switch multiframe 0. It fails
+       with result 2 in BRIDGED on the first owned MFN 0 read after the
+       bridge cycle, before the alignment.
+     - Switch multiframe reached by the bridge cycle is not lost
+   * - bridgepassed
+     - Follows bridgelate. A two-slot client on positions 17 (ordinal 0) and
+       9 (ordinal 1) with switch multiframe 0. Its ordinal 1 block with MFN 0
+       is read in the cycle before the bridge shows and compared in the
+       bridge cycle, and its ordinal 0 block is compared after the
+       alignment. It fails with result 3.
+     - Switch found passed at alignment after a bridge-cycle read
    * - jump
      - Reference lane 2 slips one row forward (no jump), forty rows forward
        just before phase 0 and thirty rows back just after it (both jump).
@@ -230,7 +267,7 @@
        FAILED, where the switch multiframe ends each life (result 2). A third
        life at VERIFY 1 is armed while the copies differ from 20 rows
        before the ARM on, so MATCHED must read 0 in ARMED while late
-       mismatches may be counted (release 1.2 shows 12).
+       mismatches may be counted (release 2.3 shows 12, as 2.2 did).
      - MATCHED held in ARMED and BRIDGED, late mismatches, return from
        VERIFIED, counting in IDLE and FAILED
 
@@ -262,24 +299,93 @@
 after its alignment. On the host side, logical slots 40 to 79 repeat the
 pairs of 0 to 39, as the quad moves of the contexts run do.
 
+For MISMATCHES the position of the ARM needs no such care. In the third rearm
+life and in armmismatch every read around the ARM differs on four owned
+entries, and the test fails unless the model has seen a surely differing
+compare in every cycle from 11 before the ARM's address phase to its
+completion. Whichever cycle carries the ARM out, a differing compare of a
+read made before it reaches the context in that cycle. On releases 2.2 and
+2.3 at 0.833 ns the ARM cycle and the two cycles after it each bring four,
+and ``CTX_COUNT`` reads 12 mismatches in ARMED.
+
+Switch check at the bridge
+--------------------------
+
+The switch multiframe is loaded in the cycle in which the bridge is seen and
+reads 0 from ARM until then. Releases up to 2.2 compared every owned overhead
+block read with it whatever the state, so a compare of an MFN 0 block that
+reached the context in the bridge cycle failed a correct move with result 2
+in its first cycle in BRIDGED. From release 2.3 a compare that reaches an
+ARMED context decides nothing, the bridge cycle included. A switch
+multiframe that the read side has already reached by then is not lost: the
+next owned read of it fails the move in BRIDGED or ALIGNED, and if none
+comes before the alignment, the alignment finds the switch passed.
+
+The three bridge runs share one layout. At D = 66 the client moves from lane
+0 to lane 1 with delta +60, its ordinal 0 on position 17, and the far end
+bridges from multiframe 0. The new copy's first ordinal-0 block with BRG = 1
+(label 163857) arrives when the pointer reads label 163850, so the owned MFN
+0 block on position p is read p - 10 cycles after the bridge shows. On
+release 2.3 a compare reaches the context five cycles after the advance and
+the bridge is seen four cycles after its block arrives, so the read made in
+the cycle before the bridge shows is compared in the bridge cycle, and the
+alignment comes three cycles after the bridge cycle.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Slots
+     - SMF
+     - Releases up to 2.2
+     - Release 2.3
+   * - bridgecycle
+     - 20
+     - 5
+     - FAILED, result 2
+     - SWITCHED
+   * - bridgelate
+     - 20
+     - 0
+     - FAILED, result 2
+     - FAILED, result 2
+   * - bridgepassed
+     - 2
+     - 0
+     - FAILED, result 2
+     - FAILED, result 3
+
+A one-slot client cannot have its own MFN 0 read in the bridge cycle. The
+window puts the new copy's block of a label at least five rows ahead of the
+read of that label on the old copy, and the next ordinal-0 block is a
+multiframe later, so bridgepassed uses two slots and reads its ordinal 1 in
+the cycle before the bridge shows. Its ordinal 0 is read seven cycles after
+the bridge shows and compared after the alignment.
+
+bridgelate and bridgepassed lie inside the model's tolerance, so their
+results come from the scenario's intent and hold for the timing of release
+2.3. They were checked at 0.833 and 0.941 ns. bridgecycle is judged by the
+model alone, because no read of its switch multiframe comes near the bridge.
+
 Pending runs
 ------------
 
-``runs_pending.txt`` holds the bridgecycle run. The specification lists the
-switch check in the bridge cycle as a known fault of releases 1.0 to 1.2,
-and the run expects the intended behaviour. It covers a design that
-compares every owned overhead block read with the switch multiframe whatever
-the state, while the switch multiframe still holds 0 from ARM in the cycle in
-which the bridge is seen. The run moves a 20-slot client with
-delta +60 at D = 66, bridged in multiframe 0, so that owned overhead blocks
-with MFN 0 are read from ten cycles before the bridge to nine after it. It
-expects the move to align, verify and switch at its switch multiframe 5,
-because a read made while the move is ARMED, the bridge cycle included,
-decides nothing. A design that takes such a read as the switch fails the move
-with result 2 in its first cycle in BRIDGED, and the run fails on the status
-and on the MISSED event. Releases 1.1 and 1.2 both fail it, and the same move
-bridged in multiframe 1 passed on both. The run moves to ``runs.txt`` once
-the fault is corrected.
+``runs_pending.txt`` holds the armmismatch run. It has the set-up and first
+life of rearm, then the entries are owned again in IDLE on four lanes behind
+the open guard, and the context is armed while every read has differed for
+20 rows, as in the third rearm life. The model judges the counters as for
+rearm, and the run adds its own check that MISMATCHES reads 0 in ARMED,
+BRIDGED and ALIGNED up to the compare start. The life then fails with result
+2 at its switch multiframe and counts on in FAILED.
+
+The run expects MISMATCHES to be held as MATCHED is, from the ARM cycle
+through BRIDGED. That fix was planned for release 2.3 together with the
+switch check, but the spare cells of the layout cannot make the hold for
+every context (the count is in the release records), so release 2.3 carries
+the switch check alone. On releases up to 2.3 the run fails with 12
+mismatches read in ARMED, BRIDGED and ALIGNED, and the model reports no
+fault of its own. The RTL with the hold passes it, and the run moves to
+``runs.txt`` once a release carries the fix.
 
 Not checked
 -----------
@@ -303,6 +409,10 @@
   verification and carries the switch multiframe.
 - The exact cycle of internal actions. Events are judged within 60 ns, and
   register values over the access window.
+- Whether a read of the switch multiframe within 12 cycles of the bridge is
+  compared in ARMED or in BRIDGED, where the alignment then finds the switch
+  passed. The model allows result 2 or 3, and only the intents of
+  bridgelate and bridgepassed pin the result.
 
 Mutants
 -------
@@ -313,3 +423,15 @@
 follows it as well, and events are detected as the difference of the two, so
 no port sees a change.
 
+The switch check is the only change of release 2.3, so the sign-off runs
+are scored against mutants of its line. Removing the gate, gating on
+BRIDGED instead of ARMED, gating on ARMED or BRIDGED, and inverting the gate
+are each caught by the failing run with the bridge tests.
+
+Mutants of the MISMATCHES hold apply to the pending fix only, where
+armmismatch catches them. Holding MISMATCHES in ARMED alone, and not in
+BRIDGED, cannot be caught there. Reads made after the ARM carry the closed
+guard, so a compare that counts can reach a BRIDGED context only if the
+bridge is seen within two cycles of the ARM, inside its access, which the
+model reports as an ambiguous stimulus.
+
diff -ruN a/tb/defrag_model.sv b/tb/defrag_model.sv
--- a/tb/defrag_model.sv	2026-12-25 05:31:11.000496487 +0000
+++ b/tb/defrag_model.sv	2026-12-25 05:31:11.004772311 +0000
@@ -126,10 +126,21 @@
   // that may differ can add to MISMATCHES, never to MATCHED.
   int cx_late_from [16];                   // first read that may be compared late, else NEVER
   int cx_late_until [16];                  // last such read once the ARM is made, NEVER while it is pending
-  int cx_late_count [16];                  // reads in that window that may differ
+  int cx_late_count [16];                  // compares in that window that may differ
+  int cx_late_rows [16];                   // read cycles in that window with a compare that surely differs
+  int cx_late_row_cyc [16];
   int cx_late_guard [16];                  // guard those reads were compared behind
   int cx_arm_serial [16];                  // first context note made from the ARM on
 
+  // Switch reads close to the bridge
+  int cx_bridge_cyc [16];                  // cycle in which the bridge showed at the port, NEVER before
+  int cx_passed_cyc [16];                  // alignment that found the switch passed, else NEVER
+  int cx_passed_serial [16];               // first context note made from then on
+  bit cx_result_open [16];                 // FAILED with result 2 or 3, until CTX_STATUS is read
+  int cx_near_reads [16];                  // switch reads that leave the result open
+  int cx_near_first [16];                  // their cycles from the bridge
+  int cx_near_last [16];
+
   // newest ordinal-0 overhead of each client, whatever the contexts
   int cl_old_cyc [128];
   int cl_old_mfn [128];
@@ -341,8 +352,15 @@
       cx_late_from[m] = NEVER;
       cx_late_until[m] = -NEVER;
       cx_late_count[m] = 0;
+      cx_late_rows[m] = 0;
+      cx_late_row_cyc[m] = -NEVER;
       cx_late_guard[m] = 0;
       cx_arm_serial[m] = 0;
+      cx_bridge_cyc[m] = NEVER;
+      cx_passed_cyc[m] = NEVER;
+      cx_passed_serial[m] = 0;
+      cx_result_open[m] = 0;
+      cx_near_reads[m] = 0;
       so_valid[m] = 0;
       sn_valid[m] = 0;
       ctx_note(m);
@@ -457,11 +475,12 @@
       ST_ALIGNED, ST_VERIFIED, ST_SWITCHED: mask |= 32'hFFFF_FF00;
       ST_FAILED: begin
         mask |= 32'h00FF_0000;
-        if (cx_result[m] == 3) mask |= 32'hFF00_0000;
+        if (cx_result[m] == 3 && !cx_result_open[m]) mask |= 32'hFF00_0000;
         if (cx_result[m] == 2 && cx_aligned[m]) mask |= 32'hFFFF_0000;
       end
       default: ;
     endcase
+    if (cx_result_open[m]) mask &= 32'hFFFF_FFCF;
     return mask;
   endfunction
 
@@ -496,10 +515,15 @@
 
   // A late mismatch may reach the design's counter in any cycle from the ARM
   // on, so every note since the ARM allows it, including those already made.
-  function automatic void late_mismatch(int m);
+  function automatic void late_compare(int m, int t, bit sure);
     int since_arm;
     cx_late_count[m]++;
+    if (sure && t != cx_late_row_cyc[m]) begin
+      cx_late_rows[m]++;
+      cx_late_row_cyc[m] = t;
+    end
     if (cx_late_until[m] == NEVER) return;
+
     since_arm = hs_serial[m] - cx_arm_serial[m];
     if (since_arm > hs_n[m]) since_arm = hs_n[m];
     for (int k = 0; k < since_arm; k++) begin
@@ -511,6 +535,27 @@
     ctx_note(m);
   endfunction
 
+  // A switch read that may have come after the bridge cycle and before the
+  // alignment, which found the switch passed. Either way the move ends in
+  // FAILED with event MISSED, so the result is left open, in the notes made
+  // since the alignment as well, and taken from the next CTX_STATUS read.
+  function automatic void result_open(int m, int t);
+    int since;
+    cx_near_reads[m]++;
+    if (cx_near_reads[m] == 1) cx_near_first[m] = t - cx_bridge_cyc[m];
+    cx_near_last[m] = t - cx_bridge_cyc[m];
+    if (cx_result_open[m]) return;
+    cx_result_open[m] = 1;
+    since = hs_serial[m] - cx_passed_serial[m];
+    if (since > hs_n[m]) since = hs_n[m];
+    for (int k = 0; k < since; k++) begin
+      int i;
+      i = (hs_head[m] + HISTORY - 1 - k) % HISTORY;
+      hs_mask[m][i] &= 32'h00FF_FFCF;
+    end
+    ctx_note(m);
+  endfunction
+
   // guard behind which a read of the late window is compared: 0 closed, 1 open, 2 either
   function automatic int late_guard(int m);
     if (cx_late_until[m] != NEVER) return cx_late_guard[m];
@@ -731,6 +776,7 @@
         if (cx_state[m] == ST_ARMED && data[95]) begin
           if (cx_cmd_pending[m]) unclear($sformatf("context %0d bridges while a command is pending", m));
           cx_smf[m] = int'(data[103:96]);
+          cx_bridge_cyc[m] = cyc;
           set_state(m, ST_BRIDGED);
           ctx_event(m, EV_BRIDGE, cyc);
         end
@@ -770,6 +816,8 @@
       ctx_event(m, EV_REFUSED, cyc);
     end else if (smf_passed(cx_smf[m], so_mfn[m])) begin
       cx_result[m] = 3;
+      cx_passed_cyc[m] = cyc;
+      cx_passed_serial[m] = hs_serial[m];
       set_state(m, ST_FAILED);
       ctx_event(m, EV_MISSED, cyc);
     end else begin
@@ -963,7 +1011,8 @@
                       pair_match, pair_differ);
         ctx_note(m);
       end
-      if (late && pair_differ) late_mismatch(m);
+      if (late && pair_differ)
+        late_compare(m, t, late_guard(m) == 1 && compared == choices && !pair_match && !release_pending(m, t));
     end
   endfunction
 
@@ -1039,6 +1088,7 @@
       bit not_switch;
       bit compare_sure;
       bit compare_maybe;
+      bit passed;
       longint since_align;
       n = POSITIONS * o + position;
       count_at_rest(n, row, t);
@@ -1046,7 +1096,8 @@
       m = int'(tbl[n][11:8]);
       if (m >= moves) continue;
       state = cx_state[m];
-      if (state != ST_BRIDGED && state != ST_ALIGNED && state != ST_VERIFIED) continue;
+      passed = (state == ST_FAILED) && (cx_passed_cyc[m] != NEVER) && (t <= cx_passed_cyc[m] + LAG);
+      if (state != ST_BRIDGED && state != ST_ALIGNED && state != ST_VERIFIED && !passed) continue;
       if (!tbl[n][6]) continue;
       if (in_window(t, tbl_t0[n], tbl_t1[n]) && tbl_prev[n] != tbl[n])
         unclear($sformatf("table entry %0d of context %0d changes while it is read", n, m));
@@ -1080,6 +1131,13 @@
         if (active_blocks[a][127:112] == MARKER && int'(active_blocks[a][111:104]) == cx_smf[m]) is_switch = 1;
         else not_switch = 1;
 
+      // A compare that reaches the context while it is still ARMED decides no
+      // switch. The bridge may be seen up to LAG cycles after it showed.
+      if (t + LAG <= cx_bridge_cyc[m]) begin
+        is_switch = 0;
+        not_switch = 0;
+      end
+
       compare_sure = 0;
       compare_maybe = 0;
       if ((state == ST_ALIGNED || state == ST_VERIFIED) && cx_aligned[m]) begin
@@ -1126,7 +1184,9 @@
 
       if (is_switch && not_switch)
         unclear($sformatf("context %0d switch read of slot %0d holds an open row", m, n));
-      if (is_switch) begin
+      if (is_switch && passed) begin
+        if (t + LAG > cx_bridge_cyc[m]) result_open(m, t);
+      end else if (is_switch) begin
         if (cx_last_change[m] > t - LAG && cx_last_change[m] != cyc)
           unclear($sformatf("context %0d switch read close to its last change", m));
         if (state == ST_VERIFIED) begin
@@ -1610,9 +1670,12 @@
       cx_cmd_t0[m] = start;
       cx_cmd_release[m] = (data[9:8] == 2'd2);
       cx_cmd_adv[m] = adv_total;
-      cx_late_from[m] = (data[9:8] == 2'd1 && cx_state[m] == ST_IDLE) ? start - LAG : NEVER;
+      // A read LAG cycles before the address phase has been judged before the request is worked off.
+      cx_late_from[m] = (data[9:8] == 2'd1 && cx_state[m] == ST_IDLE) ? start - LAG + 1 : NEVER;
       cx_late_until[m] = NEVER;
       cx_late_count[m] = 0;
+      cx_late_rows[m] = 0;
+      cx_late_row_cyc[m] = -NEVER;
     end
   endfunction
 
@@ -1763,6 +1826,10 @@
       cx_late_guard[m] = late_guard(m);
       cx_late_until[m] = cyc;
       cx_arm_serial[m] = hs_serial[m];
+      cx_bridge_cyc[m] = NEVER;
+      cx_passed_cyc[m] = NEVER;
+      cx_result_open[m] = 0;
+      cx_near_reads[m] = 0;
       cx_aligned[m] = 0;
       so_valid[m] = 0;
       sn_valid[m] = 0;
@@ -1843,6 +1910,16 @@
                  value[31:16] >= hs_count_lo[m][i][31:16] && value[31:16] <= hs_count_hi[m][i][31:16]) ok = 1;
       end
     end
+    if (ok && !count_word && cx_result_open[m] && (value[2:0] == 3'(ST_FAILED) || value[2:0] == 3'(ST_IDLE))) begin
+      if (value[5:4] < 2'd2) begin
+        fail($sformatf("CTX_STATUS[%0d] reads %h, expected result 2 or 3", m, value));
+      end else begin
+        cx_result[m] = int'(value[5:4]);
+        cx_result_open[m] = 0;
+        ctx_note(m);
+        if ((value & ctx_status_mask(m)) != (ctx_status_word(m) & ctx_status_mask(m))) ok = 0;
+      end
+    end
     if (!ok) begin
       if (!count_word)
         fail($sformatf("CTX_STATUS[%0d] reads %h, expected %h under mask %h", m, value,
diff -ruN a/tb/defrag_tb.sv b/tb/defrag_tb.sv
--- a/tb/defrag_tb.sv	2026-12-25 05:31:11.000365402 +0000
+++ b/tb/defrag_tb.sv	2026-12-25 05:31:11.004985700 +0000
@@ -706,6 +706,7 @@
   task automatic expect_outcome(int i);
     int m;
     m = mv_ctx[i];
+    if (u_model.cx_result_open[m]) fail($sformatf("move %0d result 2 or 3 never read back", i));
     if (u_model.cx_state[m] != mv_expect_state[i] ||
         (mv_expect_state[i] == ST_FAILED && u_model.cx_result[m] != mv_expect_result[i]))
       fail($sformatf("move %0d ends in state %0d result %0d, scenario meant %0d result %0d", i,
@@ -2234,6 +2235,14 @@
     $display("INFO context %0d %s: MATCHED %0d MISMATCHES %0d", ra_ctx, when, value[15:0], value[31:16]);
   endtask
 
+  // CTX_COUNT is judged by the model, and with held set MISMATCHES must also
+  // read 0. Release 2.3 does not hold it, so a run that sets held stays pending.
+  task automatic rearm_held_count(input bit held, input string state, output logic [31:0] value);
+    reg_read(A_CTX + 12'(16 * ra_ctx + 8), value);
+    if (held && value[31:16] != 16'd0)
+      fail($sformatf("context %0d: MISMATCHES reads %0d in %s, expected 0 from the ARM on", ra_ctx, value[31:16], state));
+  endtask
+
   // The model's counters against what the scenario meant.
   function automatic void rearm_intent(string when, bit matched, bit mismatched);
     int m;
@@ -2305,13 +2314,15 @@
   // after the alignment and fails the move, which counts on in FAILED.
   // With differ_at_arm the copies differ from 20 rows before the ARM instead,
   // so the reads in flight at the ARM are mismatches that may still reach
-  // MISMATCHES in ARMED, and MATCHED must read 0.
-  task automatic rearm_again(int count, bit differ_at_arm);
+  // MISMATCHES in ARMED, and MATCHED must read 0. With held, MISMATCHES must
+  // read 0 as well, in ARMED, BRIDGED and ALIGNED up to the compare start.
+  task automatic rearm_again(int count, bit differ_at_arm, bit held);
     longint arm_at;
     longint align_label;
     longint differ_label;
     int verified;
     int mismatches;
+    int window;
     logic [31:0] value;
     reg_write(A_VERIFY, 32'(count));
     reg_check(A_VERIFY);
@@ -2337,9 +2348,15 @@
     if (!differ_at_arm) rearm_differ(align_label - 10, 64'h7FFF_FFFF_FFFF);
     wait_cycles(14);
     if (differ_at_arm) begin
-      if (u_model.cx_late_count[ra_ctx] == 0) fail("scenario meant differing reads in flight at the ARM");
-      reg_read(A_CTX + 12'(16 * ra_ctx + 8), value);
-      $display("INFO context %0d in ARMED after %0d differing reads close to the ARM: MATCHED %0d MISMATCHES %0d",
+      // Whichever cycle of the access carries the ARM out, a differing compare
+      // of a read made before it reaches the context in that very cycle.
+      window = u_model.cx_late_until[ra_ctx] - u_model.cx_late_from[ra_ctx] + 1;
+      $display("INFO context %0d: %0d of the %0d reads from %0d cycles before the ARM's address phase to its completion differ behind the open guard",
+               ra_ctx, u_model.cx_late_rows[ra_ctx], window, u_model.cx_cmd_t0[ra_ctx] - u_model.cx_late_from[ra_ctx]);
+      if (u_model.cx_late_rows[ra_ctx] != window)
+        fail("scenario meant a differing compare in every cycle in which the ARM may be carried out");
+      rearm_held_count(held, "ARMED", value);
+      $display("INFO context %0d in ARMED after %0d differing compares close to the ARM: MATCHED %0d MISMATCHES %0d",
                ra_ctx, u_model.cx_late_count[ra_ctx], value[15:0], value[31:16]);
     end else begin
       reg_check(A_CTX + 12'(16 * ra_ctx + 8));
@@ -2347,13 +2364,13 @@
     if (u_model.cx_state[ra_ctx] != ST_ARMED) fail("scenario meant to read CTX_COUNT in ARMED");
     reg_check(A_CTX + 12'(16 * ra_ctx + 4));
     wait_reach(0, ST_BRIDGED, 4000);
-    reg_check(A_CTX + 12'(16 * ra_ctx + 8));
+    rearm_held_count(held, "BRIDGED", value);
     if (u_model.cx_state[ra_ctx] != ST_BRIDGED) fail("scenario meant to read CTX_COUNT in BRIDGED");
     reg_check(A_CTX + 12'(16 * ra_ctx + 4));
     wait_reach(0, ST_ALIGNED, 4000);
     while (u_model.adv_total - u_model.cx_align_index[ra_ctx] < GUARD - 20) begin
       reg_check(A_CTX + 12'(16 * ra_ctx + 4));
-      reg_check(A_CTX + 12'(16 * ra_ctx + 8));
+      rearm_held_count(held, "ALIGNED", value);
     end
     wait_rows(GUARD);
     check_move(0);
@@ -2378,7 +2395,7 @@
     check_move(0);
   endtask
 
-  task automatic test_rearm();
+  task automatic rearm_setup();
     boot(RA_DELAY, 0);
     ra_ctx = moves - 1;
     mv_ctx[0] = ra_ctx;
@@ -2392,43 +2409,72 @@
     setup_traffic(64'd163840 + 900, 0, 0, 0, 0);
     wait_rows(300);
     rearm_first();
+  endtask
+
+  task automatic test_rearm();
+    rearm_setup();
     rearm_idle(2);
-    rearm_again(1, 0);
+    rearm_again(1, 0, 0);
     rearm_idle(4);
-    rearm_again(4, 0);
+    rearm_again(4, 0, 0);
     rearm_idle(4);
-    rearm_again(1, 1);
+    rearm_again(1, 1, 0);
+    wait_rows(ROWS);
+    check_events();
+  endtask
+
+  // MISMATCHES HELD FROM ARM
+  // The life after the first is armed while every read differs on four owned
+  // entries behind the open guard of the first, so compares of reads made
+  // before the ARM reach the context in the ARM cycle and in ARMED.
+  task automatic test_armmismatch();
+    rearm_setup();
+    rearm_idle(4);
+    rearm_again(1, 1, 1);
     wait_rows(ROWS);
     check_events();
   endtask
 
   // BRIDGE CYCLE
-  // A 20-slot client on lane 0 moves to lane 1 with delta +60 at D = 66, its
-  // ordinal 0 on position 17. The new copy's first overhead block with BRG = 1
-  // (label 163857, MFN 0) arrives when the pointer reads label 163850, so owned
-  // overhead blocks with MFN 0 are read from ten cycles before the bridge to
-  // nine after it. The switch multiframe is 5.
-  task automatic test_bridgecycle();
+  // A client on lane 0 moves to lane 1 with delta +60 at D = 66, its ordinal 0
+  // on position 17. The new copy's first overhead block with BRG = 1 (label
+  // 163857, MFN 0) arrives when the pointer reads label 163850, so an owned
+  // overhead block with MFN 0 on position p is read p - 10 cycles after the
+  // bridge shows. The 20-slot client has one on every position, from ten
+  // cycles before the bridge to nine after it. The two-slot client has its
+  // ordinal 1 on position 9, read in the cycle before the bridge shows, and
+  // its own ordinal 0 read seven cycles after it.
+  localparam int BC_CTX = 3;
+  localparam int BC_CLIENT = 7;
+
+  task automatic bridge_cycle(int slots, int smf, int state, int result);
+    int ordinal_of [POSITIONS];
     longint label;
     boot(66, 0);
-    mv_ctx[0] = 3;
-    mv_client[0] = 7;
+    mv_ctx[0] = BC_CTX;
+    mv_client[0] = BC_CLIENT;
     mv_old_offset[0] = 0;
     mv_delta[0] = 60;
     mv_verify_at[0] = 0;
-    mv_expect_state[0] = ST_SWITCHED;
-    mv_expect_result[0] = 0;
+    mv_expect_state[0] = state;
+    mv_expect_result[0] = result;
+    for (int p = 0; p < POSITIONS; p++) ordinal_of[p] = (slots == POSITIONS) ? (p + 3) % POSITIONS : -1;
+    if (slots != POSITIONS) begin
+      ordinal_of[17] = 0;
+      ordinal_of[9] = 1;
+    end
     for (int p = 0; p < POSITIONS; p++) begin
+      if (ordinal_of[p] < 0) continue;
       reserved[POSITIONS + p] = 1;
-      place(7, 0, p, (p + 3) % POSITIONS, 0);
-      cfg_smap[POSITIONS + p] = {7'd7, 7'((p + 3) % POSITIONS)};
+      place(BC_CLIENT, 0, p, ordinal_of[p], 0);
+      cfg_smap[POSITIONS + p] = {7'(BC_CLIENT), 7'(ordinal_of[p])};
     end
-    fill_bystanders(2, 0);
-    fill_bystanders(3, 0);
+    for (int l = 0; l < LANES; l++) fill_bystanders(l, 0);
     setup_traffic(64'd163840 - 1000, 0, 0, 0, 0);
     wait_rows(300);
     for (int p = 0; p < POSITIONS; p++) begin
-      cfg_table[p] = table_word(0, 1, 1, 1, mv_ctx[0], 1);
+      if (ordinal_of[p] < 0) continue;
+      cfg_table[p] = table_word(0, 1, 1, 1, BC_CTX, 1);
       reg_write(A_TABLE + 12'(4 * p), {19'h0, cfg_table[p]});
     end
     move_arm(0);
@@ -2436,22 +2482,49 @@
     label = 64'd163840;
     if (lane0_phase() > label) fail("set-up took too long for the bridge at multiframe 0");
     for (int p = 0; p < POSITIONS; p++)
-      u_demapper.assign_slot_at(POSITIONS + p, 7, (p + 3) % POSITIONS, 60, 0, label);
-    u_demapper.set_bridge(7, label, 64'h7FFF_FFFF_FFFF, 5);
+      if (ordinal_of[p] >= 0) u_demapper.assign_slot_at(POSITIONS + p, BC_CLIENT, ordinal_of[p], 60, 0, label);
+    u_demapper.set_bridge(BC_CLIENT, label, 64'h7FFF_FFFF_FFFF, smf);
     wait_reach(0, ST_BRIDGED, 4000);
-    $display("INFO bridge seen with the read pointer at %0d, MFN 0 overhead read from 0 to 19", u_model.pointer);
+    $display("INFO bridge seen with the read pointer at %0d, switch multiframe %0d", u_model.pointer, smf);
+    if (state == ST_FAILED) wait_reach(0, ST_FAILED, 4000);
     settle();
     check_move(0);
     check_events();
-    if (u_model.cx_mfn[mv_ctx[0]] != 0 || u_model.cx_smf[mv_ctx[0]] != 5)
-      fail("scenario meant the move to align at MFN 0 with switch multiframe 5");
-    wait_reach(0, ST_SWITCHED, 4000);
-    settle();
-    check_move(0);
+    if (u_model.sn_mfn[BC_CTX] != 0 || u_model.cx_smf[BC_CTX] != smf)
+      fail($sformatf("scenario meant the move to be bridged at MFN 0 with switch multiframe %0d", smf));
+    if (state == ST_SWITCHED) begin
+      if (u_model.cx_mfn[BC_CTX] != 0) fail("scenario meant the move to align at MFN 0");
+      wait_reach(0, ST_SWITCHED, 4000);
+      settle();
+      check_move(0);
+    end else begin
+      if (u_model.cx_near_reads[BC_CTX] == 0)
+        fail("scenario meant owned reads of the switch multiframe close to the bridge");
+      $display("INFO %0d owned reads of the switch multiframe from %0d to %0d cycles after the bridge showed, result %0d read back",
+               u_model.cx_near_reads[BC_CTX], u_model.cx_near_first[BC_CTX], u_model.cx_near_last[BC_CTX],
+               u_model.cx_result[BC_CTX]);
+    end
     expect_outcome(0);
     check_events();
   endtask
 
+  // Switch multiframe 5: the move aligns, verifies and switches.
+  task automatic test_bridgecycle();
+    bridge_cycle(POSITIONS, 5, ST_SWITCHED, 0);
+  endtask
+
+  // Switch multiframe 0: the first owned MFN 0 read after the bridge cycle
+  // fails the move in BRIDGED, before the alignment.
+  task automatic test_bridgelate();
+    bridge_cycle(POSITIONS, 0, ST_FAILED, 2);
+  endtask
+
+  // Switch multiframe 0 on the two-slot client: the read in the bridge cycle
+  // decides nothing, and the alignment finds the switch passed.
+  task automatic test_bridgepassed();
+    bridge_cycle(2, 0, ST_FAILED, 3);
+  endtask
+
   // REGISTER PATTERNS
   // Every table entry, write offset and map word is written with a pattern
   // and read back, then with the pattern inverted, so each bit of each entry
@@ -2790,7 +2863,10 @@
       "regs": test_regs();
       "contexts": test_contexts();
       "rearm": test_rearm();
+      "armmismatch": test_armmismatch();
       "bridgecycle": test_bridgecycle();
+      "bridgelate": test_bridgelate();
+      "bridgepassed": test_bridgepassed();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2835,13 +2911,21 @@
     $display("INFO test %s seed %0d core period %0.3f ns", test, seed, period_ns);
     run_test(test);
 
-    // A second test in the same run starts from both resets with the lanes idle.
+    // Each further test in the same run starts from both resets with the lanes idle.
     if ($value$plusargs("then=%s", next)) begin
-      u_demapper.set_running(0);
-      u_demapper.set_gaps(0, 0, 0, 0);
-      wait_cycles(40);
-      $display("INFO test %s follows", next);
-      run_test(next);
+      while (next.len() > 0) begin
+        string name;
+        int comma;
+        comma = 0;
+        while (comma < next.len() && next[comma] != ",") comma++;
+        name = next.substr(0, comma - 1);
+        next = (comma < next.len()) ? next.substr(comma + 1, next.len() - 1) : "";
+        u_demapper.set_running(0);
+        u_demapper.set_gaps(0, 0, 0, 0);
+        wait_cycles(40);
+        $display("INFO test %s follows", name);
+        run_test(name);
+      end
     end
     wait_cycles(40);
     finish_run();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt	2026-12-25 05:31:11.000574453 +0000
+++ b/tb/runs.txt	2026-12-25 05:31:11.004928153 +0000
@@ -6,7 +6,7 @@
 +test=mapwrite
 +test=corereset
 +test=hostreset
-+test=failing
++test=failing +then=bridgecycle,bridgelate,bridgepassed
 +test=jump
 +test=regs
 +test=contexts +then=rearm
diff -ruN a/tb/runs_pending.txt b/tb/runs_pending.txt
--- a/tb/runs_pending.txt	2026-12-25 05:31:11.000730065 +0000
+++ b/tb/runs_pending.txt	2026-12-25 05:31:11.005097830 +0000
@@ -1 +1 @@
-+test=bridgecycle
++test=armmismatch
