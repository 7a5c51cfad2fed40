// Byte aligner and header merge
module tso_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adv,
  input  logic         adv_read,
  input  logic         read_adv,
  input  logic         rotate_adv,
  input  logic         merge_adv,

  // beat plan from the cutter
  input  logic         f_valid,
  input  logic         f_read,
  input  logic [9:0]   f_word,
  input  logic         f_two,
  input  logic [5:0]   f_lane,
  input  logic [5:0]   f_rot,
  input  logic [6:0]   f_hdr,
  input  logic [6:0]   f_keep,
  input  logic         f_hoff,
  input  logic [1:0]   f_ctx,
  input  logic         f_last,
  input  logic         f_user,
  input  logic         f_seg_end,
  input  logic         f_hdr_end,
  input  logic         f_csum,
  input  logic [5:0]   f_csum_lane,

  // payload buffer read port
  output logic         rd_ce,
  output logic         rd_bank,
  output logic [7:0]   rd_addr,
  output logic [9:0]   rd_free,
  input  logic [511:0] rd_data_b0,
  input  logic [511:0] rd_data_b1,

  // header bytes of the beat in the merge stage
  output logic [1:0]   merge_ctx,
  output logic         merge_hoff,
  input  logic [511:0] merge_hdr,
  input  logic [15:0]  merge_csum,

  // merged beat
  output logic         read_valid,
  output logic         rotate_valid,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic [511:0] out_hdr,
  output logic [63:0]  out_take_hdr,
  output logic [511:0] out_rest,
  output logic         out_last,
  output logic         out_user,
  output logic         out_seg_end,
  output logic         release_valid,
  output logic [1:0]   release_ctx,
  output logic         release_next,
  output logic [1:0]   release_next_ctx
);

  typedef struct packed {
    logic       valid;
    logic       read;
    logic [9:0] word;
    logic       two;
    logic [5:0] lane;
    logic [5:0] rot;
    logic [6:0] hdr;
    logic [6:0] keep;
    logic       hoff;
    logic [1:0] ctx;
    logic       last;
    logic       user;
    logic       seg_end;
    logic       hdr_end;
    logic       csum;
    logic [5:0] csum_lane;
  } ctrl_t;

  ctrl_t f;
  ctrl_t d;
  ctrl_t r;
  ctrl_t c;

  assign f.valid     = f_valid;
  assign f.read      = f_read;
  assign f.word      = f_word;
  assign f.two       = f_two;
  assign f.lane      = f_lane;
  assign f.rot       = f_rot;
  assign f.hdr       = f_hdr;
  assign f.keep      = f_keep;
  assign f.hoff      = f_hoff;
  assign f.ctx       = f_ctx;
  assign f.last      = f_last;
  assign f.user      = f_user;
  assign f.seg_end   = f_seg_end;
  assign f.hdr_end   = f_hdr_end;
  assign f.csum      = f_csum;
  assign f.csum_lane = f_csum_lane;

  // Advance each control stage when the next one takes its beat or it is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      d <= '0;
      r <= '0;
      c <= '0;
    end else begin
      if (read_adv)
        d <= f;
      if (rotate_adv)
        r <= d;
      if (merge_adv)
        c <= r;
    end
  end

  assign read_valid   = d.valid;
  assign rotate_valid = r.valid;

  // Read for the beat entering D, or again for the beat held in D
  // The SRAM output lasts one cycle, so a stalled read is repeated until the
  // read register can take it.
  logic       read_now;
  logic [9:0] read_word;

  assign read_now  = adv_read ? (f.valid & f.read) : (d.valid & d.read);
  assign read_word = adv_read ? f.word : d.word;
  assign rd_ce   = read_now;
  assign rd_bank = read_word[0];
  assign rd_addr = read_word[8:1];

  // Read register and the word before it
  logic         capture;
  logic [511:0] read_data;
  logic [511:0] prev_data;
  logic [511:0] bank_data;
  logic [3:0]   read_clk;

  assign capture = rotate_adv & d.valid & d.read;
  assign bank_data = d.word[0] ? rd_data_b1 : rd_data_b0;

  for (genvar g = 0; g < 4; g++) begin : g_read
    tso_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gclk        (read_clk[g])
    );

    logic [127:0] read_group;
    logic [127:0] prev_group;

    always_ff @(posedge read_clk[g]) begin
      read_group <= bank_data[128*g +: 128];
      prev_group <= read_group;
    end

    assign read_data[128*g +: 128] = read_group;
    assign prev_data[128*g +: 128] = prev_group;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_free <= '0;
    else if (capture)
      rd_free <= d.word + 10'd1;
  end

  // Pick each lane from the word that holds its byte
  logic [511:0] lane_pick;

  for (genvar j = 0; j < 64; j++) begin : g_pick
    assign lane_pick[8*j +: 8] = (r.two && j >= r.lane) ? prev_data[8*j +: 8] : read_data[8*j +: 8];
  end

  // Select whole lane groups for the coarse rotation, registered on both sides
  logic [511:0] coarse;
  logic [3:0]   coarse_clk;

  for (genvar g = 0; g < 4; g++) begin : g_coarse
    logic [1:0]   from;
    logic [127:0] picked;

    assign from = 2'(g) + r.rot[5:4];
    assign picked = lane_pick[128*from +: 128];

    tso_clock_gate u_coarse_gate (
      .clk         (clk),
      .enable      (merge_adv & r.valid),
      .test_enable (scan_en),
      .gclk        (coarse_clk[g])
    );

    logic [127:0] coarse_group;

    always_ff @(posedge coarse_clk[g])
      coarse_group <= picked;

    assign coarse[128*g +: 128] = coarse_group;
  end

  // Register the merge controls by byte and the fine rotation by lane group
  // Each byte's source is decided a cycle ahead, so that the header byte,
  // which comes late from the header builder's context mux, meets only the
  // last gate before the output register.
  logic [63:0] take_hdr;
  logic [63:0] take_high;
  logic [63:0] take_low;
  logic [63:0] take_payload;
  logic [63:0] keep_mask;
  logic [3:0][3:0] fine_rot;

  always_ff @(posedge clk) begin
    if (merge_adv) begin
      for (int i = 0; i < 64; i++) begin
        logic high;
        logic low;
        high = r.csum && (r.csum_lane == 6'(i));
        low  = r.csum && (r.csum_lane + 6'd1 == 6'(i));
        take_high[i]    <= high;
        take_low[i]     <= low;
        take_hdr[i]     <= ~high && ~low && (7'(i) < r.hdr);
        take_payload[i] <= ~high && ~low && (7'(i) >= r.hdr) && (7'(i) < r.keep);
        keep_mask[i]    <= 7'(i) < r.keep;
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_fine_rot
    (* keep *)
    always_ff @(posedge clk) begin
      if (merge_adv)
        fine_rot[g] <= r.rot[3:0];
    end
  end

  // Fine rotation within a lane group and its neighbour, in four byte steps
  logic [4:0][511:0] fine_step;

  assign fine_step[0] = coarse;

  for (genvar b = 0; b < 4; b++) begin : g_fine
    localparam int SHIFT = 8 << b;
    logic [511:0] rotated;

    assign rotated = {fine_step[b][SHIFT-1:0], fine_step[b][511:SHIFT]};

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign fine_step[b+1][128*g +: 128] = fine_rot[g][b] ? rotated[128*g +: 128] : fine_step[b][128*g +: 128];
    end
  end

  // Merge the header and the TCP checksum
  for (genvar i = 0; i < 64; i++) begin : g_merge
    (* keep *) logic [7:0] early_byte;

    assign early_byte = ({8{take_high[i]}} & merge_csum[15:8]) | ({8{take_low[i]}} & merge_csum[7:0])
                        | ({8{take_payload[i]}} & fine_step[4][8*i +: 8]);
    assign out_data[8*i +: 8] = ({8{take_hdr[i]}} & merge_hdr[8*i +: 8]) | early_byte;
    assign out_rest[8*i +: 8] = early_byte;
  end

  assign out_keep = keep_mask;

  // Hand the header bytes and their selects to the port stage as well, so that its own select can take them last
  assign out_hdr      = merge_hdr;
  assign out_take_hdr = take_hdr;

  assign merge_ctx  = c.ctx;
  assign merge_hoff = c.hoff;

  assign out_valid   = c.valid;
  assign out_last    = c.last;
  assign out_user    = c.user;
  assign out_seg_end = c.seg_end;

  // Free the context once its packet's last header beat has been merged
  // Later beats carry payload only, so the next packet may be built there.
  assign release_valid = adv & c.valid & c.hdr_end;
  assign release_ctx   = c.ctx;

  // The release that the next advance brings
  assign release_next     = r.valid & r.hdr_end;
  assign release_next_ctx = r.ctx;

endmodule
