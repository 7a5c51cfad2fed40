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
@@ -614,14 +622,26 @@
     end
   end
 
+  // Balance the tail of a fragmented segment
+  // A fragment with more to follow and fewer than 64 bytes behind it gives
+  // the last fragment 8 - floor(r / 8) granules of its own, so that the last
+  // one carries 64 bytes plus the remainder's odd bytes.
+  logic        bal_cut;
+  logic [3:0]  bal_granules;
+  logic [13:0] bal_bytes;
+
+  assign bal_cut      = frag_bal & held_next & mf_next & (frag_left_next[13:6] == 8'd0);
+  assign bal_granules = 4'd8 - {1'b0, frag_left_next[5:3]};
+  assign bal_bytes    = {7'd0, bal_granules, 3'd0};
+
   always_ff @(posedge clk) begin
     if (advance_pkt) begin
       payload_left      <= payload_left_next;
       cur_seg_len       <= cur_seg_len_next;
       cur_seg_job_first <= cur_seg_job_first_next;
       cur_seg_job_last  <= cur_seg_job_last_next;
-      frag_left         <= frag_left_next;
-      frag_offset       <= frag_offset_next;
+      frag_left         <= bal_cut ? 14'd64 | {11'd0, frag_left_next[2:0]} : frag_left_next;
+      frag_offset       <= bal_cut ? frag_offset_next - {9'd0, bal_granules} : frag_offset_next;
       pkt_seg_first     <= seg_first_next;
       pkt_frag0         <= frag0_next;
       pkt_seg_len       <= seg_len_next;
@@ -629,8 +649,8 @@
       pkt_seg_job_last  <= seg_job_last_next;
       pkt_frag_off      <= frag_off_next;
       pkt_hdr_bytes     <= hdr_bytes_next;
-      pkt_payload       <= payload_next;
-      pkt_outer_payload <= outer_payload_next;
+      pkt_payload       <= bal_cut ? payload_next - bal_bytes : payload_next;
+      pkt_outer_payload <= bal_cut ? outer_payload_next - bal_bytes : outer_payload_next;
       pkt_mf            <= mf_next;
       pkt_seg_last      <= seg_last_next;
       pkt_job_last      <= job_last_next_pkt;
