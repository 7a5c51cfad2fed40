Tail-balanced fragmentation, applied to a copy of the base RTL

--- a/rtl/tso_cutter.sv
+++ b/rtl/tso_cutter.sv
@@ -96,6 +96,7 @@
 
   // CUT_CFG and the last stage of the read-data mux
   logic frag_en;
+  logic frag_bal;
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -106,6 +107,13 @@
 
   always_ff @(posedge clk) begin
     if (rst)
+      frag_bal <= 1'b0;
+    else if (cut_cfg_write)
+      frag_bal <= cut_cfg_wdata[1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst)
       acc_done <= 1'b0;
     else
       acc_done <= rd_pre_valid;
@@ -113,7 +121,7 @@
 
   always_ff @(posedge clk) begin
     if (rd_pre_valid)
-      acc_rdata <= rd_pre_cut ? {31'd0, frag_en} : rd_pre_data;
+      acc_rdata <= rd_pre_cut ? {30'd0, frag_bal, frag_en} : rd_pre_data;
   end
 
   // Input loop over the completion beats
@@ -614,14 +622,54 @@
     end
   end
 
+  // Balance the tail of a fragmented segment
+  // The balance acts on the values behind the planner's enable, which the
+  // base netlist already holds, and keeps its own hierarchy in synthesis so
+  // that the ECO copies only its cells.
+  (* keep *) logic [13:0] frag_left_load;
+  (* keep *) logic [12:0] frag_offset_load;
+  (* keep *) logic [13:0] payload_load;
+  (* keep *) logic [13:0] outer_payload_load;
+  (* keep *) logic        mf_load;
+  logic [13:0]            frag_left_d;
+  logic [12:0]            frag_offset_d;
+  logic [13:0]            payload_d;
+  logic [13:0]            outer_payload_d;
+
+  assign frag_left_load     = advance_pkt ? frag_left_next : frag_left;
+  assign frag_offset_load   = advance_pkt ? frag_offset_next : frag_offset;
+  assign payload_load       = advance_pkt ? payload_next : pkt_payload;
+  assign outer_payload_load = advance_pkt ? outer_payload_next : pkt_outer_payload;
+  assign mf_load            = advance_pkt ? mf_next : pkt_mf;
+
+  tso_tail_balance u_tail (
+    .enable             (frag_bal),
+    .advance            (advance_pkt),
+    .held_next          (held_next),
+    .mf_load            (mf_load),
+    .frag_left_load     (frag_left_load),
+    .frag_offset_load   (frag_offset_load),
+    .payload_load       (payload_load),
+    .outer_payload_load (outer_payload_load),
+    .frag_left_d        (frag_left_d),
+    .frag_offset_d      (frag_offset_d),
+    .payload_d          (payload_d),
+    .outer_payload_d    (outer_payload_d)
+  );
+
+  always_ff @(posedge clk) begin
+    frag_left         <= frag_left_d;
+    frag_offset       <= frag_offset_d;
+    pkt_payload       <= payload_d;
+    pkt_outer_payload <= outer_payload_d;
+  end
+
   always_ff @(posedge clk) begin
     if (advance_pkt) begin
       payload_left      <= payload_left_next;
       cur_seg_len       <= cur_seg_len_next;
       cur_seg_job_first <= cur_seg_job_first_next;
       cur_seg_job_last  <= cur_seg_job_last_next;
-      frag_left         <= frag_left_next;
-      frag_offset       <= frag_offset_next;
       pkt_seg_first     <= seg_first_next;
       pkt_frag0         <= frag0_next;
       pkt_seg_len       <= seg_len_next;
@@ -629,8 +677,6 @@
       pkt_seg_job_last  <= seg_job_last_next;
       pkt_frag_off      <= frag_off_next;
       pkt_hdr_bytes     <= hdr_bytes_next;
-      pkt_payload       <= payload_next;
-      pkt_outer_payload <= outer_payload_next;
       pkt_mf            <= mf_next;
       pkt_seg_last      <= seg_last_next;
       pkt_job_last      <= job_last_next_pkt;
--- /dev/null
+++ b/rtl/tso_tail_balance.sv
@@ -0,0 +1,33 @@
+// Fragment tail balance
+module tso_tail_balance (
+  input  logic        enable,
+  input  logic        advance,
+  input  logic        held_next,
+  input  logic        mf_load,
+  input  logic [13:0] frag_left_load,
+  input  logic [12:0] frag_offset_load,
+  input  logic [13:0] payload_load,
+  input  logic [13:0] outer_payload_load,
+  output logic [13:0] frag_left_d,
+  output logic [12:0] frag_offset_d,
+  output logic [13:0] payload_d,
+  output logic [13:0] outer_payload_d
+);
+
+  logic        cut;
+  logic [3:0]  granules;
+  logic [13:0] bytes_moved;
+
+  // Cut a fragment with more to follow and fewer than 64 bytes behind it
+  // The last fragment then gets 8 - floor(r / 8) granules of it, so that it
+  // carries 64 bytes and the remainder's odd bytes.
+  assign cut         = enable & advance & held_next & mf_load & (frag_left_load[13:6] == 8'd0);
+  assign granules    = 4'd8 - {1'b0, frag_left_load[5:3]};
+  assign bytes_moved = {7'd0, granules, 3'd0};
+
+  assign frag_left_d     = cut ? 14'd64 | {11'd0, frag_left_load[2:0]} : frag_left_load;
+  assign frag_offset_d   = cut ? frag_offset_load - {9'd0, granules} : frag_offset_load;
+  assign payload_d       = cut ? payload_load - bytes_moved : payload_load;
+  assign outer_payload_d = cut ? outer_payload_load - bytes_moved : outer_payload_load;
+
+endmodule
