// Malawi-TSO top-level testbench
`timescale 1ns/1ps

module malawi_tso_tb;

    localparam int MAX_JOBS = 512;
    localparam int MAX_READS = 2048;
    localparam int MAX_PACKETS = 8192;
    localparam int MAX_BEATS = 16384;
    localparam int MAX_COMMANDS = 4096;
    localparam int MAX_ARGS = 14;
    localparam int MAX_SLOTS = 512;
    localparam int CPL_RING = 4096;
    localparam int READ_QUEUE = 256;
    localparam int LATENCY_BOUND = 10;
    localparam int STALL_CYCLES = 20000;
    localparam int REG_TIMEOUT = 400;

    localparam int COUNT_JOBS = 0;
    localparam int COUNT_SEGMENTS = 1;
    localparam int COUNT_PACKETS = 2;
    localparam int COUNT_ERRORS = 3;

    localparam logic [15:0] REG_CTRL = 16'h0004;
    localparam logic [15:0] REG_STATUS = 16'h0008;
    localparam logic [15:0] REG_IDENT = 16'h2000;

    localparam int FLAG_FIRST_OF_SEGMENT = 1;
    localparam int FLAG_LAST_OF_SEGMENT = 2;
    localparam int FLAG_FIRST_OF_JOB = 4;

    // Design ports
    logic         core_clk;
    logic         reg_clk;
    logic         core_rst_n;
    logic         reg_rst_n;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic         dma_desc_valid;
    logic         dma_desc_ready;
    logic [127:0] dma_desc_data;
    logic         dma_rd_valid;
    logic         dma_rd_ready;
    logic [63:0]  dma_rd_addr;
    logic [12:0]  dma_rd_len;
    logic         dma_cpl_valid;
    logic         dma_cpl_ready;
    logic [511:0] dma_cpl_data;
    logic         dma_cpl_last;
    logic         dma_cpl_error;
    logic         dma_done_valid;
    logic         dma_done_error;
    logic         mac_tvalid;
    logic         mac_tready;
    logic [511:0] mac_tdata;
    logic [63:0]  mac_tkeep;
    logic         mac_tlast;
    logic         mac_tuser;
    logic         reg_req;
    logic         reg_ack;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;

    malawi_tso dut (
        .core_clk       (core_clk),
        .reg_clk        (reg_clk),
        .core_rst_n     (core_rst_n),
        .reg_rst_n      (reg_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .dma_desc_valid (dma_desc_valid),
        .dma_desc_ready (dma_desc_ready),
        .dma_desc_data  (dma_desc_data),
        .dma_rd_valid   (dma_rd_valid),
        .dma_rd_ready   (dma_rd_ready),
        .dma_rd_addr    (dma_rd_addr),
        .dma_rd_len     (dma_rd_len),
        .dma_cpl_valid  (dma_cpl_valid),
        .dma_cpl_ready  (dma_cpl_ready),
        .dma_cpl_data   (dma_cpl_data),
        .dma_cpl_last   (dma_cpl_last),
        .dma_cpl_error  (dma_cpl_error),
        .dma_done_valid (dma_done_valid),
        .dma_done_error (dma_done_error),
        .mac_tvalid     (mac_tvalid),
        .mac_tready     (mac_tready),
        .mac_tdata      (mac_tdata),
        .mac_tkeep      (mac_tkeep),
        .mac_tlast      (mac_tlast),
        .mac_tuser      (mac_tuser),
        .reg_req        (reg_req),
        .reg_ack        (reg_ack),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    // Clocks
    real core_period;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 1.0;
        end
        core_clk = 1'b0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // The register clock starts at an odd phase so that its edges never meet the core's.
    initial begin
        reg_clk = 1'b0;
        #3.37;
        forever #5.0 reg_clk = ~reg_clk;
    end

    // Case tables
    string        test_name;
    string        case_dir;
    string        case_base;
    int           run_seed;
    logic [31:0]  mem_seed;

    logic [127:0] job_desc [MAX_JOBS];
    int           job_template [MAX_JOBS];
    int           job_hdr_len [MAX_JOBS];
    int           job_reads [MAX_JOBS];
    int           job_read_base [MAX_JOBS];
    int           job_packets [MAX_JOBS];
    int           job_packet_base [MAX_JOBS];
    int           job_done_error [MAX_JOBS];
    int           job_beats_in [MAX_JOBS];
    bit           job_undefined [MAX_JOBS];
    bit           job_any_reads [MAX_JOBS];
    int           job_count;

    logic [63:0]  read_addr [MAX_READS];
    int           read_len [MAX_READS];
    int           read_error [MAX_READS];
    int           read_count;
    int           free_read_next;

    int           packet_len [MAX_PACKETS];
    int           packet_tuser [MAX_PACKETS];
    int           packet_flags [MAX_PACKETS];
    int           packet_last_beat [MAX_PACKETS];
    int           packet_flow [MAX_PACKETS];
    int           packet_ident_offset [MAX_PACKETS];
    int           packet_csum_offset [MAX_PACKETS];
    int           packet_ident [MAX_PACKETS];
    int           packet_beat_base [MAX_PACKETS];
    int           packet_count;

    logic [511:0] beat_data [MAX_BEATS];
    int           beat_count;

    string        command_op [MAX_COMMANDS];
    string        command_text [MAX_COMMANDS];
    logic [63:0]  command_arg [MAX_COMMANDS][MAX_ARGS];
    int           command_args [MAX_COMMANDS];
    int           command_count;

    // Run state used by every process
    longint       cycle;
    bit           checks_on;
    bit           finished;
    bit           failed;
    int           phase;

    // Modes set by the script
    int           mode_mac_ready;
    int           mode_mac_stall;
    int           mode_mac_stall_max;
    int           mac_stall_left;
    int           mode_rd_ready;
    int           mode_desc_gap;
    int           mode_cpl_gap;
    int           mode_cpl_latency_min;
    int           mode_cpl_latency_max;
    int           mode_latency_check;
    int           mode_latency_slack;
    bit           mode_latency_strict;
    longint       late_starts;
    longint       checked_starts;
    int           mode_figure;
    bit           mac_hold;
    int           mac_budget;
    longint       watchdog_cycles;

    // Mark the failure, because $finish lets the rest of this time step run
    task automatic fail(input string message);
        $display("[%0t] ERROR: %s", $time, message);
        $display("BENCH FAIL");
        failed = 1'b1;
        $finish;
    endtask

    // Host memory
    function automatic logic [7:0] host_byte(input logic [63:0] address);
        logic [31:0] x;
        x = address[31:0] ^ (address[63:32] * 32'h9E3779B9) ^ mem_seed;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x[7:0];
    endfunction

    function automatic logic [63:0] next_random(input logic [63:0] state);
        logic [63:0] s;
        s = state;
        s = s ^ (s << 13);
        s = s ^ (s >> 7);
        s = s ^ (s << 17);
        return s;
    endfunction

    function automatic logic [63:0] keep_bits(input int lanes);
        logic [63:0] mask;
        mask = '0;
        for (int i = 0; i < 64; i++) begin
            if (i < lanes) mask[i] = 1'b1;
        end
        return mask;
    endfunction

    function automatic logic [511:0] lane_mask(input logic [63:0] keep);
        logic [511:0] mask;
        for (int i = 0; i < 64; i++) begin
            mask[8*i +: 8] = {8{keep[i]}};
        end
        return mask;
    endfunction

    function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
        logic [16:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[15:0] + {15'b0, sum[16]};
    endfunction

    // Read the case files
    function automatic int open_case(input string suffix);
        int fd;
        fd = $fopen({case_base, suffix}, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %s%s", case_base, suffix);
            $display("BENCH FAIL");
            $finish;
        end
        return fd;
    endfunction

    task automatic load_expect();
        int fd;
        int got;
        int index;
        string line;
        string word;
        logic [127:0] desc;
        logic [63:0] addr;
        logic [511:0] data;
        int v [8];
        fd = open_case(".expect");
        job_count = 0;
        read_count = 0;
        packet_count = 0;
        beat_count = 0;
        while ($fgets(line, fd) > 0) begin
            if (line.len() == 0 || line.getc(0) == "#") continue;
            got = $sscanf(line, "%s", word);
            if (got != 1) continue;
            if (word == "job") begin
                got = $sscanf(line, "%s %d %h %d %d %d %d %d %d", word, index, desc, v[0], v[1], v[2], v[3], v[4], v[5]);
                if (got != 9 || index != job_count || job_count >= MAX_JOBS) fail($sformatf("bad job line: %s", line));
                job_desc[job_count] = desc;
                job_template[job_count] = v[0];
                job_hdr_len[job_count] = v[1];
                // A job outside the documented ranges has -1 packets, and -1 reads when its reads are not defined
                job_undefined[job_count] = v[3] < 0;
                job_any_reads[job_count] = v[2] < 0;
                job_reads[job_count] = v[2] < 0 ? 0 : v[2];
                job_read_base[job_count] = read_count;
                job_packets[job_count] = v[3] < 0 ? 0 : v[3];
                job_packet_base[job_count] = packet_count;
                job_done_error[job_count] = v[4];
                job_beats_in[job_count] = v[5] < 0 ? 0 : v[5];
                job_count++;
            end else if (word == "read") begin
                got = $sscanf(line, "%s %h %d %d", word, addr, v[0], v[1]);
                if (got != 4 || read_count >= MAX_READS) fail($sformatf("bad read line: %s", line));
                read_addr[read_count] = addr;
                read_len[read_count] = v[0];
                read_error[read_count] = v[1];
                read_count++;
            end else if (word == "packet") begin
                got = $sscanf(line, "%s %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
                if (got != 9 || packet_count >= MAX_PACKETS) fail($sformatf("bad packet line: %s", line));
                packet_len[packet_count] = v[0];
                packet_tuser[packet_count] = v[1];
                packet_flags[packet_count] = v[2];
                packet_last_beat[packet_count] = v[3];
                packet_flow[packet_count] = v[4];
                packet_ident_offset[packet_count] = v[5];
                packet_csum_offset[packet_count] = v[6];
                packet_ident[packet_count] = v[7];
                packet_beat_base[packet_count] = beat_count;
                packet_count++;
            end else if (word == "beat") begin
                got = $sscanf(line, "%s %h", word, data);
                if (got != 2 || beat_count >= MAX_BEATS) fail($sformatf("bad beat line: %s", line));
                beat_data[beat_count] = data;
                beat_count++;
            end else if (word != "end") begin
                fail($sformatf("unknown line in %s.expect: %s", case_base, line));
            end
        end
        $fclose(fd);
        free_read_next = read_count;

        // Check that every packet has its beats
        for (int p = 0; p < packet_count; p++) begin
            int next_base;
            next_base = (p + 1 < packet_count) ? packet_beat_base[p + 1] : beat_count;
            if (next_base - packet_beat_base[p] != (packet_len[p] + 63) / 64) begin
                fail($sformatf("expected packet %0d has %0d beats for %0d bytes", p, next_base - packet_beat_base[p],
                               packet_len[p]));
            end
        end
        $display("case %s: %0d jobs, %0d reads, %0d packets, %0d beats expected", test_name, job_count, read_count,
                 packet_count, beat_count);
    endtask

    task automatic load_stim();
        int fd;
        int got;
        string line;
        string word;
        logic [63:0] a [MAX_ARGS];
        fd = open_case(".stim");
        command_count = 0;
        while ($fgets(line, fd) > 0) begin
            if (line.len() == 0 || line.getc(0) == "#") continue;
            got = $sscanf(line, "%s", word);
            if (got != 1) continue;
            // Mark missing arguments, since $sscanf counts differ between simulators when a line runs out
            for (int i = 0; i < MAX_ARGS; i++) a[i] = '1;
            case (word)
                "seed", "wr", "rd", "wr_start", "rd_either":
                    got = $sscanf(line, "%s %h %h %h", word, a[0], a[1], a[2]);
                "rd_start":
                    got = $sscanf(line, "%s %h %h %h %d", word, a[0], a[1], a[2], a[3]);
                "reset_switch":
                    got = $sscanf(line, "%s %h %h %h %h %d %d", word, a[0], a[1], a[2], a[3], a[4], a[5]);
                "wr_count", "ident_write":
                    got = $sscanf(line, "%s %d %h", word, a[0], a[1]);
                default:
                    got = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d", word, a[0], a[1], a[2], a[3], a[4],
                                  a[5], a[6], a[7], a[8], a[9], a[10], a[11], a[12], a[13]);
            endcase
            if (command_count >= MAX_COMMANDS) fail("too many commands");
            command_op[command_count] = word;
            command_text[command_count] = line;
            command_args[command_count] = 0;
            while (command_args[command_count] < MAX_ARGS && a[command_args[command_count]] != '1) command_args[command_count]++;
            for (int i = 0; i < MAX_ARGS; i++) command_arg[command_count][i] = a[i];
            command_count++;
        end
        $fclose(fd);
    endtask

    // Phase state: every core reset starts a new phase with its own job list
    int           slot_job [MAX_SLOTS];
    longint       slot_ord_base [MAX_SLOTS];
    int           slot_beats_done [MAX_SLOTS];
    longint       slot_last_cpl_cycle [MAX_SLOTS];
    int           slot_beats_due [MAX_SLOTS];
    longint       slot_first_packet_cycle [MAX_SLOTS];
    longint       slot_desc_cycle [MAX_SLOTS];
    bit           slot_done_seen [MAX_SLOTS];
    bit           slot_packets_done [MAX_SLOTS];
    longint       slot_done_cycle [MAX_SLOTS];
    int           slots_pushed;
    int           slots_accepted;
    int           slots_finished;
    longint       next_ord_base;

    int           push_request_job [1024];
    int           push_requests;
    int           push_requests_taken;

    longint       cpl_cycle [CPL_RING];

    // Port event counts for the count registers
    longint       events [4];
    longint       event_history [4][8];
    longint       phase_packets;
    longint       busy_cycles;

    // Register window state, for the latency slack of template accesses
    bit           template_access_active;
    longint       template_access_end;
    longint       template_write_start;
    longint       template_write_end;

    // Enable tracking: 0 off, 1 write in flight, 2 on
    int           enable_state;
    int           enable_phase;

    // Outer identification rewritten under traffic
    int           flex_flow;
    logic [15:0]  flex_value;
    bit           flex_switched;
    logic [15:0]  flex_next;
    logic [15:0]  flex_segment_ident;
    bit           flex_have_segment;
    int           flex_required_slot;

    // Throughput window
    longint       window_cycles;
    longint       window_beats;
    longint       figure_start;
    string        figure_label;
    int           idle_reports;
    int           throughput_misses;
    string        throughput_missed;

    // Stall window state, with the count of cycles with mac_tready low up to each recent cycle
    localparam int LOW_RING = 65536;
    localparam int WRITER_BEFORE = 4;
    localparam int WRITER_AFTER = 2;
    longint       mac_lows;
    longint       mac_lows_upto [LOW_RING];
    longint       stall_idle;
    longint       stall_late;
    int           stall_waiting;
    longint       stall_waiting_since;

    function automatic bit slot_finished(input int slot);
        return slot_done_seen[slot] && slot_packets_done[slot];
    endfunction

    function automatic bit enable_allows();
        if (enable_phase != phase) return 1'b0;
        return enable_state != 0;
    endfunction

    // Core side: descriptor source, read sink, completion source, MAC sink and output checks
    logic [63:0]  rng_desc;
    logic [63:0]  rng_rd;
    logic [63:0]  rng_cpl;
    logic [63:0]  rng_mac;

    bit           rst_sampled;
    int           desc_slot;
    int           desc_gap_left;
    int           read_slot;
    int           read_index;
    int           done_slot;

    int           cq_slot [READ_QUEUE];
    int           cq_read [READ_QUEUE];
    longint       cq_ready [READ_QUEUE];
    int           cq_head;
    int           cq_tail;
    int           cpl_beat;
    int           cpl_gap_left;

    int           out_slot;
    int           out_packet;
    int           out_beat;
    bit           have_previous_packet;
    longint       previous_packet_end;

    bit           rd_pending;
    logic [63:0]  rd_addr_held;
    logic [12:0]  rd_len_held;
    bit           mac_pending;
    logic [511:0] mac_data_held;
    logic [63:0]  mac_keep_held;
    logic         mac_last_held;
    logic         mac_user_held;
    longint       last_progress;
    longint       last_transfer;
    longint       undefined_beats;
    longint       undefined_packets;
    longint       checked_beats;
    longint       checked_packets;
    longint       checked_reads;
    longint       checked_dones;

    task automatic flush_phase();
        phase++;
        slots_pushed = 0;
        slots_accepted = 0;
        slots_finished = 0;
        next_ord_base = 0;
        push_requests_taken = push_requests;
        desc_slot = 0;
        desc_gap_left = 0;
        read_slot = 0;
        read_index = 0;
        done_slot = 0;
        cq_head = 0;
        cq_tail = 0;
        cpl_beat = 0;
        cpl_gap_left = 0;
        out_slot = 0;
        out_packet = 0;
        out_beat = 0;
        have_previous_packet = 1'b0;
        rd_pending = 1'b0;
        mac_pending = 1'b0;
        phase_packets = 0;
        for (int i = 0; i < 4; i++) begin
            events[i] = 0;
            for (int k = 0; k < 8; k++) event_history[i][k] = 0;
        end
        flex_flow = -1;
    endtask

    function automatic logic [511:0] completion_beat(input int read, input int beat, output logic last);
        logic [511:0] data;
        int remaining;
        logic [63:0] base;
        base = read_addr[read] + 64'(64 * beat);
        remaining = read_len[read] - 64 * beat;
        for (int i = 0; i < 64; i++) begin
            if (i < remaining) data[8*i +: 8] = host_byte(base + 64'(i));
            else data[8*i +: 8] = ~host_byte(base + 64'(i) + 64'h5000_0000_0000);
        end
        last = remaining <= 64;
        return data;
    endfunction

    function automatic logic [511:0] random_beat(input logic [63:0] seed);
        logic [511:0] data;
        logic [63:0] s;
        s = seed;
        for (int i = 0; i < 8; i++) begin
            s = next_random(s);
            data[64*i +: 64] = s;
        end
        return data;
    endfunction

    // Tell whether this MAC beat is the first beat of the next job's first packet
    function automatic bit next_job_begins();
        int job;
        int p;
        int beats;
        logic [63:0] keep;
        if (out_slot + 1 >= slots_accepted) return 1'b0;
        job = slot_job[out_slot + 1];
        if (job_undefined[job] || job_packets[job] == 0) return 1'b0;
        p = job_packet_base[job];
        beats = (packet_len[p] + 63) / 64;
        keep = beats == 1 ? keep_bits(packet_len[p]) : '1;
        return mac_tkeep === keep && mac_tlast === (beats == 1)
               && mac_tuser === (beats == 1 ? packet_tuser[p][0] : 1'b0)
               && ((mac_tdata ^ beat_data[packet_beat_base[p]]) & lane_mask(keep)) == '0;
    endfunction

    // End a job outside the ranges, whose packets are not checked, at a packet boundary
    task automatic close_undefined(input int slot);
        if (out_slot != slot) begin
            fail($sformatf("job %0d closed while the output is at job %0d", slot_job[slot], slot_job[out_slot]));
        end
        if (out_beat != 0) fail($sformatf("job %0d, outside the ranges, left a packet unfinished", slot_job[slot]));
        $display("[%0t] job %0d outside the ranges: %0d packets (%0d beats) not checked", $time, slot_job[slot],
                 undefined_packets, undefined_beats);
        undefined_packets = 0;
        undefined_beats = 0;
        slot_packets_done[slot] = 1'b1;
        if (slot_finished(slot)) slots_finished++;
        out_slot++;
        out_packet = 0;
        out_beat = 0;
        skip_input_rules(slot + 1);
    endtask

    task automatic check_output_beat();
        int job;
        int p;
        int beats;
        int last_lanes;
        logic [511:0] expect_data;
        logic [63:0] expect_keep;
        logic expect_last;
        logic expect_user;
        logic [511:0] mask;
        if (out_slot >= slots_accepted) begin
            fail($sformatf("MAC beat with no packet expected: tdata[63:0]=%h tkeep=%h tlast=%b", mac_tdata[63:0],
                           mac_tkeep, mac_tlast));
        end
        job = slot_job[out_slot];

        // Take the beats of a job outside the ranges unchecked, until the next job's first packet begins
        if (job_undefined[job]) begin
            if (out_beat != 0 || !next_job_begins()) begin
                if (undefined_beats == 0) slot_first_packet_cycle[out_slot] = cycle;
                undefined_beats++;
                out_beat++;
                if (mac_tlast === 1'b1) begin
                    out_beat = 0;
                    undefined_packets++;
                    events[COUNT_PACKETS]++;
                    phase_packets++;
                    have_previous_packet = 1'b1;
                    previous_packet_end = cycle;
                end
                return;
            end
            close_undefined(out_slot);
            job = slot_job[out_slot];
        end
        p = job_packet_base[job] + out_packet;
        beats = (packet_len[p] + 63) / 64;
        expect_data = beat_data[packet_beat_base[p] + out_beat];
        expect_last = out_beat == beats - 1;
        last_lanes = packet_len[p] - 64 * (beats - 1);
        expect_keep = expect_last ? keep_bits(last_lanes) : '1;
        expect_user = expect_last ? packet_tuser[p][0] : 1'b0;

        // Start of a packet
        if (out_beat == 0) begin
            if (packet_flags[p] & FLAG_FIRST_OF_JOB) slot_first_packet_cycle[out_slot] = cycle;
            if (packet_flags[p] & FLAG_FIRST_OF_SEGMENT) check_segment_start(p);
            if (flex_flow >= 0 && packet_flow[p] == flex_flow) flex_adjust(p, expect_data);
        end

        // Compare the beat
        mask = lane_mask(expect_keep);
        if (mac_tkeep !== expect_keep || mac_tlast !== expect_last || mac_tuser !== expect_user
            || ((mac_tdata ^ expect_data) & mask) != '0) begin
            int shown;
            shown = 0;
            for (int i = 0; i < 64; i++) begin
                if (expect_keep[i] && mac_tdata[8*i +: 8] !== expect_data[8*i +: 8] && shown < 12) begin
                    $display("  packet byte %0d (lane %0d): expected %h, seen %h", 64 * out_beat + i, i,
                             expect_data[8*i +: 8], mac_tdata[8*i +: 8]);
                    shown++;
                end
            end
            fail($sformatf("MAC beat mismatch in job %0d packet %0d beat %0d of %0d (%0d bytes): tkeep %h/%h tlast %b/%b tuser %b/%b (expected/seen)",
                           job, out_packet, out_beat, beats, packet_len[p], expect_keep, mac_tkeep, expect_last,
                           mac_tlast, expect_user, mac_tuser));
        end

        // Advance
        checked_beats++;
        out_beat++;
        if (out_beat == beats) begin
            out_beat = 0;
            checked_packets++;
            events[COUNT_PACKETS]++;
            phase_packets++;
            if (packet_flags[p] & FLAG_LAST_OF_SEGMENT) events[COUNT_SEGMENTS]++;
            have_previous_packet = 1'b1;
            previous_packet_end = cycle;
            out_packet++;
            if (out_packet == job_packets[job]) begin
                slot_packets_done[out_slot] = 1'b1;
                if (slot_finished(out_slot)) slots_finished++;
                out_packet = 0;
                out_slot++;
            end
        end
    endtask

    // Header latency: first beat no later than max(A + 10, E + 1), and the template fetch bound
    // The strict mode drops the fetch bound and the slack near template accesses.
    task automatic check_segment_start(input int p);
        int job;
        int last_beat;
        longint ord;
        longint arrived;
        longint bound;
        longint fetch_bound;
        longint previous_start;
        int slack;
        job = slot_job[out_slot];
        last_beat = packet_last_beat[p];
        if (slot_beats_done[out_slot] <= last_beat) begin
            fail($sformatf("job %0d segment starts (packet %0d) before its last payload beat %0d has arrived", job,
                           p - job_packet_base[job], last_beat));
        end
        ord = slot_ord_base[out_slot] + last_beat;
        arrived = cpl_cycle[ord % CPL_RING];
        if (cycle < arrived + 1) fail("segment sent in the cycle its last payload beat arrived");
        if (mode_latency_check == 0 || mac_hold || mode_mac_ready != 100) return;

        // Inside a checked throughput window a late segment start is also an idle window cycle, so the window reports
        // it at its end. That way the rest of the window still runs and prints its figure.
        if (mode_figure == 2) return;
        bound = arrived + LATENCY_BOUND;
        if (have_previous_packet && previous_packet_end + 1 > bound) bound = previous_packet_end + 1;
        previous_start = -1;
        if ((packet_flags[p] & FLAG_FIRST_OF_JOB) && out_slot > 0 && mode_latency_strict) begin
            previous_start = slot_first_packet_cycle[out_slot - 1];
        end else if ((packet_flags[p] & FLAG_FIRST_OF_JOB) && out_slot > 0
                     && job_template[slot_job[out_slot - 1]] != job_template[job]) begin
            previous_start = slot_first_packet_cycle[out_slot - 1];
            fetch_bound = previous_start + (job_hdr_len[job] + 31) / 32 + LATENCY_BOUND;
            if (fetch_bound > bound) bound = fetch_bound;
        end
        slack = mode_latency_strict ? 0 : mode_latency_slack;
        if (!mode_latency_strict && (template_access_active || cycle - template_access_end < 64)) slack += 2;
        checked_starts++;
        if (cycle > bound + slack) begin
            // Mode 2 counts late starts and goes on, for random runs that report how many they find
            if (mode_latency_check == 2) begin
                late_starts++;
                $display("[%0t] late start: job %0d packet %0d started at cycle %0d, %0d past bound %0d (A=%0d, E=%0d, S=%0d, a=%0d, a0=%0d, Wr=%0d, Wa=%0d, T=%0d)",
                         $time, job, p - job_packet_base[job], cycle, cycle - bound - slack, bound + slack, arrived,
                         have_previous_packet ? previous_packet_end : -1, previous_start, slot_desc_cycle[out_slot],
                         out_slot > 0 ? slot_desc_cycle[out_slot - 1] : -1, template_write_start, template_write_end,
                         template_access_active || cycle - template_access_end < 64 ? 2 : 0);
            end else begin
                fail($sformatf("header latency: job %0d packet %0d started at cycle %0d, bound %0d (A=%0d, E=%0d, S=%0d)",
                               job, p - job_packet_base[job], cycle, bound + slack, arrived,
                               have_previous_packet ? previous_packet_end : -1, previous_start));
            end
        end
    endtask

    // Tell whether mac_tready was high in every cycle from first to last, both already past
    function automatic bit mac_high_over(input longint first, input longint last);
        if (cycle - first >= LOW_RING - 1 || first < 1) return 1'b0;
        return mac_lows_upto[last % LOW_RING] == mac_lows_upto[(first - 1) % LOW_RING];
    endfunction

    // Count a cycle of a window that runs under MAC stalls
    // A cycle with mac_tready high must carry a beat while the oldest segment not yet sent is being sent, or has
    // waited past max(A + 10, E + 1), and for a job's first segment on a new template past S + ceil(H / 32) + 10.
    // The packet index moves on with the previous packet's last beat, so E + 1 needs no test of its own.
    // A stall near A can hold the writer, because the reader repeats its read of one bank for a held output and
    // the writer takes a beat only when that beat's bank word is free. The sum can then come late by more than the
    // stall, so such a segment counts as waiting only from its first beat.
    task automatic stall_window_cycle(input bit taken);
        int job;
        int p;
        int slack;
        longint arrived;
        longint bound;
        longint fetch_bound;
        job = slot_job[out_slot];
        p = job_packet_base[job] + out_packet;
        if (slot_beats_done[out_slot] <= packet_last_beat[p]) return;
        arrived = cpl_cycle[(slot_ord_base[out_slot] + packet_last_beat[p]) % CPL_RING];
        if (out_beat == 0 && (packet_flags[p] & FLAG_FIRST_OF_SEGMENT)
            && (cycle <= arrived + WRITER_AFTER || !mac_high_over(arrived - WRITER_BEFORE, arrived + WRITER_AFTER))) begin
            return;
        end
        bound = arrived + LATENCY_BOUND;
        if (out_beat == 0 && (packet_flags[p] & FLAG_FIRST_OF_JOB) && out_slot > 0
            && job_template[slot_job[out_slot - 1]] != job_template[job]) begin
            fetch_bound = slot_first_packet_cycle[out_slot - 1] + (job_hdr_len[job] + 31) / 32 + LATENCY_BOUND;
            if (fetch_bound > bound) bound = fetch_bound;
        end
        slack = mode_latency_slack;
        if (template_access_active || cycle - template_access_end < 64) slack += 2;
        if (cycle < bound + slack || !mac_tready) return;
        window_cycles++;

        // A segment start that comes after an idle cycle of its own wait is late
        if (taken) begin
            window_beats++;
            if (out_beat == 0 && stall_waiting == p) begin
                stall_late++;
                $display("[%0t] late start under stalls: job %0d packet %0d started at cycle %0d, idle since cycle %0d",
                         $time, job, out_packet, cycle, stall_waiting_since);
            end
            stall_waiting = -1;
            return;
        end
        stall_idle++;
        if (out_beat == 0 && (packet_flags[p] & FLAG_FIRST_OF_SEGMENT) && stall_waiting != p) begin
            stall_waiting = p;
            stall_waiting_since = cycle;
        end
        if (idle_reports < 8) begin
            $display("[%0t] output idle under stalls: cycle %0d, job %0d packet %0d beat %0d waiting since cycle %0d, tvalid %b",
                     $time, cycle, job, out_packet, out_beat, bound + slack, mac_tvalid);
            idle_reports++;
        end
    endtask

    // A flow counter written under traffic may switch at any segment boundary
    task automatic flex_adjust(input int p, inout logic [511:0] data);
        logic [15:0] seen;
        logic [15:0] model;
        logic [15:0] csum;
        int id_at;
        int cs_at;
        id_at = packet_ident_offset[p];
        cs_at = packet_csum_offset[p];
        seen = {mac_tdata[8*id_at +: 8], mac_tdata[8*(id_at+1) +: 8]};
        model = packet_ident[p][15:0];
        if (packet_flags[p] & FLAG_FIRST_OF_SEGMENT) begin
            if (flex_switched) begin
                if (seen != flex_next) fail($sformatf("flow %0d identification %h after the write, expected %h", flex_flow, seen, flex_next));
                flex_next = flex_next + 16'd1;
            end else if (seen == flex_value && seen != model) begin
                flex_switched = 1'b1;
                flex_next = flex_value + 16'd1;
                $display("[%0t] flow %0d counts from the written value %h", $time, flex_flow, flex_value);
            end else if (seen == model) begin
                if (out_slot >= flex_required_slot) fail($sformatf("flow %0d still counts from the old value after the write", flex_flow));
            end else begin
                fail($sformatf("flow %0d identification %h, expected %h or the written %h", flex_flow, seen, model, flex_value));
            end
            flex_segment_ident = seen;
            flex_have_segment = 1'b1;
        end else if (!flex_have_segment) begin
            if (seen != model) fail($sformatf("fragment identification %h, expected %h", seen, model));
        end else if (seen != flex_segment_ident) begin
            fail($sformatf("fragment identification %h differs from its datagram's %h", seen, flex_segment_ident));
        end

        // Patch the expected identification and checksum by the difference
        csum = {data[8*cs_at +: 8], data[8*(cs_at+1) +: 8]};
        csum = ~ones_add(ones_add(~csum, ~model), seen);
        data[8*id_at +: 8] = seen[15:8];
        data[8*(id_at+1) +: 8] = seen[7:0];
        data[8*cs_at +: 8] = csum[15:8];
        data[8*(cs_at+1) +: 8] = csum[7:0];
    endtask

    always @(posedge core_clk) begin
        bit in_reset;
        bit was_reset;
        bit desc_taken;
        bit rd_taken;
        bit cpl_taken;
        bit mac_taken;
        bit in_window;

        cycle <= cycle + 1;
        in_reset = !core_rst_n;
        was_reset = !rst_sampled;
        rst_sampled <= core_rst_n;

        // Keep the count history
        for (int i = 0; i < 4; i++) begin
            for (int k = 7; k > 0; k--) event_history[i][k] = event_history[i][k - 1];
            event_history[i][0] = events[i];
        end

        // Output checks that hold in every cycle
        if (checks_on) begin
            if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown: %h", scan_out));
            if (was_reset && (dma_desc_ready !== 1'b0 || dma_rd_valid !== 1'b0 || dma_cpl_ready !== 1'b0
                              || dma_done_valid !== 1'b0 || mac_tvalid !== 1'b0)) begin
                fail($sformatf("ready or valid high in core reset: desc_ready %b rd_valid %b cpl_ready %b done %b tvalid %b",
                               dma_desc_ready, dma_rd_valid, dma_cpl_ready, dma_done_valid, mac_tvalid));
            end
            if (!was_reset) begin
                if (dma_rd_valid !== 1'b0 && dma_rd_valid !== 1'b1) fail("dma_rd_valid unknown");
                if (mac_tvalid !== 1'b0 && mac_tvalid !== 1'b1) fail("mac_tvalid unknown");
                if (dma_done_valid !== 1'b0 && dma_done_valid !== 1'b1) fail("dma_done_valid unknown");
                if (dma_desc_ready !== 1'b0 && dma_desc_ready !== 1'b1) fail("dma_desc_ready unknown");
                if (dma_cpl_ready !== 1'b0 && dma_cpl_ready !== 1'b1) fail("dma_cpl_ready unknown");
            end
            if (rd_pending && (dma_rd_valid !== 1'b1 || dma_rd_addr !== rd_addr_held || dma_rd_len !== rd_len_held)) begin
                fail($sformatf("read request changed before it was taken: valid %b addr %h/%h len %0d/%0d", dma_rd_valid,
                               rd_addr_held, dma_rd_addr, rd_len_held, dma_rd_len));
            end
            if (mac_pending && (mac_tvalid !== 1'b1 || mac_tdata !== mac_data_held || mac_tkeep !== mac_keep_held
                                || mac_tlast !== mac_last_held || mac_tuser !== mac_user_held)) begin
                fail($sformatf("MAC beat changed before it was taken: tvalid %b tkeep %h/%h tlast %b/%b", mac_tvalid,
                               mac_keep_held, mac_tkeep, mac_last_held, mac_tlast));
            end
        end

        if (in_reset) begin
            // The DMA engine and the MAC share the core reset and drop what they hold
            if (!was_reset || slots_pushed != 0 || push_requests_taken != push_requests) flush_phase();
            dma_desc_valid <= 1'b0;
            dma_cpl_valid <= 1'b0;
            dma_rd_ready <= 1'b0;
            mac_tready <= 1'b0;
            if (!checks_on) checks_on <= 1'b1;
        end else begin
            desc_taken = dma_desc_valid && dma_desc_ready === 1'b1;
            rd_taken = dma_rd_valid === 1'b1 && dma_rd_ready;
            cpl_taken = dma_cpl_valid && dma_cpl_ready === 1'b1;
            mac_taken = mac_tvalid === 1'b1 && mac_tready;
            if (desc_taken || dma_rd_valid === 1'b1 || cpl_taken || mac_tvalid === 1'b1 || dma_done_valid === 1'b1) begin
                last_transfer = cycle;
            end

            // Count a cycle for the throughput figure when mac_tready is high and the oldest segment not yet fully
            // sent took its last payload beat at cycle A with A + 10 <= this cycle, up to and including the cycle
            // of that segment's last beat. Beats taken in counted cycles are the figure's numerator.
            in_window = 1'b0;
            if (mode_figure != 0 && out_slot < slots_accepted) begin
                int p;
                int job;
                job = slot_job[out_slot];
                p = job_packet_base[job] + out_packet;
                if (slot_beats_done[out_slot] > packet_last_beat[p]
                    && cycle >= cpl_cycle[(slot_ord_base[out_slot] + packet_last_beat[p]) % CPL_RING] + LATENCY_BOUND) begin
                    in_window = 1'b1;
                end
            end
            mac_lows += longint'(!mac_tready);
            mac_lows_upto[cycle % LOW_RING] = mac_lows;
            if (mode_figure == 3 && out_slot < slots_accepted) stall_window_cycle(mac_taken);
            if (in_window && mac_tready && mode_figure != 3) begin
                window_cycles++;
                if (mac_taken) window_beats++;
                else if (mode_figure == 2 && idle_reports < 8) begin
                    int job;
                    int p;
                    job = slot_job[out_slot];
                    p = job_packet_base[job] + out_packet;
                    $display("[%0t] output idle: job %0d packet %0d beat %0d (segment last beat at cycle %0d) waiting, tvalid %b",
                             $time, job, out_packet, out_beat,
                             cpl_cycle[(slot_ord_base[out_slot] + packet_last_beat[p]) % CPL_RING], mac_tvalid);
                    idle_reports++;
                end
            end

            // Take new jobs from the script
            while (push_requests_taken < push_requests) begin
                int job;
                job = push_request_job[push_requests_taken % 1024];
                push_requests_taken++;
                if (slots_pushed >= MAX_SLOTS) fail("too many jobs in one phase");
                slot_job[slots_pushed] = job;
                slot_ord_base[slots_pushed] = next_ord_base;
                slot_beats_done[slots_pushed] = 0;
                slot_beats_due[slots_pushed] = job_beats_in[job];
                slot_last_cpl_cycle[slots_pushed] = -1;
                slot_done_seen[slots_pushed] = 1'b0;
                slot_packets_done[slots_pushed] = 1'b0;
                next_ord_base += job_any_reads[job] ? 1024 : job_beats_in[job];
                slots_pushed++;
            end

            // Descriptor source
            if (desc_taken) begin
                if (!enable_allows()) fail("descriptor accepted while ENABLE is clear");
                if (read_slot < slots_accepted && job_any_reads[slot_job[read_slot]]) begin
                    fail($sformatf("job %0d, whose reads are not defined, was not settled before the next descriptor",
                                   slot_job[read_slot]));
                end
                slot_desc_cycle[desc_slot] = cycle;
                slots_accepted++;
                desc_slot++;
                last_progress = cycle;
                desc_gap_left = mode_desc_gap > 0 ? int'(rng_desc % 64'(mode_desc_gap + 1)) : 0;
                rng_desc <= next_random(rng_desc);
            end
            if (desc_taken || !dma_desc_valid) begin
                if (desc_gap_left > 0) begin
                    desc_gap_left--;
                    dma_desc_valid <= 1'b0;
                end else if (desc_slot < slots_pushed) begin
                    dma_desc_valid <= 1'b1;
                    dma_desc_data <= job_desc[slot_job[desc_slot]];
                end else begin
                    dma_desc_valid <= 1'b0;
                    dma_desc_data <= {rng_desc, ~rng_desc};
                end
            end

            // Read request sink
            rd_pending = dma_rd_valid === 1'b1 && !dma_rd_ready;
            rd_addr_held = dma_rd_addr;
            rd_len_held = dma_rd_len;
            if (rd_taken && read_slot < slots_accepted && job_any_reads[slot_job[read_slot]]) begin
                // Serve a read of a job whose reads are not defined as it comes, with no beat for a length of 0
                int r;
                r = free_read_next;
                free_read_next = free_read_next + 1 < MAX_READS ? free_read_next + 1 : read_count;
                read_addr[r] = dma_rd_addr;
                read_len[r] = int'(dma_rd_len);
                read_error[r] = 0;
                slot_beats_due[read_slot] += (int'(dma_rd_len) + 63) / 64;
                $display("[%0t] job %0d read: addr %h len %0d", $time, slot_job[read_slot], dma_rd_addr, dma_rd_len);
                if (dma_rd_len != 0) begin
                    if (cq_tail - cq_head >= READ_QUEUE) fail("read queue overflow in the bench");
                    cq_slot[cq_tail % READ_QUEUE] = read_slot;
                    cq_read[cq_tail % READ_QUEUE] = r;
                    cq_ready[cq_tail % READ_QUEUE] = cycle + mode_cpl_latency_min;
                    cq_tail++;
                end
                checked_reads++;
                last_progress = cycle;
            end else if (rd_taken) begin
                int r;
                if (read_slot >= slots_accepted) begin
                    fail($sformatf("read request with no job waiting: addr %h len %0d", dma_rd_addr, dma_rd_len));
                end
                r = job_read_base[slot_job[read_slot]] + read_index;
                if (dma_rd_addr !== read_addr[r] || dma_rd_len !== 13'(read_len[r])) begin
                    fail($sformatf("job %0d read %0d: addr %h len %0d, expected addr %h len %0d", slot_job[read_slot],
                                   read_index, dma_rd_addr, dma_rd_len, read_addr[r], read_len[r]));
                end
                if (cq_tail - cq_head >= READ_QUEUE) fail("read queue overflow in the bench");
                cq_slot[cq_tail % READ_QUEUE] = read_slot;
                cq_read[cq_tail % READ_QUEUE] = r;
                cq_ready[cq_tail % READ_QUEUE] = cycle + mode_cpl_latency_min
                    + (mode_cpl_latency_max > mode_cpl_latency_min
                       ? longint'(rng_rd % 64'(mode_cpl_latency_max - mode_cpl_latency_min + 1)) : 0);
                cq_tail++;
                checked_reads++;
                last_progress = cycle;
                read_index++;
                if (read_index == job_reads[slot_job[read_slot]]) begin
                    read_index = 0;
                    read_slot++;
                end
            end
            dma_rd_ready <= mode_rd_ready >= 100 || int'(rng_rd % 100) < mode_rd_ready;
            rng_rd <= next_random(rng_rd);

            // Completion source
            if (cpl_taken) begin
                int slot;
                longint ord;
                slot = cq_slot[cq_head % READ_QUEUE];
                ord = slot_ord_base[slot] + slot_beats_done[slot];
                cpl_cycle[ord % CPL_RING] = cycle;
                slot_beats_done[slot]++;
                if (slot_beats_done[slot] == slot_beats_due[slot]) slot_last_cpl_cycle[slot] = cycle;
                last_progress = cycle;
                cpl_beat++;
                if (dma_cpl_last) begin
                    cpl_beat = 0;
                    cq_head++;
                end
                cpl_gap_left = mode_cpl_gap > 0 && int'(rng_cpl % 100) < mode_cpl_gap ? int'(rng_cpl[15:8] % 8) + 1 : 0;
            end
            if (cpl_taken || !dma_cpl_valid) begin
                if (cpl_gap_left > 0) begin
                    cpl_gap_left--;
                    dma_cpl_valid <= 1'b0;
                    dma_cpl_data <= random_beat(rng_cpl);
                end else if (cq_head < cq_tail && cycle + 1 >= cq_ready[cq_head % READ_QUEUE]) begin
                    logic last;
                    dma_cpl_data <= completion_beat(cq_read[cq_head % READ_QUEUE], cpl_beat, last);
                    dma_cpl_last <= last;
                    dma_cpl_error <= read_error[cq_read[cq_head % READ_QUEUE]] != 0;
                    dma_cpl_valid <= 1'b1;
                end else begin
                    dma_cpl_valid <= 1'b0;
                    dma_cpl_data <= random_beat(rng_cpl);
                    dma_cpl_last <= rng_cpl[0];
                    dma_cpl_error <= rng_cpl[1];
                end
            end
            rng_cpl <= next_random(rng_cpl);

            // Completion notices
            if (checks_on && dma_done_valid === 1'b1) begin
                if (done_slot >= slots_accepted) fail("dma_done_valid with no job in flight");
                if (slot_beats_done[done_slot] != slot_beats_due[done_slot] || slot_last_cpl_cycle[done_slot] >= cycle) begin
                    fail($sformatf("job %0d done before its last completion beat was taken (%0d of %0d beats)",
                                   slot_job[done_slot], slot_beats_done[done_slot], slot_beats_due[done_slot]));
                end
                if (dma_done_error !== 1'(job_done_error[slot_job[done_slot]])) begin
                    fail($sformatf("job %0d dma_done_error %b, expected %0d", slot_job[done_slot], dma_done_error,
                                   job_done_error[slot_job[done_slot]]));
                end
                events[COUNT_JOBS]++;
                if (job_done_error[slot_job[done_slot]] != 0) events[COUNT_ERRORS]++;
                slot_done_seen[done_slot] = 1'b1;
                slot_done_cycle[done_slot] = cycle;
                if (slot_finished(done_slot)) slots_finished++;
                if (dma_done_error) $display("[%0t] job %0d done with an error", $time, slot_job[done_slot]);
                else $display("[%0t] job %0d done", $time, slot_job[done_slot]);
                done_slot++;
                checked_dones++;
                last_progress = cycle;
            end

            // MAC sink
            mac_pending = mac_tvalid === 1'b1 && !mac_tready;
            mac_data_held = mac_tdata;
            mac_keep_held = mac_tkeep;
            mac_last_held = mac_tlast;
            mac_user_held = mac_tuser;
            if (mac_taken && checks_on) begin
                check_output_beat();
                last_progress = cycle;
            end
            if (mac_taken && mac_budget > 0) mac_budget--;

            // Start a long stall now and then, in thousandths of the cycles
            if (mac_stall_left > 0) mac_stall_left--;
            else if (int'((rng_mac >> 16) % 1000) < mode_mac_stall) begin
                mac_stall_left = 1 + int'((rng_mac >> 32) % 64'(mode_mac_stall_max));
            end
            mac_tready <= (!mac_hold || mac_budget > 0) && mac_stall_left == 0
                          && (mode_mac_ready >= 100 || int'(rng_mac % 100) < mode_mac_ready);
            rng_mac <= next_random(rng_mac);

            if (slots_finished < slots_accepted || desc_slot < slots_pushed) busy_cycles++;
        end
    end

    // Register master: request early in the cycle, address and data late, as the input budget allows
    localparam int MASTER_IDLE = 0;
    localparam int MASTER_WAIT_ACK = 1;
    localparam int MASTER_HOLD = 2;
    localparam int MASTER_WAIT_LOW = 3;

    localparam int ACCESS_PLAIN = 0;
    localparam int ACCESS_EITHER = 1;
    localparam int ACCESS_COUNT_READ = 2;
    localparam int ACCESS_COUNT_WRITE = 3;
    localparam int ACCESS_STATUS = 4;
    localparam int ACCESS_IDENT = 5;
    localparam int ACCESS_PROBE = 6;
    localparam int ACCESS_ABANDON = 7;
    localparam int ACCESS_OUT_COUNT = 8;

    int           request_posted;
    int           request_taken;
    int           request_done;
    int           request_acked;
    bit           request_write;
    int           request_kind;
    logic [15:0]  request_addr;
    logic [31:0]  request_data;
    logic [31:0]  request_mask;
    logic [31:0]  request_other;
    int           request_hold;
    int           request_index;
    logic [31:0]  probe_value;

    // OUT_JOB_COUNT lies between the jobs sent whole when the request rose and the jobs accepted by its acknowledge
    localparam logic [15:0] REG_OUT_JOB_COUNT = 16'h0030;
    localparam int OUT_COUNT_POLLS = 200;

    int           req_out_sent;
    int           req_out_phase;
    logic [31:0]  out_count_value;

    int           master_state;
    int           master_timer;
    int           master_hold_left;
    bit           master_first;
    logic [31:0]  master_rdata;
    logic [63:0]  rng_reg;
    int           master_phase;
    longint       req_events_early [4];
    int           req_slots_finished;
    int           req_slots_accepted;
    bit           req_outstanding;
    longint       req_busy_cycles;
    bit           reg_rst_prev;
    bit           reg_checks_on;

    // Count register model: value = written + events since, with the write instant inside its window
    logic [31:0]  count_written [4];
    longint       count_sub_min [4];
    longint       count_sub_max [4];

    task automatic master_start();
        request_taken++;
        master_state = MASTER_WAIT_ACK;
        master_timer = 0;
        master_first = 1'b1;
        reg_req <= #0.2 1'b1;
        reg_addr <= #3.9 request_addr;
        reg_write <= #3.9 request_write;
        reg_wdata <= #3.9 request_write ? request_data : rng_reg[31:0];
        for (int i = 0; i < 4; i++) begin
            req_events_early[i] = event_history[i][4];
        end
        req_slots_finished = slots_finished;
        req_slots_accepted = slots_accepted;
        req_outstanding = slots_finished < slots_accepted;
        req_out_sent = out_slot;
        req_out_phase = phase;
        req_busy_cycles = busy_cycles;
        if (request_addr >= 16'h1000 && request_addr < 16'h1800) template_access_active = 1'b1;
        if (request_write && request_addr >= 16'h1000 && request_addr < 16'h1800) template_write_start = cycle;
        if (request_write && request_addr == REG_CTRL) begin
            enable_state = 1;
            enable_phase = phase;
        end
    endtask

    task automatic master_drop_request();
        reg_req <= #0.2 1'b0;
        reg_addr <= #3.9 rng_reg[47:32];
        reg_write <= #3.9 rng_reg[48];
        reg_wdata <= #3.9 rng_reg[31:0];
    endtask

    task automatic master_acknowledged();
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        int index;
        value = reg_rdata;
        master_rdata = value;
        request_acked++;
        index = request_index;
        if (request_addr >= 16'h1000 && request_addr < 16'h1800) begin
            template_access_active = 1'b0;
            template_access_end = cycle;
            if (request_write) template_write_end = cycle;
        end
        if (request_write && request_addr == REG_CTRL) begin
            enable_state = request_data[0] ? 2 : 0;
            enable_phase = phase;
        end
        case (request_kind)
            ACCESS_PLAIN: begin
                if (!request_write && ((value ^ request_data) & request_mask) != 0) begin
                    fail($sformatf("register %h read %h, expected %h under mask %h", request_addr, value, request_data,
                                   request_mask));
                end
            end
            ACCESS_EITHER: begin
                if (value != request_data && value != request_other) begin
                    fail($sformatf("register %h read %h, expected %h or %h", request_addr, value, request_data, request_other));
                end
            end
            ACCESS_COUNT_READ: begin
                low = count_written[index] + 32'(req_events_early[index] > count_sub_min[index]
                                                 ? req_events_early[index] - count_sub_min[index] : 0);
                high = count_written[index] + 32'(events[index] - count_sub_max[index]);
                if (32'(value - low) > 32'(high - low)) begin
                    fail($sformatf("count register %h read %0d, expected %0d to %0d", request_addr, value, low, high));
                end
                $display("[%0t] count register %h = %0d (%0d to %0d)", $time, request_addr, value, low, high);
            end
            ACCESS_COUNT_WRITE: begin
                count_written[index] = request_data;
                count_sub_min[index] = events[index];
                count_sub_max[index] = req_events_early[index];
            end
            ACCESS_STATUS, ACCESS_PROBE: begin
                if (value[6:4] > 3'd4 || value[10:8] > 3'd4) begin
                    fail($sformatf("STATUS %h counts more than four entries", value));
                end
                if (req_outstanding && slots_finished == req_slots_finished && !value[0]) begin
                    fail($sformatf("STATUS %h has BUSY clear while a job was in flight", value));
                end
                if (!req_outstanding && slots_accepted == req_slots_accepted && busy_cycles == req_busy_cycles
                    && (value & 32'h771) != 0) begin
                    fail($sformatf("STATUS %h while the block was idle", value));
                end
                probe_value = value;
                $display("[%0t] STATUS = %h", $time, value);
            end
            ACCESS_OUT_COUNT: begin
                if (req_out_phase == phase && (value < 32'(req_out_sent) || value > 32'(slots_accepted))) begin
                    fail($sformatf("OUT_JOB_COUNT read %0d, expected %0d to %0d", value, req_out_sent, slots_accepted));
                end
                out_count_value = value;
                $display("[%0t] OUT_JOB_COUNT = %0d (%0d to %0d)", $time, value, req_out_sent, slots_accepted);
            end
            ACCESS_IDENT: begin
                logic [15:0] expect_ident;
                expect_ident = flex_switched ? flex_next : flex_value;
                if (value != {16'h0, expect_ident}) begin
                    fail($sformatf("flow %0d counter read %h, expected %h", flex_flow, value, expect_ident));
                end
                $display("[%0t] flow %0d counter = %h as the sent datagrams imply", $time, flex_flow, value);
                flex_flow = -1;
            end
            default: ;
        endcase
    endtask

    always @(posedge reg_clk) begin
        bit reset_now;
        reset_now = !reg_rst_n;
        reg_rst_prev <= reg_rst_n;
        rng_reg <= next_random(rng_reg);

        if (master_phase != phase) begin
            master_phase = phase;
            for (int i = 0; i < 4; i++) begin
                count_written[i] = 0;
                count_sub_min[i] = 0;
                count_sub_max[i] = 0;
            end
        end

        if (reset_now) begin
            // The bench's own port logic is reset with the block's register side
            if (reg_checks_on && !reg_rst_prev && reg_ack !== 1'b0) fail("reg_ack high during the register reset");
            reg_checks_on <= 1'b1;
            if (master_state != MASTER_IDLE) begin
                if (master_state == MASTER_WAIT_ACK) request_acked++;
                request_done++;
                template_access_active = 1'b0;
                template_access_end = cycle;
                if (request_write && request_addr == REG_CTRL) enable_state = 2;
                $display("[%0t] register access to %h abandoned by the register reset", $time, request_addr);
            end
            master_state = MASTER_IDLE;
            master_drop_request();
        end else begin
            case (master_state)
                MASTER_IDLE: begin
                    if (reg_checks_on && reg_ack !== 1'b0) fail("reg_ack high with no request");
                    if (request_posted > request_taken) master_start();
                end
                MASTER_WAIT_ACK: begin
                    master_timer++;
                    if (reg_ack === 1'b1) begin
                        if (master_first) fail("reg_ack already high in the cycle the request rose");
                        master_acknowledged();
                        if (request_hold > 0) begin
                            master_hold_left = request_hold;
                            master_state = MASTER_HOLD;
                        end else begin
                            master_drop_request();
                            master_state = MASTER_WAIT_LOW;
                        end
                        master_timer = 0;
                    end else if (reg_ack !== 1'b0) begin
                        fail("reg_ack unknown");
                    end else if (master_timer > REG_TIMEOUT) begin
                        fail($sformatf("no reg_ack for the access to %h", request_addr));
                    end
                    master_first = 1'b0;
                end
                MASTER_HOLD: begin
                    if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while reg_req was still high (access to %h)", request_addr));
                    if (!request_write && reg_rdata !== master_rdata) fail("reg_rdata changed while reg_ack was high");
                    master_hold_left--;
                    if (master_hold_left == 0) begin
                        master_drop_request();
                        master_state = MASTER_WAIT_LOW;
                    end
                end
                MASTER_WAIT_LOW: begin
                    master_timer++;
                    if (reg_ack === 1'b1) begin
                        if (!request_write && reg_rdata !== master_rdata) fail("reg_rdata changed while reg_ack was high");
                        if (master_timer > REG_TIMEOUT) fail("reg_ack stays high after reg_req fell");
                    end else begin
                        request_done++;
                        master_state = MASTER_IDLE;
                        if (request_posted > request_taken) master_start();
                    end
                end
                default: fail("register master lost");
            endcase
        end
    end

    // Script
    task automatic post_access(input bit write, input int kind, input logic [15:0] addr, input logic [31:0] data,
                               input logic [31:0] mask, input logic [31:0] other, input int hold, input int index);
        while (request_done != request_posted) @(negedge core_clk);
        request_write = write;
        request_kind = kind;
        request_addr = addr;
        request_data = data;
        request_mask = mask;
        request_other = other;
        request_hold = hold;
        request_index = index;
        request_posted++;
    endtask

    task automatic join_access();
        while (request_done != request_posted) @(negedge core_clk);
    endtask

    task automatic access(input bit write, input int kind, input logic [15:0] addr, input logic [31:0] data,
                          input logic [31:0] mask, input logic [31:0] other, input int index);
        post_access(write, kind, addr, data, mask, other, 0, index);
        join_access();
    endtask

    task automatic push_job(input int job);
        if (job < 0 || job >= job_count) fail($sformatf("script pushes unknown job %0d", job));
        push_request_job[push_requests % 1024] = job;
        push_requests++;
        last_progress = cycle;
    endtask

    function automatic bit idle();
        return push_requests_taken == push_requests && slots_finished == slots_pushed && desc_slot == slots_pushed;
    endfunction

    task automatic wait_core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic core_reset(input int length, input int job);
        @(negedge core_clk);
        $display("[%0t] core reset for %0d cycles, %0d packets into the phase", $time, length, phase_packets);
        core_rst_n = 1'b0;
        repeat (length) @(negedge core_clk);
        if (job >= 0) push_job(job);
        core_rst_n = 1'b1;
        @(posedge core_clk);
    endtask

    // Start a core reset, and a register reset some cycles into it, and go on with the script while they run
    int           resets_running;

    task automatic reset_overlap(input int core_length, input int reg_delay, input int reg_length);
        resets_running = 2;
        fork
            begin
                core_reset(core_length, -1);
                resets_running--;
            end
            begin
                wait_core_cycles(reg_delay);
                reg_reset(reg_length);
                resets_running--;
            end
        join_none
        while (core_rst_n) @(negedge core_clk);
    endtask

    task automatic reg_reset(input int length);
        @(posedge reg_clk);
        #0.2;
        $display("[%0t] register reset for %0d cycles", $time, length);
        reg_rst_n = 1'b0;
        repeat (length) @(posedge reg_clk);
        #0.2;
        reg_rst_n = 1'b1;
    endtask

    // Abandon a write that waits in the core reset, with the master's next write on the bus as reg_rst_n falls
    // The master drops reg_req and drives the next write from the reg_clk edge that drives reg_rst_n low, and the
    // core reset ends the given number of core_clk cycles after that edge.
    task automatic reset_switch(input logic [15:0] addr, input logic [31:0] data, input logic [15:0] next_addr,
                                input logic [31:0] next_data, input int delay, input int core_cycles);
        join_access();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        post_access(1'b1, ACCESS_PLAIN, addr, data, '1, '0, 0, 0);
        while (request_taken != request_posted || reg_req !== 1'b1) @(negedge core_clk);
        repeat (delay) @(posedge reg_clk);
        #0.2;
        $display("[%0t] register reset with a write of %h to %h waiting in the core reset, %h to %h on the bus",
                 $time, data, addr, next_data, next_addr);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b1;
        reg_addr = next_addr;
        reg_wdata = next_data;
        repeat (core_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        #0.2;
        reg_rst_n = 1'b1;
    endtask

    task automatic run_script();
        string op;
        logic [63:0] a [MAX_ARGS];
        for (int c = 0; c < command_count; c++) begin
            op = command_op[c];
            for (int i = 0; i < MAX_ARGS; i++) a[i] = command_arg[c][i];
            @(negedge core_clk);
            case (op)
                "seed": ;
                "note": $display("[%0t] %s", $time, command_text[c].substr(5, command_text[c].len() - 2));
                "watchdog": watchdog_cycles = longint'(a[0]);
                "mode": run_mode(c);
                "wr": access(1'b1, ACCESS_PLAIN, a[0][15:0], a[1][31:0], '1, '0, 0);
                "rd": access(1'b0, ACCESS_PLAIN, a[0][15:0], a[1][31:0], a[2][31:0], '0, 0);
                "rd_either": access(1'b0, ACCESS_EITHER, a[0][15:0], a[1][31:0], '1, a[2][31:0], 0);
                "rd_start": begin
                    $display("[%0t] start a read of %h", $time, a[0][15:0]);
                    post_access(1'b0, ACCESS_PLAIN, a[0][15:0], a[1][31:0], a[2][31:0], '0, int'(a[3]), 0);
                end
                "wr_start": begin
                    $display("[%0t] start a write of %h to %h", $time, a[1][31:0], a[0][15:0]);
                    post_access(1'b1, ACCESS_PLAIN, a[0][15:0], a[1][31:0], '1, '0, 0, 0);
                end
                "reg_join": join_access();
                "wait_ack": while (request_acked != request_posted) @(negedge core_clk);
                "wait_request": while (request_taken != request_posted || reg_req !== 1'b1) @(negedge core_clk);
                "rd_count": access(1'b0, ACCESS_COUNT_READ, 16'h0020 + 16'(4 * a[0]), '0, '1, '0, int'(a[0]));
                "wr_count": begin
                    $display("[%0t] write %0d to count register %h under traffic", $time, a[1][31:0], 16'h0020 + 16'(4 * a[0]));
                    access(1'b1, ACCESS_COUNT_WRITE, 16'h0020 + 16'(4 * a[0]), a[1][31:0], '1, '0, int'(a[0]));
                end
                "rd_status": access(1'b0, ACCESS_STATUS, REG_STATUS, '0, '0, '0, 0);
                "push": begin
                    $display("[%0t] push job %0d: template %0d, %0d bytes, MSS %0d", $time, a[0], job_desc[a[0]][47:44],
                             job_desc[a[0]][63:48], job_desc[a[0]][125:112]);
                    push_job(int'(a[0]));
                end
                "wait_idle": begin
                    $display("[%0t] wait for the jobs to finish", $time);
                    while (!idle()) @(negedge core_clk);
                    wait_core_cycles(20);
                    join_access();
                end
                "wait_packets": begin
                    while (phase_packets < longint'(a[0])) @(negedge core_clk);
                end
                "wait_first": begin
                    while (!slot_lookup_started(int'(a[0]))) @(negedge core_clk);
                    $display("[%0t] job %0d has started sending", $time, a[0]);
                end
                "wait_cycles": wait_core_cycles(int'(a[0]));
                "settle": settle(int'(a[0]));
                "mac_hold": begin
                    if (a[0] != 0) $display("[%0t] hold mac_tready low", $time);
                    else $display("[%0t] release mac_tready", $time);
                    mac_hold = a[0] != 0;
                    mac_budget = 0;
                end
                "core_reset": core_reset(int'(a[0]), int'($signed(a[1])));
                "reg_reset": begin
                    reg_reset(int'(a[0]));
                end
                "reset_overlap": reset_overlap(int'(a[0]), int'(a[1]), int'(a[2]));
                "reset_join": while (resets_running != 0) @(negedge core_clk);
                "reset_switch": reset_switch(a[0][15:0], a[1][31:0], a[2][15:0], a[3][31:0], int'(a[4]), int'(a[5]));
                "ident_write": begin
                    join_access();
                    $display("[%0t] write %h to the counter of flow %0d under traffic", $time, a[1][15:0], a[0]);
                    flex_flow = int'(a[0]);
                    flex_value = a[1][15:0];
                    flex_switched = 1'b0;
                    flex_have_segment = 1'b0;
                    flex_required_slot = MAX_SLOTS;
                    access(1'b1, ACCESS_PLAIN, REG_IDENT + 16'(4 * a[0]), {16'h0, a[1][15:0]}, '1, '0, 0);
                    flex_required_slot = slots_pushed + (push_requests - push_requests_taken);
                end
                "ident_check": access(1'b0, ACCESS_IDENT, REG_IDENT + 16'(4 * a[0]), '0, '1, '0, 0);
                "push_until_segq": fill_segment_queue(c);
                "rd_out_count": access(1'b0, ACCESS_OUT_COUNT, REG_OUT_JOB_COUNT, '0, '1, '0, 0);
                "wait_out_count": wait_out_count(a[0][31:0], int'(a[1]));
                "wait_done": begin
                    while (!slot_lookup_done(int'(a[0]))) @(negedge core_clk);
                    $display("[%0t] job %0d has all its payload", $time, a[0]);
                end
                "figure": run_figure(int'(a[0]), command_text[c]);
                "end": begin
                    join_access();
                    if (throughput_misses > 0) fail($sformatf("output idled in %0d throughput windows:%s", throughput_misses,
                                                              throughput_missed));
                    return;
                end
                default: fail($sformatf("unknown command %s", op));
            endcase
        end
        fail("script has no end");
    endtask

    // Wait until no port has moved for the given cycles, then close the jobs outside the ranges
    // Each of them must have given its one dma_done_valid pulse, after its last completion beat.
    task automatic settle(input int quiet);
        $display("[%0t] wait for %0d cycles without a transfer", $time, quiet);
        last_transfer = cycle;
        while (push_requests_taken < push_requests || cycle - last_transfer < quiet) @(negedge core_clk);
        if (desc_slot != slots_pushed) fail($sformatf("%0d descriptors never accepted", slots_pushed - desc_slot));
        if (done_slot != slots_accepted) begin
            fail($sformatf("job %0d gave no dma_done_valid pulse (%0d pulses for %0d jobs)", slot_job[done_slot],
                           done_slot, slots_accepted));
        end
        for (int s = 0; s < slots_accepted; s++) begin
            if (slot_beats_done[s] != slot_beats_due[s]) begin
                fail($sformatf("job %0d took %0d of its %0d completion beats", slot_job[s], slot_beats_done[s],
                               slot_beats_due[s]));
            end
            if (slot_beats_due[s] > 0 && slot_last_cpl_cycle[s] >= slot_done_cycle[s]) begin
                fail($sformatf("job %0d done before its last completion beat was taken", slot_job[s]));
            end
        end
        while (out_slot < slots_accepted) begin
            if (!job_undefined[slot_job[out_slot]]) begin
                fail($sformatf("job %0d: %0d of its %0d packets sent", slot_job[out_slot], out_packet,
                               job_packets[slot_job[out_slot]]));
            end
            close_undefined(out_slot);
        end
        if (read_slot < slots_accepted && job_any_reads[slot_job[read_slot]]) begin
            read_slot++;
            read_index = 0;
        end
        if (read_slot != slots_accepted) fail($sformatf("job %0d has reads still to come", slot_job[read_slot]));
    endtask

    function automatic bit slot_lookup_started(input int job);
        for (int s = 0; s < slots_pushed; s++) begin
            if (slot_job[s] == job && (s < out_slot || (s == out_slot && (out_packet > 0 || out_beat > 0)))) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit slot_lookup_done(input int job);
        for (int s = 0; s < slots_pushed; s++) begin
            if (slot_job[s] == job && slot_done_seen[s]) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Read OUT_JOB_COUNT until it reaches a job's number, letting the held MAC take one beat after each read
    // The MAC takes no more than the given number of beats, so that the job's own packets stay in the block.
    task automatic wait_out_count(input logic [31:0] wanted, input int beats);
        int taken;
        taken = 0;
        for (int poll = 0; poll < OUT_COUNT_POLLS; poll++) begin
            access(1'b0, ACCESS_OUT_COUNT, REG_OUT_JOB_COUNT, '0, '1, '0, 0);
            if (out_count_value >= wanted) begin
                $display("[%0t] OUT_JOB_COUNT reached %0d after the MAC took %0d beats", $time, wanted, taken);
                return;
            end
            if (taken < beats) begin
                mac_budget = 1;
                while (mac_budget > 0) @(negedge core_clk);
                taken++;
            end
        end
        fail($sformatf("OUT_JOB_COUNT stays below %0d after %0d reads", wanted, OUT_COUNT_POLLS));
    endtask

    task automatic run_mode(input int c);
        string name;
        int got;
        int first;
        int second;
        name = "";
        got = $sscanf(command_text[c], "%s %s %d %d", name, name, first, second);
        case (name)
            "mac_ready": mode_mac_ready = first;
            "mac_stall": begin
                mode_mac_stall = first;
                mode_mac_stall_max = second > 0 ? second : 1;
            end
            "rd_ready": mode_rd_ready = first;
            "desc_gap": mode_desc_gap = first;
            "cpl_gap": mode_cpl_gap = first;
            "cpl_latency": begin
                mode_cpl_latency_min = first;
                mode_cpl_latency_max = second;
            end
            "latency_check": begin
                mode_latency_check = first;
                mode_latency_slack = second;
            end
            "latency_strict": mode_latency_strict = first != 0;
            default: fail($sformatf("unknown mode %s", name));
        endcase
    endtask

    task automatic fill_segment_queue(input int c);
        int wanted;
        int status_entries;
        wanted = int'(command_arg[c][0]);
        for (int i = 1; i < command_args[c]; i++) begin
            push_job(int'(command_arg[c][i]));
            wait_core_cycles(150);
            access(1'b0, ACCESS_PROBE, REG_STATUS, '0, '0, '0, 0);
            status_entries = int'(probe_value[10:8]);
            $display("[%0t] %0d fillers pushed, %0d segments queued", $time, i, status_entries);
            if (status_entries == wanted) return;
            if (status_entries > wanted) fail($sformatf("segment queue went past %0d entries", wanted));
        end
        fail($sformatf("segment queue never reached %0d entries", wanted));
    endtask

    // Checked windows report at the end of the run, so that every window of the run prints its figure.
    task automatic run_figure(input int kind, input string text);
        longint beats_scaled;
        if (kind != 0) begin
            mode_figure = kind;
            window_cycles = 0;
            window_beats = 0;
            figure_start = cycle;
            idle_reports = 0;
            stall_idle = 0;
            stall_late = 0;
            stall_waiting = -1;

            // Take the label that follows "figure 2"
            figure_label = text.len() > 9 ? text.substr(9, text.len() - 1) : "";
            while (figure_label.len() > 0 && (figure_label.getc(figure_label.len() - 1) == "\n"
                                              || figure_label.getc(figure_label.len() - 1) == "\r")) begin
                figure_label = figure_label.substr(0, figure_label.len() - 2);
            end
            if (figure_label != "") $display("[%0t] throughput window: %s", $time, figure_label);
            return;
        end
        beats_scaled = window_cycles > 0 ? window_beats * 100000 / window_cycles : 0;
        $display("output busy in %0d of %0d window cycles (%0d.%03d%%), %0d cycles in all", window_beats,
                 window_cycles, beats_scaled / 1000, beats_scaled % 1000, cycle - figure_start);
        if (mode_figure == 1) begin
            $display("FIGURE mac_beat_pct %0d.%03d", beats_scaled / 1000, beats_scaled % 1000);
            $display("FIGURE cycles %0d", cycle - figure_start);
            report_input_rules();
        end else if (mode_figure == 3) begin
            $display("stall throughput %s: %0d idle cycles with mac_tready high and a summed segment waiting, %0d late segment starts",
                     figure_label, stall_idle, stall_late);
            if (stall_idle != 0 || window_cycles == 0) begin
                throughput_misses++;
                throughput_missed = $sformatf("%s %s (%0d of %0d idle, %0d late starts);", throughput_missed, figure_label,
                                              stall_idle, window_cycles, stall_late);
            end
        end else begin
            $display("throughput %s: %0d.%03d%%, %0d idle cycles with a summed segment waiting", figure_label,
                     beats_scaled / 1000, beats_scaled % 1000, window_cycles - window_beats);
            if (window_beats != window_cycles || window_cycles == 0) begin
                throughput_misses++;
                throughput_missed = $sformatf("%s %s (%0d of %0d idle);", throughput_missed, figure_label,
                                              window_cycles - window_beats, window_cycles);
            end
        end
        mode_figure = 0;
    endtask

    // Input rules
    // Both rules are counted from port transfers alone. A cycle counts as required when the rule wants
    // dma_cpl_ready high, or dma_rd_valid high with dma_rd_ready high, and as met when it is.
    localparam int HELD_WORDS_FULL = 515;
    localparam int SEGMENTS_FULL = 4;
    localparam int READ_DELAY = 3;
    localparam int RESET_CYCLES = 8;
    // mac_tready history, bit i standing for the cycle i + 1 before the judged one
    localparam int MAC_LOW_BIT = 1;

    int           packet_payload [MAX_PACKETS];
    int           packet_header [MAX_PACKETS];
    bit           input_prepared;
    bit           input_everywhere;
    longint       input_reset_age;
    longint       input_desc_bytes;
    longint       input_desc_recent [READ_DELAY - 1];
    longint       input_read_bytes;
    longint       input_beats;
    longint       input_words_sent;
    longint       input_segments_done;
    longint       input_segments_started;
    int           input_cpl_slot;
    int           input_cpl_beat;
    longint       input_cpl_next_end;
    int           input_out_slot;
    int           input_out_packet;
    int           input_out_beat;
    longint       input_out_payload;
    longint       input_out_word_base;
    bit [7:0]     input_mac_low;
    longint       cpl_required;
    longint       cpl_met;
    longint       read_required;
    longint       read_met;
    int           input_reports;
    longint       span_first;
    longint       span_last;
    longint       span_beats;

    // Split each segment's payload over its packets
    // Fragments after the first carry the outer headers only, whose length is what the segment's payload leaves.
    task automatic prepare_input_rules();
        for (int j = 0; j < job_count; j++) begin
            int length;
            int mss;
            int segment;
            int p;
            length = int'(job_desc[j][63:48]);
            mss = int'(job_desc[j][125:112]);
            segment = 0;
            p = job_packet_base[j];
            while (p < job_packet_base[j] + job_packets[j]) begin
                int count;
                int segment_payload;
                int rest;
                int others;
                segment_payload = length - segment * mss < mss ? length - segment * mss : mss;
                count = 1;
                while (!(packet_flags[p + count - 1] & FLAG_LAST_OF_SEGMENT)) count++;
                packet_header[p] = job_hdr_len[j];
                packet_payload[p] = packet_len[p] - job_hdr_len[j];
                rest = segment_payload - packet_payload[p];
                others = 0;
                for (int k = 1; k < count; k++) others += packet_len[p + k];
                if (count == 1 ? rest != 0 : (others - rest) % (count - 1) != 0) begin
                    fail($sformatf("input rules: job %0d segment %0d does not split into %0d packets", j, segment, count));
                end
                for (int k = 1; k < count; k++) begin
                    packet_header[p + k] = (others - rest) / (count - 1);
                    packet_payload[p + k] = packet_len[p + k] - packet_header[p + k];
                end
                p += count;
                segment++;
            end
        end
        input_prepared = 1'b1;
    endtask

    task automatic clear_input_rules();
        input_reset_age = 0;
        input_desc_bytes = 0;
        for (int i = 0; i < READ_DELAY - 1; i++) input_desc_recent[i] = 0;
        input_read_bytes = 0;
        input_beats = 0;
        input_words_sent = 0;
        input_segments_done = 0;
        input_segments_started = 0;
        input_cpl_slot = 0;
        input_cpl_beat = 0;
        input_cpl_next_end = -1;
        input_out_slot = 0;
        input_out_packet = 0;
        input_out_beat = 0;
        input_out_payload = 0;
        input_out_word_base = 0;
        input_mac_low = '0;
    endtask

    // Start the counts afresh at a slot, past a job outside the ranges whose segments are not known
    // The beats that the slot has already taken are not counted, so the rules are not judged across such a job.
    task automatic skip_input_rules(input int slot);
        input_cpl_slot = slot;
        input_cpl_beat = 0;
        input_out_slot = slot;
        input_out_packet = 0;
        input_out_beat = 0;
        input_out_payload = 0;
        input_out_word_base = input_beats;
        input_words_sent = input_beats;
        input_segments_started = input_segments_done;
    endtask

    function automatic longint first_end(input int job);
        int length;
        int mss;
        length = int'(job_desc[job][63:48]);
        mss = int'(job_desc[job][125:112]);
        return (length < mss ? length : mss) - 1;
    endfunction

    // Count the segment ends in an accepted completion beat
    task automatic count_cpl_beat();
        int job;
        longint length;
        longint mss;
        job = slot_job[input_cpl_slot];
        if (job_undefined[job]) begin
            input_beats++;
            return;
        end
        length = longint'(job_desc[job][63:48]);
        mss = longint'(job_desc[job][125:112]);
        if (input_cpl_beat == 0) input_cpl_next_end = first_end(job);
        while (input_cpl_next_end < 64 * (input_cpl_beat + 1) && input_cpl_next_end < length) begin
            input_segments_done++;
            input_cpl_next_end = input_cpl_next_end == length - 1 ? length
                                 : (input_cpl_next_end + mss < length - 1 ? input_cpl_next_end + mss : length - 1);
        end
        input_beats++;
        input_cpl_beat++;
        if (input_cpl_beat == job_beats_in[job]) begin
            input_cpl_beat = 0;
            input_cpl_slot++;
        end
    endtask

    // Count the payload words whose last byte a MAC beat sent, and the segments it began
    task automatic count_mac_beat();
        int job;
        int p;
        int beats;
        longint sent;
        longint length;
        job = slot_job[input_out_slot];
        if (job_undefined[job]) return;
        p = job_packet_base[job] + input_out_packet;
        beats = (packet_len[p] + 63) / 64;
        length = longint'(job_desc[job][63:48]);
        if (input_out_beat == 0 && (packet_flags[p] & FLAG_FIRST_OF_SEGMENT)) input_segments_started++;
        sent = 64 * (input_out_beat + 1) - packet_header[p];
        if (sent < 0) sent = 0;
        if (sent > packet_payload[p]) sent = packet_payload[p];
        sent += input_out_payload;
        input_words_sent = input_out_word_base + (sent == length ? job_beats_in[job] : sent / 64);
        input_out_beat++;
        if (input_out_beat == beats) begin
            input_out_beat = 0;
            input_out_payload += packet_payload[p];
            input_out_packet++;
            if (input_out_packet == job_packets[job]) begin
                input_out_packet = 0;
                input_out_payload = 0;
                input_out_word_base += job_beats_in[job];
                input_out_slot++;
            end
        end
    endtask

    always @(posedge core_clk) begin
        bit counting;
        bit low_allowed;
        longint held;
        longint pending;
        longint due;
        longint accepted;

        if (!input_prepared && job_count > 0) prepare_input_rules();
        counting = checks_on && !finished && (mode_figure == 1 || input_everywhere);

        if (!core_rst_n || !rst_sampled) begin
            clear_input_rules();
        end else begin
            input_reset_age++;

            // Judge this cycle from the transfers of the cycles before it
            held = input_beats - input_words_sent;
            pending = input_segments_done - input_segments_started;
            due = input_desc_bytes;
            for (int i = 0; i < READ_DELAY - 1; i++) due -= input_desc_recent[i];
            low_allowed = held >= HELD_WORDS_FULL || pending >= SEGMENTS_FULL
                          || input_mac_low[MAC_LOW_BIT];
            if (counting && input_reset_age > RESET_CYCLES) begin
                if (!low_allowed) begin
                    cpl_required++;
                    if (dma_cpl_ready === 1'b1) cpl_met++;
                    else if (input_reports < 8) begin
                        $display("[%0t] input rules: dma_cpl_ready low with %0d words held, %0d segments waiting",
                                 $time, held, pending);
                        input_reports++;
                    end
                end
                if (dma_rd_ready && input_read_bytes < due) begin
                    read_required++;
                    if (dma_rd_valid === 1'b1) read_met++;
                    else if (input_reports < 8) begin
                        $display("[%0t] input rules: read held back with %0d of %0d bytes requested", $time,
                                 input_read_bytes, due);
                        input_reports++;
                    end
                end
            end

            // Count this cycle's transfers
            accepted = dma_desc_valid && dma_desc_ready === 1'b1 ? longint'(dma_desc_data[63:48]) : 0;
            for (int i = READ_DELAY - 2; i > 0; i--) input_desc_recent[i] = input_desc_recent[i - 1];
            input_desc_recent[0] = accepted;
            input_desc_bytes += accepted;
            if (dma_rd_valid === 1'b1 && dma_rd_ready) input_read_bytes += longint'(dma_rd_len);
            if (dma_cpl_valid && dma_cpl_ready === 1'b1) count_cpl_beat();
            if (checks_on && mac_tvalid === 1'b1 && mac_tready) begin
                count_mac_beat();
                if (mode_figure == 1) begin
                    if (span_beats == 0) span_first = cycle;
                    span_last = cycle;
                    span_beats++;
                end
            end
            input_mac_low = {input_mac_low[6:0], !mac_tready};
        end
    end

    function automatic string share(input longint part, input longint whole);
        longint scaled;
        scaled = whole > 0 ? part * 100000 / whole : 0;
        return $sformatf("%0d.%03d", scaled / 1000, scaled % 1000);
    endfunction

    task automatic print_input_figures();
        $display("input rules: dma_cpl_ready high in %0d of %0d required cycles, reads offered in %0d of %0d",
                 cpl_met, cpl_required, read_met, read_required);
        $display("FIGURE cpl_accept_pct %s", share(cpl_met, cpl_required));
        $display("FIGURE read_issue_pct %s", share(read_met, read_required));
        $display("FIGURE mac_span_pct %s", share(span_beats, span_beats > 0 ? span_last - span_first + 1 : 0));
    endtask

    // Print the input figures and fail unless both rules held in every required cycle
    task automatic report_input_rules();
        print_input_figures();
        if (cpl_required == 0 || read_required == 0) fail("input rules: no cycle required either input");
        if (cpl_met != cpl_required || read_met != read_required) begin
            fail($sformatf("input rules: dma_cpl_ready low in %0d and reads held back in %0d required cycles",
                           cpl_required - cpl_met, read_required - read_met));
        end
        cpl_required = 0;
        cpl_met = 0;
        read_required = 0;
        read_met = 0;
        span_beats = 0;
    endtask

    initial begin
        input_prepared = 1'b0;
        input_everywhere = $test$plusargs("input_rules");
        input_reports = 0;
        cpl_required = 0;
        cpl_met = 0;
        read_required = 0;
        read_met = 0;
        span_beats = 0;
        clear_input_rules();
    end

    // Print the figures of a window that a failure cut short, so that a failed run still shows them
    final begin
        if (input_everywhere || mode_figure == 1) print_input_figures();
    end

    // Watchdog
    always @(posedge core_clk) begin
        if (!finished && watchdog_cycles > 0 && cycle > watchdog_cycles) fail($sformatf("watchdog: %0d cycles", cycle));
        if (!finished && !mac_hold && !idle() && cycle - last_progress > STALL_CYCLES) begin
            $display("  next packet: job slot %0d packet %0d beat %0d; next read: slot %0d read %0d; next done: slot %0d",
                     out_slot, out_packet, out_beat, read_slot, read_index, done_slot);
            if (out_slot < slots_accepted) begin
                $display("  slot %0d (job %0d) has %0d of %0d completion beats", out_slot, slot_job[out_slot],
                         slot_beats_done[out_slot], job_beats_in[slot_job[out_slot]]);
            end
            $display("  ports: desc_ready %b rd_valid %b cpl_valid %b cpl_ready %b tvalid %b tready %b", dma_desc_ready,
                     dma_rd_valid, dma_cpl_valid, dma_cpl_ready, mac_tvalid, mac_tready);
            fail($sformatf("no progress for %0d cycles: %0d of %0d jobs accepted, %0d finished", STALL_CYCLES,
                           slots_accepted, slots_pushed, slots_finished));
        end
    end

    // Main
    initial begin
        cycle = 0;
        checks_on = 1'b0;
        finished = 1'b0;
        failed = 1'b0;
        phase = 0;
        master_phase = 0;
        mode_mac_ready = 100;
        mode_mac_stall = 0;
        mode_mac_stall_max = 1;
        mac_stall_left = 0;
        mode_rd_ready = 100;
        mode_desc_gap = 0;
        mode_cpl_gap = 0;
        mode_cpl_latency_min = 6;
        mode_cpl_latency_max = 6;
        mode_latency_check = 0;
        mode_latency_slack = 0;
        mode_latency_strict = 1'b0;
        late_starts = 0;
        checked_starts = 0;
        mode_figure = 0;
        mac_hold = 1'b0;
        mac_budget = 0;
        watchdog_cycles = 400000;
        push_requests = 0;
        push_requests_taken = 0;
        request_posted = 0;
        request_taken = 0;
        request_done = 0;
        request_acked = 0;
        master_state = MASTER_IDLE;
        template_access_active = 1'b0;
        template_access_end = -1000;
        template_write_start = -1;
        template_write_end = -1;
        enable_state = 0;
        enable_phase = 0;
        flex_flow = -1;
        window_cycles = 0;
        window_beats = 0;
        idle_reports = 0;
        stall_idle = 0;
        stall_late = 0;
        stall_waiting = -1;
        stall_waiting_since = 0;
        mac_lows = 0;
        throughput_misses = 0;
        throughput_missed = "";
        figure_label = "";
        busy_cycles = 0;
        resets_running = 0;
        last_progress = 0;
        last_transfer = 0;
        undefined_beats = 0;
        undefined_packets = 0;
        checked_beats = 0;
        checked_packets = 0;
        checked_reads = 0;
        checked_dones = 0;
        rst_sampled = 1'b0;
        reg_rst_prev = 1'b1;
        reg_checks_on = 1'b0;
        for (int i = 0; i < 4; i++) begin
            count_written[i] = 0;
            count_sub_min[i] = 0;
            count_sub_max[i] = 0;
        end
        flush_phase();
        phase = 0;

        // Drive the inputs to a known state
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'h0;
        dma_desc_valid = 1'b0;
        dma_desc_data = '0;
        dma_rd_ready = 1'b0;
        dma_cpl_valid = 1'b0;
        dma_cpl_data = '0;
        dma_cpl_last = 1'b0;
        dma_cpl_error = 1'b0;
        mac_tready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 16'h0;
        reg_wdata = 32'h0;

        $timeformat(-9, 1, " ns", 0);

        // Find the case, in tests/cases unless +cases names another folder
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
        if ($value$plusargs("seed=%d", run_seed)) case_base = $sformatf("%s/%s_%0d", case_dir, test_name, run_seed);
        else begin
            run_seed = 0;
            case_base = $sformatf("%s/%s", case_dir, test_name);
        end
        $display("malawi_tso_tb: run %s, core_clk %0.3f ns, cases %s", test_name, core_period, case_base);
        load_expect();
        load_stim();
        for (int c = 0; c < command_count; c++) begin
            if (command_op[c] == "seed") mem_seed = command_arg[c][0][31:0];
        end
        rng_desc = 64'h9E3779B97F4A7C15 ^ 64'(run_seed);
        rng_rd = 64'hBF58476D1CE4E5B9 ^ 64'(run_seed);
        rng_cpl = 64'h94D049BB133111EB ^ 64'(run_seed);
        rng_mac = 64'hD6E8FEB86659FD93 ^ 64'(run_seed);
        rng_reg = 64'hA0761D6478BD642F ^ 64'(run_seed);

        // Reset both domains
        repeat (4) @(posedge reg_clk);
        #0.2;
        reg_rst_n = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("[%0t] resets released", $time);

        run_script();
        finished = 1'b1;
        if (!failed) begin
            $display("[%0t] run %s finished after %0d cycles: %0d packets (%0d beats), %0d reads and %0d jobs checked",
                     $time, test_name, cycle, checked_packets, checked_beats, checked_reads, checked_dones);
            $display("latency: %0d segment starts checked, %0d late", checked_starts, late_starts);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
