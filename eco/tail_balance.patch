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
@@ -614,14 +622,61 @@
     end
   end
 
+  // Balance the tail of a fragmented segment
+  // The balance acts on the values behind the planner's enable, which the
+  // base netlist already holds, and keeps its own hierarchy in synthesis so
+  // that the ECO copies only its cells. It decides from the bytes before the
+  // fragment, which are registered for a later fragment, and not from the
+  // bytes left behind it, which the planner computes last.
+  (* keep *) logic [13:0] frag_left_load;
+  (* keep *) logic [12:0] frag_offset_load;
+  (* keep *) logic [13:0] payload_load;
+  (* keep *) logic [13:0] outer_payload_load;
+  logic [13:0]            new_outer;
+  logic [13:0]            frag_left_d;
+  logic [12:0]            frag_offset_d;
+  logic [13:0]            payload_d;
+  logic [13:0]            outer_payload_d;
+
+  assign frag_left_load     = advance_pkt ? frag_left_next : frag_left;
+  assign frag_offset_load   = advance_pkt ? frag_offset_next : frag_offset;
+  assign payload_load       = advance_pkt ? payload_next : pkt_payload;
+  assign outer_payload_load = advance_pkt ? outer_payload_next : pkt_outer_payload;
+  assign new_outer          = cut_outer[from];
+
+  tso_tail_balance u_tail (
+    .clk                (clk),
+    .enable             (frag_bal),
+    .advance            (advance_pkt),
+    .next_fragment      (next_fragment),
+    .new_fragments      (new_segment & new_frag),
+    .frag_left          (frag_left),
+    .new_outer          (new_outer),
+    .frag_size          (frag_size),
+    .inner_bytes        (inner_bytes),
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
@@ -629,8 +684,6 @@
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
@@ -0,0 +1,75 @@
+// Fragment tail balance
+module tso_tail_balance (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        advance,
+  input  logic        next_fragment,
+  input  logic        new_fragments,
+  input  logic [13:0] frag_left,
+  input  logic [13:0] new_outer,
+  input  logic [13:0] frag_size,
+  input  logic [6:0]  inner_bytes,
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
+  // Take the outer bytes from this fragment on
+  // A later fragment finds them in frag_left, fragment 0 in the segment's
+  // outer payload.
+  logic [13:0] from_here;
+
+  assign from_here = next_fragment ? frag_left : new_outer;
+
+  // Find F < X < F + 64 without a subtraction
+  // F is whole granules, so X - F is below 64 exactly when the bits above 5
+  // match, or X is one 64-byte block ahead and its granules below F's.
+  logic [8:0] size_block_next;
+  logic       same_block;
+  logic       next_block;
+  logic       above_size;
+  logic       below_size;
+  logic       short;
+  logic       cut;
+
+  assign size_block_next = {1'b0, frag_size[13:6]} + 9'd1;
+  assign same_block      = from_here[13:6] == frag_size[13:6];
+  assign next_block      = {1'b0, from_here[13:6]} == size_block_next;
+  assign above_size      = (from_here[5:3] > frag_size[5:3]) | ((from_here[5:3] == frag_size[5:3]) & (from_here[2:0] != 3'd0));
+  assign below_size      = from_here[5:3] < frag_size[5:3];
+  assign short           = (same_block & above_size) | (next_block & below_size);
+  assign cut             = enable & advance & short & (next_fragment | new_fragments);
+
+  // Size the fragment to leave 64 bytes and the odd ones behind it
+  // It carries (X & ~7) - 64 bytes of outer payload, and fragment 0 its inner
+  // headers on top. The low three bits of every length are the planner's.
+  logic [10:0] granules;
+  logic [4:0]  inner_granules;
+  logic [10:0] payload_granules;
+
+  assign granules         = {from_here[13:6] - 8'd1, from_here[5:3]};
+  assign inner_granules   = {1'b0, inner_bytes[6:3]} + {4'd0, inner_bytes[2:0] != 3'd0};
+  assign payload_granules = granules - (next_fragment ? 11'd0 : {6'd0, inner_granules});
+
+  // Keep the last fragment's offset from fragment 0 on
+  // That offset is (D & ~7) / 8 - 8 for a segment of D outer bytes, so a later
+  // fragment selects it from a register instead of adding its own.
+  logic [10:0] last_offset;
+  logic [10:0] last_offset_next;
+
+  assign last_offset_next = next_fragment ? last_offset : granules;
+
+  always_ff @(posedge clk)
+    last_offset <= last_offset_next;
+
+  assign frag_left_d     = cut ? {frag_left_load[13:7], 4'b1000, frag_left_load[2:0]} : frag_left_load;
+  assign frag_offset_d   = cut ? {2'd0, last_offset_next} : frag_offset_load;
+  assign payload_d       = cut ? {payload_granules, payload_load[2:0]} : payload_load;
+  assign outer_payload_d = cut ? {granules, outer_payload_load[2:0]} : outer_payload_load;
+
+endmodule
