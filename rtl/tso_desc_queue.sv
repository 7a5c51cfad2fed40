// Descriptor queue
module tso_desc_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,
  input  logic         cfg_enable,

  input  logic         dma_desc_valid,
  input  logic [127:0] dma_desc_data,
  output logic         dma_desc_ready,

  // read requester
  output logic         rq_valid,
  output logic [43:0]  rq_addr,
  output logic [15:0]  rq_length,
  input  logic         rq_next,

  // input loop of the cutter, with the job in flight and the one behind it
  output logic         in_valid,
  output logic [15:0]  in_length,
  output logic [13:0]  in_mss,
  output logic         in_next_valid,
  output logic [15:0]  in_next_length,
  output logic [13:0]  in_next_mss,
  input  logic         in_next,

  // header builder, with the job being planned and the one behind it
  output logic         job_valid,
  output logic [3:0]   job_template,
  output logic [15:0]  job_length,
  output logic [31:0]  job_seq,
  output logic [15:0]  job_ip_id,
  output logic [13:0]  job_mss,
  output logic         job_next_valid,
  output logic [3:0]   job_next_template,
  output logic [15:0]  job_next_length,
  output logic [13:0]  job_next_mss,
  output logic [15:0]  cut_length,
  output logic [13:0]  cut_mss,
  input  logic         job_next,

  // header builder, the descriptor taken in the cycle before
  output logic         arrive_valid,
  output logic [3:0]   arrive_template,

  // header builder, its last template compared with each of the three above
  input  logic [3:0]   last_template,
  output logic         job_same,
  output logic         job_next_same,
  output logic         arrive_same,

  output logic [2:0]   count
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0][125:0] entry;
  logic [2:0]   head;
  logic [2:0]   tail;
  logic         taken;
  logic [2:0]   write_ptr;
  logic [2:0]   rq_ptr;
  logic [2:0]   in_ptr;
  logic [2:0]   job_ptr;
  logic         release_head;
  logic [2:0]   head_next;
  logic [2:0]   tail_next;
  logic [2:0]   held_next;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;

  // Read MSS and length into their ranges
  // The input loop places at most one segment end in a beat besides the
  // job's end, and the beat loop and the writer are sized for a segment of
  // 16,256 bytes, so every reader takes the same MSS of 64 to 16,256. A
  // length of 0 is read as 1, so that the job has a beat to end on.
  function automatic logic [13:0] legal_mss(input logic [13:0] mss);
    if (mss < 14'd64)
      legal_mss = 14'd64;
    else if (mss > 14'd16256)
      legal_mss = 14'd16256;
    else
      legal_mss = mss;
  endfunction

  function automatic logic [15:0] legal_length(input logic [15:0] length);
    legal_length = (length == 16'd0) ? 16'd1 : length;
  endfunction

  // Fill the entry behind the one taken last cycle
  // The port data goes straight into the entry flops. The entry loads in every
  // cycle that ready is high, and becomes part of the queue only when the
  // registered valid says a descriptor was taken.
  assign write_ptr = tail + {2'b00, taken};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = dma_desc_ready & (write_ptr[1:0] == i[1:0]);

    tso_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [125:0] data;

    always_ff @(posedge entry_clk[i])
      data <= dma_desc_data[125:0];

    assign entry[i] = {legal_mss(data[125:112]), data[111:64], legal_length(data[63:48]), data[47:0]};
  end

  always_ff @(posedge clk) begin
    if (rst || port_hold)
      taken <= 1'b0;
    else
      taken <= dma_desc_valid & dma_desc_ready;
  end

  // Copy the template number of the descriptor being taken for the header builder
  // The builder starts the template fetch from this copy a cycle before the
  // entry reaches its ports, with taken as the valid.
  logic [3:0] taken_template;

  always_ff @(posedge clk) begin
    if (dma_desc_ready)
      taken_template <= dma_desc_data[47:44];
  end

  assign arrive_valid    = taken;
  assign arrive_template = taken_template;

  // Compare the template being taken with the builder's last template, for the builder's next cycle
  // The builder compares only while it prepares no job, and its last
  // template then holds the value of the cycle before.
  logic taken_same;

  always_ff @(posedge clk) begin
    if (dma_desc_ready)
      taken_same <= dma_desc_data[47:44] == last_template;
  end

  assign arrive_same = taken_same;

  // Release the oldest entry once every reader has passed it
  assign release_head = (head != tail) && (rq_ptr != head) && (in_ptr != head) && (job_ptr != head);
  assign head_next = head + {2'b00, release_head};
  assign tail_next = tail + {2'b00, taken};

  // Offer ready only when one more descriptor fits behind any that may be in flight
  // The descriptor of this cycle is not known yet, so it is counted as taken
  // whenever ready is high.
  assign held_next = tail_next - head_next + {2'b00, dma_desc_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || port_hold)
      dma_desc_ready <= 1'b0;
    else
      dma_desc_ready <= cfg_enable && (held_next < 3'd4);
  end

  // Advance each reader
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_ptr  <= '0;
      in_ptr  <= '0;
      job_ptr <= '0;
    end else begin
      if (rq_next)
        rq_ptr <= rq_ptr + 3'd1;
      if (in_next)
        in_ptr <= in_ptr + 3'd1;
      if (job_next)
        job_ptr <= job_ptr + 3'd1;
    end
  end

  // Read ports
  // An entry holds addr (43:0), template (47:44), length (63:48), seq (95:64),
  // ip_id (111:96) and mss (125:112).
  logic [2:0]   in_ptr_next;
  logic [2:0]   job_ptr_next;

  assign in_ptr_next  = in_ptr + 3'd1;
  assign job_ptr_next = job_ptr + 3'd1;


  // Register the input loop's two entries from the pointer it will have next cycle, as for the requester
  logic [2:0]              in_ptr_second;
  (* keep *) logic [59:0]  in_entries_stay;
  (* keep *) logic [59:0]  in_entries_step;
  logic [59:0]             in_entries_q;

  assign in_ptr_second   = in_ptr + 3'd2;
  assign in_entries_stay = {entry[in_ptr_next[1:0]][125:112], entry[in_ptr_next[1:0]][63:48],
                            entry[in_ptr[1:0]][125:112], entry[in_ptr[1:0]][63:48]};
  assign in_entries_step = {entry[in_ptr_second[1:0]][125:112], entry[in_ptr_second[1:0]][63:48],
                            entry[in_ptr_next[1:0]][125:112], entry[in_ptr_next[1:0]][63:48]};

  always_ff @(posedge clk)
    in_entries_q <= in_next ? in_entries_step : in_entries_stay;

  assign rq_valid  = rq_ptr != tail;

  assign in_valid       = in_ptr != tail;
  assign in_length      = in_entries_q[15:0];
  assign in_mss         = in_entries_q[29:16];
  assign in_next_valid  = in_valid && (in_ptr_next != tail);
  assign in_next_length = in_entries_q[45:30];
  assign in_next_mss    = in_entries_q[59:46];

  // Register the requester's entry from the pointer it will have next cycle
  // An entry at or behind the tail is never written while the pointer can
  // reach it, so the copy always equals the entry that rq_valid offers. This
  // keeps the pointer's select out of the page increment and the port stage.
  logic [2:0]              rq_ptr_next;
  (* keep *) logic [59:0]  rq_entry_stay;
  (* keep *) logic [59:0]  rq_entry_step;
  logic [59:0]             rq_entry_q;

  assign rq_ptr_next   = rq_ptr + 3'd1;
  assign rq_entry_stay = {entry[rq_ptr[1:0]][63:48], entry[rq_ptr[1:0]][43:0]};
  assign rq_entry_step = {entry[rq_ptr_next[1:0]][63:48], entry[rq_ptr_next[1:0]][43:0]};

  always_ff @(posedge clk)
    rq_entry_q <= rq_next ? rq_entry_step : rq_entry_stay;

  assign rq_addr   = rq_entry_q[43:0];
  assign rq_length = rq_entry_q[59:44];

  // Register the builder's ports from the pointer they will have next cycle
  // An entry written this cycle becomes visible one cycle later, as its
  // valid does. Both candidate entries are read from the registered pointer
  // and kept as nets, so that job_next, which comes late from the header
  // builder, drives only the last mux before the flops.
  logic [2:0]               job_ptr_second;
  (* keep *) logic [125:44] job_entry_stay;
  (* keep *) logic [125:44] job_entry_step;
  (* keep *) logic [33:0]   job_after_stay;
  (* keep *) logic [33:0]   job_after_step;
  logic [125:44]            job_entry_q;
  logic [33:0]              job_after_q;

  assign job_ptr_second = job_ptr + 3'd2;
  assign job_entry_stay = entry[job_ptr[1:0]][125:44];
  assign job_entry_step = entry[job_ptr_next[1:0]][125:44];

  // Keep template, length and MSS of the job behind it the same way
  assign job_after_stay = {job_entry_step[125:112], job_entry_step[63:48], job_entry_step[47:44]};
  assign job_after_step = {entry[job_ptr_second[1:0]][125:112], entry[job_ptr_second[1:0]][63:48],
                           entry[job_ptr_second[1:0]][47:44]};

  always_ff @(posedge clk) begin
    job_entry_q <= job_next ? job_entry_step : job_entry_stay;
    job_after_q <= job_next ? job_after_step : job_after_stay;
  end

  // Compare both jobs' templates with the builder's last template the same way
  (* keep *) logic [1:0] same_stay;
  (* keep *) logic [1:0] same_step;
  logic [1:0]            same_q;

  assign same_stay = {job_after_stay[3:0] == last_template, job_entry_stay[47:44] == last_template};
  assign same_step = {job_after_step[3:0] == last_template, job_entry_step[47:44] == last_template};

  always_ff @(posedge clk)
    same_q <= job_next ? same_step : same_stay;

  assign job_same      = same_q[0];
  assign job_next_same = same_q[1];

  // Copy the job's length and MSS for the cutter
  // The planner's segment sums start from them, so the copy is placed by its
  // own loads instead of sharing a flop with the header builder's.
  logic [29:0] cut_stay;
  logic [29:0] cut_step;
  logic [29:0] cut_q;

  assign cut_stay = {job_entry_stay[125:112], job_entry_stay[63:48]};
  assign cut_step = {job_entry_step[125:112], job_entry_step[63:48]};

  (* keep *)
  always_ff @(posedge clk)
    cut_q <= job_next ? cut_step : cut_stay;

  // Register the builder's valids for both pointers it can have next cycle
  // They feed the planner's packet valid and the header builder's job select,
  // so they come from flops, and job_next picks between two kept compares.
  logic                   job_valid_q;
  logic                   job_next_valid_q;
  (* keep *) logic [1:0]  valid_stay;
  (* keep *) logic [1:0]  valid_step;

  assign valid_stay = {(job_ptr != tail_next) && (job_ptr_next != tail_next), job_ptr != tail_next};
  assign valid_step = {(job_ptr_next != tail_next) && (job_ptr_second != tail_next), job_ptr_next != tail_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q      <= 1'b0;
      job_next_valid_q <= 1'b0;
    end else begin
      job_valid_q      <= job_next ? valid_step[0] : valid_stay[0];
      job_next_valid_q <= job_next ? valid_step[1] : valid_stay[1];
    end
  end

  assign job_valid         = job_valid_q;
  assign job_template      = job_entry_q[47:44];
  assign job_length        = job_entry_q[63:48];
  assign job_seq           = job_entry_q[95:64];
  assign job_ip_id         = job_entry_q[111:96];
  assign job_mss           = job_entry_q[125:112];
  assign job_next_valid    = job_next_valid_q;
  assign job_next_template = job_after_q[3:0];
  assign job_next_length   = job_after_q[19:4];
  assign job_next_mss      = job_after_q[33:20];
  assign cut_length        = cut_q[15:0];
  assign cut_mss           = cut_q[29:16];

  assign count = tail - head;

endmodule
