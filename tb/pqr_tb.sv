// Self-checking top-level testbench of pqr, driven by the cases in tests/cases
module pqr_tb;

  localparam int DEPTH = 1 << 18;
  localparam int FRAMES_MAX = 64;
  localparam int PENDING_MAX = 64;
  localparam int PRINT_MAX = 100;
  localparam int MISMATCH_PRINT_MAX = 6;
  // Stages from E0 to M3, which a changed frame waits for
  localparam int PIPELINE_MIN = 18;
  localparam int EARLY_WINDOW = 20;
  // Previous-line beats that the block may take ahead of or behind their samples
  localparam int PAIRING_SLACK = 2;
  localparam logic [31:0] SENTINEL = 32'hDEAD_BEEF;
  // A line's estimate closes K samples of the stripe before the line ends
  localparam int CLOSE_LEAD = 8;
  // A close acts at the edge that ends R4 of its closing sample. That sample enters E0 at the edge
  // after its port transfer, and R4 is cycle 20 of the pipeline, the fifth stage after L7.
  localparam int CLOSE_DELAY = 21;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_GEOMETRY = 8'h04;
  localparam logic [7:0] REG_LINES = 8'h08;
  localparam logic [7:0] REG_PREDICTOR = 8'h0C;
  localparam logic [7:0] REG_LIMIT = 8'h10;
  localparam logic [7:0] REG_TARGET = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_COUNT_DROPS = 8'h24;
  localparam logic [7:0] REG_SOF_ERRORS = 8'h28;
  localparam logic [7:0] REG_FRAMES = 8'h2C;
  localparam logic [7:0] REG_LIMITS = 8'h30;
  localparam logic [7:0] REG_ID = 8'h3C;
  localparam logic [31:0] ID_VALUE = 32'h5051_5201;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0000_50A0;
  localparam logic [31:0] PREDICTOR_RESET = 32'h0603_1FD0;
  localparam logic [31:0] TARGET_RESET = 32'h0000_0080;
  localparam logic [31:0] STATUS_CLOSED = 32'h0000_0004;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  // The block never answers DECERR, so the master marks accesses cut by a lite reset with it
  localparam logic [1:0] CUT = 2'b11;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  int p_max = 3;

  function automatic logic [31:0] predictor(int p, int omega, int nu_min, int nu_max, int exponent);
    return {4'd0, 4'(exponent), 3'd0, 5'(nu_max), 3'd0, 5'(nu_min), 4'(omega), 1'b0, 3'(p)};
  endfunction

  // Streams of the stall model
  localparam int SAMPLE = 0;
  localparam int PREVLINE = 1;
  localparam int INDEX = 2;
  localparam int RECON = 3;

  // Ports
  logic clk = 0, rst_n = 0;
  logic lite_clk = 0, lite_rst_n = 0;
  logic bypass_clk = 0, bypass_rst_n = 0;
  logic scan_en = 0, test_mode = 0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  logic [15:0] s_sample_tdata = '0;
  logic s_sample_tvalid = 0, s_sample_tuser = 0, s_sample_tlast = 0;
  wire s_sample_tready;
  logic [15:0] s_prevline_tdata = '0;
  logic s_prevline_tvalid = 0, s_prevline_tuser = 0;
  wire s_prevline_tready;
  wire [23:0] m_index_tdata;
  wire m_index_tvalid, m_index_tuser, m_index_tlast;
  logic m_index_tready = 0;
  logic [31:0] s_count_tdata = '0;
  logic s_count_tvalid = 0;
  wire s_count_tready;
  wire [15:0] m_recon_tdata;
  wire m_recon_tvalid, m_recon_tuser;
  logic m_recon_tready = 0;

  logic [7:0] s_lite_awaddr = '0, s_lite_araddr = '0;
  logic s_lite_awvalid = 0, s_lite_wvalid = 0, s_lite_bready = 0, s_lite_arvalid = 0, s_lite_rready = 0;
  logic [31:0] s_lite_wdata = '0;
  logic [3:0] s_lite_wstrb = '0;
  wire s_lite_awready, s_lite_wready, s_lite_bvalid, s_lite_arready, s_lite_rvalid;
  wire [1:0] s_lite_bresp, s_lite_rresp;
  wire [31:0] s_lite_rdata;

  logic [127:0] bypass_in_data = '0;
  logic bypass_in_valid = 0;
  wire [127:0] bypass_out_data;
  wire bypass_out_valid;

  pqr dut (.*);

  // Clocks
  real clk_period = 12.5;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(clk_period);
    forever begin
      clk = 1;
      lite_clk = !lite_clk;
      #(clk_period / 2);
      clk = 0;
      #(clk_period / 2);
    end
  end

  initial begin
    #3.1;
    forever begin
      bypass_clk = 1;
      #8;
      bypass_clk = 0;
      #8;
    end
  end

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    logic [31:0] value = next_random();
    return range <= 0 ? 0 : int'(value % range);
  endfunction

  // Errors and check groups
  int errors = 0;
  int printed = 0;
  int group_errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (printed < PRINT_MAX) $display("ERROR at %0.1f ns: %s", $realtime, text);
    else if (printed == PRINT_MAX) $display("ERROR further errors are counted, not printed");
    printed++;
  endfunction

  function automatic void report(string group, string details);
    if (errors == group_errors) $display("CHECK %-12s ok: %s", group, details);
    else $display("CHECK %-12s FAILED with %0d errors: %s", group, errors - group_errors, details);
    group_errors = errors;
  endfunction

  // Frame table
  string frame_case [FRAMES_MAX];
  int frame_ns [FRAMES_MAX];
  int frame_nz [FRAMES_MAX];
  int frame_ny [FRAMES_MAX];
  int frame_samples [FRAMES_MAX];
  int frame_beats [FRAMES_MAX];
  int frame_source_first [FRAMES_MAX];
  int frame_index_base [FRAMES_MAX];
  int frame_recon_base [FRAMES_MAX];
  int frame_beat_base [FRAMES_MAX];
  int frame_count_base [FRAMES_MAX];
  bit frame_full_rate [FRAMES_MAX];
  longint frame_first_taken [FRAMES_MAX];
  longint frame_last_taken [FRAMES_MAX];
  int frame_index_errors [FRAMES_MAX];
  int frame_recon_errors [FRAMES_MAX];
  int frame_limit_errors [FRAMES_MAX];
  int frame_counts_sent [FRAMES_MAX];
  int frame_beats_taken [FRAMES_MAX];
  int frame_beats_due [FRAMES_MAX];
  int frame_pairing_errors [FRAMES_MAX];
  int frame_most_ahead [FRAMES_MAX];
  int frame_most_behind [FRAMES_MAX];
  int frame_idle_cycles [FRAMES_MAX];
  int frame_first_idle [FRAMES_MAX];
  longint frame_previous_taken [FRAMES_MAX];
  longint frame_first_index [FRAMES_MAX];
  int frame_input_waits [FRAMES_MAX];
  logic [25:0] frame_index_mask [FRAMES_MAX];
  logic [31:0] frame_config [FRAMES_MAX][16];
  int frame_total = 0;

  // Stream buffers
  // source: 31..26 frame, 18 junk, 17 tlast, 16 tuser, 15..0 sample
  // beat: 31..26 frame, 19 junk (data in 15..0), 18 tuser, 17..0 recon word carried
  // index: 31..26 frame, 25 tlast, 24 tuser, 23..0 word; recon: 31..26 frame, 16 tuser, 15..0 word
  logic [31:0] case_buffer [DEPTH];
  logic [31:0] source_entry [DEPTH];
  logic [31:0] beat_entry [DEPTH];
  logic [31:0] index_expect [DEPTH];
  logic [31:0] recon_expect [DEPTH];
  logic [31:0] count_entry [DEPTH];
  longint recon_cycle [DEPTH];

  int source_head = 0, source_tail = 0, source_release = 0;
  int beat_head = 0, beat_tail = 0, beat_release = 0;
  int index_head = 0, index_tail = 0;
  int recon_head = 0, recon_tail = 0;
  int count_tail = 0;
  int dma_latency = 8;
  longint cycle = 0;

  // Stall model
  int stall_rate [4] = '{0, 0, 0, 0};
  int stall_longest [4] = '{1, 1, 1, 1};
  int stall_left [4] = '{0, 0, 0, 0};

  function automatic bit stalled(int stream);
    int draw;
    if (stall_left[stream] == 0 && stall_rate[stream] > 0 && pick(1000) < stall_rate[stream]) begin
      draw = pick(16);
      if (draw < 8) stall_left[stream] = 1;
      else if (draw < 12) stall_left[stream] = 2;
      else if (draw < 14) stall_left[stream] = 3 + pick(3);
      else stall_left[stream] = 1 + pick(stall_longest[stream]);
    end
    if (stall_left[stream] == 0) return 0;
    stall_left[stream]--;
    return 1;
  endfunction

  function automatic void set_stalls(int sample, int prevline, int index, int recon, int longest);
    stall_rate = '{sample, prevline, index, recon};
    stall_longest = '{longest, longest, longest, longest};
  endfunction

  function automatic string position(int frame, int number);
    int stripe = number % 6;
    int rest = number / 6;
    int band = rest % frame_nz[frame];
    int column = (rest / frame_nz[frame]) % frame_ns[frame];
    int line = rest / frame_nz[frame] / frame_ns[frame];
    return $sformatf("line %0d column %0d band %0d stripe %0d", line, column, band, stripe);
  endfunction

  // Source holds and stale traffic
  longint source_hold_until = 0, beat_hold_until = 0, coder_hold_until = 0;
  bit source_drop = 0;
  int stale_beats = 0, stale_beats_taken = 0;
  bit stale_first_tuser = 0;

  // Held-back counts (test=count_delay): the early count of line y of a stripe is not returned at the
  // line's end but waits for the stripe's index word at a place of line y+1 from count_hold_low to
  // count_hold_lead places before that line's closing place (half of the words at that last place), so
  // it reaches the block after line y+1 has started and before it closes. count_hold_low < 0 turns this
  // off. The port-side cycles at which each stripe's line started and its closing sample was taken
  // measure how late the words came.
  int count_hold_low = -1, count_hold_lead = 0;
  int hold_line [6] = '{default: -1};
  int hold_place [6] = '{default: 0};
  longint line_start_taken [6] = '{default: 0};
  int line_start_line [6] = '{default: -1};
  longint close_sample_taken [6] = '{default: 0};
  int close_sample_line [6] = '{default: -1};
  int held_sent = 0, held_before_close_take = 0;
  longint held_after_start_min = 0, held_after_start_max = 0, held_after_close_take_max = 0;

  // Carried counts (test=count_frames, test=late_last_lines): the early counts of the last
  // frame_carry lines of a frame are not returned at the line's end but with the next frame's index
  // word of the same stripe CARRY_LEAD places before the end of its line 0, in line order. They reach
  // the block after that line's close and ahead of its own count.
  localparam int CARRY_LEAD = 2;
  int frame_carry [FRAMES_MAX];
  int carry_frame [6] = '{default: -1};
  int carried_sent = 0;

  // Lagging coder (test=late_coder): every count word of a frame with frame_lag above 0 is returned,
  // whatever its class, with the index word frame_lag words after the last one of its line. Words
  // still lagging at the last index word of the last such frame follow it in line order.
  typedef struct {
    int due;
    int frame;
    int line;
    int stripe;
  } lagged_count_t;
  int frame_lag [FRAMES_MAX];
  lagged_count_t lagged [$];

  // Entry timing (test=count_delay): with the sinks always ready the pipeline never stalls, and a
  // sample waits at the entry only for itself or its previous-line beat, since its line's decision is
  // ready 48 slots ahead. It then enters the cycle after the later of
  // its two port transfers, or one cycle after the sample before it, and leaves m_index 16 cycles
  // after it entered, so 17 cycles after the port transfer, as test=resets measures.
  bit check_entry = 0;
  int entry_checked = 0, entry_late = 0, entry_early = 0;
  longint entry_previous_leave = 0;
  longint sample_port_cycle [DEPTH];
  longint beat_port_cycle [DEPTH];

  // Sample source and payload DMA
  function automatic bit beat_available(int number);
    logic [31:0] entry = beat_entry[number];
    int word = int'(entry[17:0]);
    if (number >= beat_release || cycle < beat_hold_until) return 0;
    if (entry[19]) return 1;
    return recon_head > word && cycle >= recon_cycle[word] + dma_latency;
  endfunction

  function automatic void pairing_error(int frame, string text);
    frame_pairing_errors[frame]++;
    if (frame_pairing_errors[frame] <= 2) fail({"case ", frame_case[frame], ": ", text});
    else errors++;
  endfunction

  task automatic serve_inputs();
    bit sample_taken = s_sample_tvalid && s_sample_tready && cycle >= 3;
    bit beat_taken = s_prevline_tvalid && s_prevline_tready && cycle >= 3;
    logic [31:0] entry;
    int frame, number, beat_number, beat_frame, line_length, place;

    // Samples, and the beats that go with them
    beat_frame = -1;
    if (beat_taken && !beat_entry[beat_head][19]) begin
      beat_frame = int'(beat_entry[beat_head][31:26]);
      frame_beats_taken[beat_frame]++;
    end
    if (beat_taken && beat_entry[beat_head][19]) begin
      if (stale_beats_taken == 0) stale_first_tuser = beat_entry[beat_head][18];
      stale_beats_taken++;
    end
    if (s_sample_tvalid && !s_sample_tready && cycle >= 3 && !source_entry[source_head][18])
      frame_input_waits[int'(source_entry[source_head][31:26])]++;
    if (beat_taken) beat_port_cycle[beat_head] = cycle;
    if (sample_taken) begin
      sample_port_cycle[source_head] = cycle;
      entry = source_entry[source_head];
      if (!entry[18]) begin
        frame = int'(entry[31:26]);
        number = source_head - frame_source_first[frame];
        if (number == 0) frame_first_taken[frame] = cycle;
        if (number == frame_samples[frame] - 1) frame_last_taken[frame] = cycle;
        if (number > 0 && cycle != frame_previous_taken[frame] + 1) begin
          if (frame_idle_cycles[frame] == 0) frame_first_idle[frame] = number;
          frame_idle_cycles[frame] += int'(cycle - frame_previous_taken[frame] - 1);
        end
        frame_previous_taken[frame] = cycle;
        line_length = frame_ns[frame] * frame_nz[frame];
        place = number / 6 % line_length;
        if (place == 0) begin
          line_start_taken[number % 6] = cycle;
          line_start_line[number % 6] = number / 6 / line_length;
        end
        if (place == line_length - CLOSE_LEAD - 1) begin
          close_sample_taken[number % 6] = cycle;
          close_sample_line[number % 6] = number / 6 / line_length;
        end
        beat_number = number - 6 * frame_nz[frame] * (frame_ns[frame] - 1);
        if (beat_number >= 0 && beat_number < frame_beats[frame]) begin
          frame_beats_due[frame]++;
          if (frame_beats_due[frame] - frame_beats_taken[frame] > frame_most_behind[frame])
            frame_most_behind[frame] = frame_beats_due[frame] - frame_beats_taken[frame];
          if (frame_beats_taken[frame] + PAIRING_SLACK < frame_beats_due[frame])
            pairing_error(frame, $sformatf("sample %0d (%s) taken before its previous-line beat %0d", number, position(frame, number), beat_number));
        end
      end
      source_head++;
    end
    if (beat_frame >= 0 && frame_beats_taken[beat_frame] - frame_beats_due[beat_frame] > frame_most_ahead[beat_frame])
      frame_most_ahead[beat_frame] = frame_beats_taken[beat_frame] - frame_beats_due[beat_frame];
    if (beat_frame >= 0 && frame_beats_taken[beat_frame] > frame_beats_due[beat_frame] + PAIRING_SLACK)
      pairing_error(beat_frame, $sformatf("previous-line beat %0d taken %0d ahead of its sample %0d", frame_beats_taken[beat_frame] - 1,
                                          frame_beats_taken[beat_frame] - frame_beats_due[beat_frame],
                                          frame_beats_taken[beat_frame] - 1 + 6 * frame_nz[beat_frame] * (frame_ns[beat_frame] - 1)));
    if (beat_taken) beat_head++;

    // Next sample
    if (source_drop) begin
      s_sample_tvalid <= 0;
      source_drop = 0;
    end else if (!s_sample_tvalid || sample_taken) begin
      if (source_head < source_release && cycle >= source_hold_until && !stalled(SAMPLE)) begin
        entry = source_entry[source_head];
        s_sample_tvalid <= 1;
        s_sample_tdata <= entry[15:0];
        s_sample_tuser <= entry[16];
        s_sample_tlast <= entry[17];
      end else begin
        s_sample_tvalid <= 0;
      end
    end

    // Next beat
    if (!s_prevline_tvalid || beat_taken) begin
      if (beat_head < beat_tail && beat_available(beat_head) && !stalled(PREVLINE)) begin
        entry = beat_entry[beat_head];
        s_prevline_tvalid <= 1;
        s_prevline_tuser <= entry[18];
        s_prevline_tdata <= entry[19] ? entry[15:0] : recon_expect[entry[17:0]][15:0];
      end else begin
        s_prevline_tvalid <= 0;
      end
    end
  endtask

  // Coder model
  logic [31:0] pending_word [PENDING_MAX];
  longint pending_due [PENDING_MAX];
  longint pending_deadline [PENDING_MAX];
  int pending_frame [PENDING_MAX];
  bit pending_used [PENDING_MAX] = '{default: 0};
  bit pending_stale [PENDING_MAX] = '{default: 0};
  bit pending_held [PENDING_MAX] = '{default: 0};
  int pending_line [PENDING_MAX];
  bit next_word_held = 0;
  int next_word_line = 0;
  int pending_count = 0;
  int pending_size = PENDING_MAX;
  int coder_slot = -1;
  int stale_taken = 0;
  int flood_left = 0;
  int flood_taken = 0;
  bit flood_on_port = 0;
  int count_words_taken = 0;

  function automatic void schedule_word(int frame, logic [31:0] word, int delay, bit early, bit stale);
    for (int slot = 0; slot < pending_size; slot++) begin
      if (!pending_used[slot]) begin
        pending_used[slot] = 1;
        pending_word[slot] = word;
        pending_due[slot] = cycle + delay;
        pending_deadline[slot] = early ? cycle + EARLY_WINDOW : -1;
        pending_frame[slot] = frame;
        pending_stale[slot] = stale;
        pending_held[slot] = next_word_held;
        pending_line[slot] = next_word_line;
        next_word_held = 0;
        pending_count++;
        return;
      end
    end
    fail("coder model queue is full");
  endfunction

  function automatic void schedule_count(int frame, int line, int stripe, bit early, int after = 0);
    logic [31:0] record = count_entry[frame_count_base[frame] + line * 6 + stripe];
    logic [4:0] tag = record[31:30] == 2'd3 ? 5'((line + 16) % 32) : 5'(line % 32);
    schedule_word(frame, {3'(stripe), tag, record[23:0]}, after + (early ? 1 + pick(4) : 1 + pick(12)), early, 0);
  endfunction

  function automatic void schedule_lagged(lagged_count_t entry, int delay);
    logic [31:0] record = count_entry[frame_count_base[entry.frame] + entry.line * 6 + entry.stripe];
    schedule_word(entry.frame, {3'(entry.stripe), 5'(entry.line % 32), record[23:0]}, delay, 0, 0);
  endfunction

  // Delivery classes: 0 early, 1 late, 2 never, 3 wrong tag
  function automatic void coder_index_event(int word_number);
    int frame = int'(index_expect[word_number][31:26]);
    int number = word_number - frame_index_base[frame];
    int line_length = frame_ns[frame] * frame_nz[frame];
    int stripe = number % 6;
    int line = number / 6 / line_length;
    int place = number / 6 % line_length;
    int carried;
    logic [1:0] class_now;

    // Lagging frames
    while (lagged.size() > 0 && lagged[0].due <= word_number) schedule_lagged(lagged.pop_front(), 1);
    if (frame_lag[frame] > 0) begin
      if (place == line_length - 1) lagged.push_back('{word_number + frame_lag[frame], frame, line, stripe});
      if (number == frame_samples[frame] - 1 && (frame + 1 == frame_total || frame_lag[frame + 1] == 0))
        for (int order = 1; lagged.size() > 0; order++) schedule_lagged(lagged.pop_front(), order);
      return;
    end

    if (place == line_length - 1) begin
      class_now = count_entry[frame_count_base[frame] + line * 6 + stripe][31:30];
      if (class_now == 2'd0 && frame_carry[frame] > 0 && line >= frame_ny[frame] - frame_carry[frame]) begin
        carry_frame[stripe] = frame;
      end else if (class_now == 2'd0 && count_hold_low >= 0 && line < frame_ny[frame] - 1) begin
        hold_line[stripe] = line;
        // Half of them at the last place allowed, the others spread over the line
        hold_place[stripe] = line_length - CLOSE_LEAD - 1 - count_hold_lead;
        if (pick(2) == 0) hold_place[stripe] = count_hold_low + pick(hold_place[stripe] - count_hold_low + 1);
      end else if (class_now == 2'd0 || class_now == 2'd3) begin
        schedule_count(frame, line, stripe, 1);
      end
    end
    if (line >= 1 && hold_line[stripe] == line - 1 && place == hold_place[stripe]) begin
      hold_line[stripe] = -1;
      next_word_held = 1;
      next_word_line = line - 1;
      schedule_count(frame, line - 1, stripe, 1);
    end
    if (line == 0 && place == line_length - 1 - CARRY_LEAD && carry_frame[stripe] >= 0) begin
      if (close_sample_line[stripe] != 0 || cycle < close_sample_taken[stripe] + CLOSE_DELAY)
        fail($sformatf("bench: count of stripe %0d carried into line 0 before that line closed", stripe));
      // Carried word k waits 4k + 1 to 4k + 4 cycles, so the words keep their line order
      carried = carry_frame[stripe];
      for (int late = 0; late < frame_carry[carried]; late++) begin
        schedule_count(carried, frame_ny[carried] - frame_carry[carried] + late, stripe, 1, 4 * late);
        carried_sent++;
      end
      carry_frame[stripe] = -1;
    end
    if (place == 0 && line >= 2 && count_entry[frame_count_base[frame] + (line - 2) * 6 + stripe][31:30] == 2'd1)
      schedule_count(frame, line - 2, stripe, 0);
    if (number == frame_samples[frame] - 1)
      for (int late = frame_ny[frame] - 2; late < frame_ny[frame]; late++)
        for (int other = 0; other < 6; other++)
          if (late >= 0 && count_entry[frame_count_base[frame] + late * 6 + other][31:30] == 2'd1)
            schedule_count(frame, late, other, 0);
  endfunction

  // A held count of line y must reach the block after line y+1 of its stripe started at the port
  function automatic void held_count_taken(logic [31:0] word, int line);
    int stripe = int'(word[31:29]);
    longint after_start = cycle - line_start_taken[stripe];
    if (line_start_line[stripe] != line + 1 || after_start <= 0)
      fail($sformatf("bench: held count %h of line %0d returned before line %0d of stripe %0d started", word, line, line + 1, stripe));
    if (held_sent == 0 || after_start < held_after_start_min) held_after_start_min = after_start;
    if (held_sent == 0 || after_start > held_after_start_max) held_after_start_max = after_start;
    if (close_sample_line[stripe] != line + 1) held_before_close_take++;
    else if (cycle - close_sample_taken[stripe] > held_after_close_take_max) held_after_close_take_max = cycle - close_sample_taken[stripe];
    held_sent++;
  endfunction

  task automatic serve_coder();
    int best;
    if (s_count_tvalid && s_count_tready && cycle >= 3) begin
      count_words_taken++;
      if (flood_on_port) begin
        flood_taken++;
        flood_on_port = 0;
      end else if (coder_slot >= 0) begin
        if (pending_deadline[coder_slot] >= 0 && cycle > pending_deadline[coder_slot])
          fail($sformatf("bench: early count %h returned %0d cycles late", pending_word[coder_slot], cycle - pending_deadline[coder_slot]));
        if (pending_stale[coder_slot]) stale_taken++;
        else frame_counts_sent[pending_frame[coder_slot]]++;
        if (pending_held[coder_slot]) held_count_taken(pending_word[coder_slot], pending_line[coder_slot]);
        pending_used[coder_slot] = 0;
        pending_count--;
        coder_slot = -1;
      end
    end
    if (coder_slot < 0 && !flood_on_port) begin
      best = -1;
      for (int slot = 0; slot < pending_size && cycle >= coder_hold_until; slot++)
        if (pending_used[slot] && pending_due[slot] <= cycle && (best < 0 || pending_due[slot] < pending_due[best])) best = slot;
      if (best >= 0) begin
        coder_slot = best;
        s_count_tvalid <= 1;
        s_count_tdata <= pending_word[best];
      end else if (flood_left > 0) begin
        // Stripe 6 and 7 are never accepted, whatever the tag.
        flood_left--;
        flood_on_port = 1;
        s_count_tvalid <= 1;
        s_count_tdata <= {3'(6 + pick(2)), 5'(pick(32)), 24'(next_random())};
      end else begin
        s_count_tvalid <= 0;
      end
    end
  endtask

  // Entry timing, from the port transfers to the index word's departure (see check_entry)
  function automatic void check_entry_time(int frame, int number);
    longint ready, expected;
    int beat_number = number - 6 * frame_nz[frame] * (frame_ns[frame] - 1);
    if (number > 0) begin
      ready = sample_port_cycle[frame_source_first[frame] + number];
      if (beat_number >= 0 && beat_number < frame_beats[frame] && beat_port_cycle[frame_beat_base[frame] + beat_number] > ready)
        ready = beat_port_cycle[frame_beat_base[frame] + beat_number];
      expected = ready + 17;
      if (entry_previous_leave + 1 > expected) expected = entry_previous_leave + 1;
      entry_checked++;
      if (cycle != expected) begin
        if (cycle > expected) entry_late++;
        else entry_early++;
        if (entry_late + entry_early <= 4)
          fail($sformatf("case %s: index word %0d (%s) left m_index at cycle %0d, expected %0d: sample and beat at the ports by cycle %0d, previous word at %0d",
                         frame_case[frame], number, position(frame, number), cycle, expected, ready, entry_previous_leave));
        else errors++;
      end
    end
    entry_previous_leave = cycle;
  endfunction

  // Output sinks
  bit index_hold = 0, recon_hold = 0;
  logic [25:0] index_held = '0;
  logic [16:0] recon_held = '0;
  int index_compared = 0, recon_compared = 0;
  int index_mismatches = 0, recon_mismatches = 0, limit_mismatches = 0;

  function automatic void index_mismatch(int frame, int number, logic [25:0] expected, logic [25:0] seen);
    index_mismatches++;
    frame_index_errors[frame]++;
    if (seen[23:19] != expected[23:19]) begin
      limit_mismatches++;
      frame_limit_errors[frame]++;
    end
    if (frame_index_errors[frame] <= MISMATCH_PRINT_MAX)
      fail($sformatf("mismatch case %s m_index word %0d (%s): expected %h tuser %b tlast %b, seen %h tuser %b tlast %b",
                     frame_case[frame], number, position(frame, number), expected[23:0], expected[24], expected[25],
                     seen[23:0], seen[24], seen[25]));
    else errors++;
  endfunction

  function automatic void recon_mismatch(int frame, int number, logic [16:0] expected, logic [16:0] seen);
    recon_mismatches++;
    frame_recon_errors[frame]++;
    if (frame_recon_errors[frame] <= MISMATCH_PRINT_MAX)
      fail($sformatf("mismatch case %s m_recon word %0d (%s): expected %h tuser %b, seen %h tuser %b",
                     frame_case[frame], number, position(frame, number), expected[15:0], expected[16], seen[15:0], seen[16]));
    else errors++;
  endfunction

  // Limit field of the first index word of lines 0 to LIMIT_LINES - 1 of each stripe, -1 until it leaves
  localparam int LIMIT_LINES = 8;
  int seen_limit [FRAMES_MAX][LIMIT_LINES][6];

  function automatic void note_limit(int frame, int number, logic [4:0] limit);
    int line_length = frame_ns[frame] * frame_nz[frame];
    if (number / 6 % line_length == 0 && number / 6 / line_length < LIMIT_LINES)
      seen_limit[frame][number / 6 / line_length][number % 6] = int'(limit);
  endfunction

  // Sink ready patterns
  int ready_gap [2] = '{0, 0};
  int gap_left [2] = '{0, 0};
  logic [15:0] ready_pattern [2] = '{16'h0, 16'h0};
  int pattern_length [2] = '{0, 0};

  function automatic void set_sink_patterns(int index_gap, logic [15:0] index_pattern, int index_length,
                                            int recon_gap, logic [15:0] recon_pattern, int recon_length);
    ready_gap = '{index_gap, recon_gap};
    ready_pattern = '{index_pattern, recon_pattern};
    pattern_length = '{index_length, recon_length};
    gap_left = '{0, 0};
  endfunction

  function automatic bit sink_ready(int sink, bit transfer);
    if (transfer) gap_left[sink] = ready_gap[sink];
    if (gap_left[sink] > 0) begin
      gap_left[sink]--;
      return 0;
    end
    if (pattern_length[sink] > 0) return ready_pattern[sink][int'(cycle % pattern_length[sink])];
    return !stalled(INDEX + sink);
  endfunction

  task automatic serve_outputs();
    logic [25:0] index_seen = {m_index_tlast, m_index_tuser, m_index_tdata};
    logic [16:0] recon_seen = {m_recon_tuser, m_recon_tdata};
    bit index_transfer = m_index_tvalid && m_index_tready && cycle >= 3;
    bit recon_transfer = m_recon_tvalid && m_recon_tready && cycle >= 3;
    logic [31:0] expected;
    logic [25:0] mask;
    int frame;

    // Words held until taken
    if (index_hold && !(m_index_tvalid && index_seen == index_held))
      fail($sformatf("m_index dropped or changed word %h before it was taken", index_held));
    if (recon_hold && !(m_recon_tvalid && recon_seen == recon_held))
      fail($sformatf("m_recon dropped or changed word %h before it was taken", recon_held));
    index_hold = cycle >= 3 && m_index_tvalid && !m_index_tready;
    index_held = index_seen;
    recon_hold = cycle >= 3 && m_recon_tvalid && !m_recon_tready;
    recon_held = recon_seen;

    // m_index
    if (cycle >= 3 && m_index_tvalid) begin
      if (index_head >= index_tail) begin
        fail($sformatf("m_index offers word %h with none expected", m_index_tdata));
      end else begin
        expected = index_expect[index_head];
        frame = int'(expected[31:26]);
        if (index_head == frame_index_base[frame] && frame_first_index[frame] == 0) frame_first_index[frame] = cycle;
        if (index_transfer) begin
          mask = frame_index_mask[frame];
          if ((index_seen & mask) != (expected[25:0] & mask))
            index_mismatch(frame, index_head - frame_index_base[frame], expected[25:0], index_seen);
          index_compared++;
          note_limit(frame, index_head - frame_index_base[frame], index_seen[23:19]);
          if (check_entry) check_entry_time(frame, index_head - frame_index_base[frame]);
          coder_index_event(index_head);
          index_head++;
        end
      end
    end

    // m_recon
    if (cycle >= 3 && m_recon_tvalid) begin
      if (recon_head >= recon_tail) begin
        fail($sformatf("m_recon offers word %h with none expected", m_recon_tdata));
      end else if (recon_transfer) begin
        expected = recon_expect[recon_head];
        frame = int'(expected[31:26]);
        if (recon_seen != expected[16:0]) recon_mismatch(frame, recon_head - frame_recon_base[frame], expected[16:0], recon_seen);
        recon_compared++;
        recon_cycle[recon_head] = cycle;
        recon_head++;
      end
    end

    m_index_tready <= sink_ready(0, index_transfer);
    m_recon_tready <= sink_ready(1, recon_transfer);
  endtask

  // Core reset and the closed state
  // The values sampled at an edge were made at the edge before. They are reset values if rst_n was
  // low two or three edges back: the domain enters reset just after its second edge with rst_n low,
  // and the clear still holds the flops at the edge after the synchronizer lets go.
  logic [3:0] core_reset_history = '0;
  bit core_in_reset = 1;
  bit core_cut_done = 0;
  bit core_closed = 0;
  longint open_cycle = -1;
  int closed_offered = 0;
  int stale_beat_limit = 6;

  // The cut frame is lost. The DMA keeps the beats whose words had left the block, the coder keeps
  // its words, and both go on offering them.
  function automatic void cut_core_traffic();
    logic [31:0] entry;
    int kept = 0;
    core_closed = 1;
    open_cycle = -1;
    closed_offered = 0;
    stale_taken = 0;
    stale_beats_taken = 0;
    stale_first_tuser = 0;
    index_tail = index_head;
    recon_tail = recon_head;
    index_hold = 0;
    recon_hold = 0;
    source_tail = source_head;
    source_release = source_head;
    if (s_sample_tvalid) source_drop = 1;
    while (beat_head + kept < beat_tail && kept < stale_beat_limit) begin
      entry = beat_entry[beat_head + kept];
      if (!entry[19] && recon_head <= int'(entry[17:0])) break;
      if (!entry[19]) beat_entry[beat_head + kept] = {entry[31:26], 6'd0, 1'b1, entry[18], 2'b00, recon_expect[entry[17:0]][15:0]};
      kept++;
    end
    beat_tail = beat_head + kept;
    beat_release = beat_tail;
    stale_beats = kept;
    for (int slot = 0; slot < pending_size; slot++) begin
      if (pending_used[slot]) begin
        pending_stale[slot] = 1;
        pending_deadline[slot] = -1;
      end
    end
  endfunction

  task automatic check_core_reset();
    core_reset_history = {core_reset_history[2:0], rst_n};
    core_in_reset = !core_reset_history[2] || !core_reset_history[3];
    if (cycle < 3) return;
    if (core_in_reset) begin
      if (s_sample_tready || s_prevline_tready || s_count_tready || m_index_tvalid || m_recon_tvalid)
        fail($sformatf("core handshake outputs in reset: s_sample_tready %b s_prevline_tready %b s_count_tready %b m_index_tvalid %b m_recon_tvalid %b",
                       s_sample_tready, s_prevline_tready, s_count_tready, m_index_tvalid, m_recon_tvalid));
      if (!core_cut_done) cut_core_traffic();
      core_cut_done = 1;
      return;
    end
    if (core_cut_done && !s_prevline_tready)
      fail("s_prevline_tready not high at the third edge after the core reset was released");
    core_cut_done = 0;
    if (!s_count_tready) fail("s_count_tready low with the core out of reset");

    // Closed until the edge after an apply becomes visible
    if (core_closed && open_cycle >= 0 && cycle == open_cycle + 1) begin
      if (!s_sample_tready) fail($sformatf("s_sample_tready still low at the clk edge after the apply became visible (cycle %0d)", open_cycle));
      core_closed = 0;
      open_cycle = -1;
    end else if (core_closed) begin
      if (s_sample_tready) begin
        fail("s_sample_tready high while the core is closed");
        core_closed = 0;
      end
      if (s_sample_tvalid) closed_offered++;
    end
  endtask

  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    cycle++;
    check_core_reset();
    serve_inputs();
    serve_outputs();
    serve_coder();
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles, with %0d samples, %0d beats, %0d index and %0d recon words to go",
                     cycle, source_release - source_head, beat_release - beat_head, index_tail - index_head, recon_tail - recon_head));
      finish_run();
    end
  end

  // Bypass traffic and check
  // A word leaves two edges after it was sampled. Its valid bit is lost if the domain was in reset
  // at either edge, that is if bypass_rst_n was low at any of the three edges before this one.
  logic [127:0] bypass_history_data [2];
  bit bypass_history_valid [2] = '{0, 0};
  logic [4:0] bypass_reset_history = '0;
  longint bypass_edges = 0;
  int bypass_rate = 700;
  int bypass_compared = 0;

  always @(posedge bypass_clk) begin
    bit expected_valid;
    bypass_edges++;
    bypass_reset_history = {bypass_reset_history[3:0], bypass_rst_n};
    if (bypass_edges >= 5) begin
      expected_valid = &bypass_reset_history[4:2] && bypass_history_valid[1];
      bypass_compared++;
      if (bypass_out_valid != expected_valid || bypass_out_data != bypass_history_data[1])
        fail($sformatf("bypass out valid %b data %h, expected valid %b data %h (bypass_rst_n at the last edges %b)", bypass_out_valid,
                       bypass_out_data, expected_valid, bypass_history_data[1], bypass_reset_history));
    end
    bypass_history_valid[1] = bypass_history_valid[0];
    bypass_history_data[1] = bypass_history_data[0];
    bypass_history_valid[0] = bypass_in_valid;
    bypass_history_data[0] = bypass_in_data;
    if (bypass_rate > 0) begin
      bypass_in_valid <= pick(1000) < bypass_rate;
      bypass_in_data <= {next_random(), next_random(), next_random(), next_random()};
    end else begin
      bypass_in_valid <= 0;
    end
  end

  // AXI4-Lite monitor
  longint lite_edges = 0;
  logic [3:0] lite_reset_history = '0;
  bit lite_in_reset = 1;
  bit lite_was_reset = 0;
  int aw_count = 0, w_count = 0, b_count = 0, ar_count = 0, r_count = 0;
  bit b_hold = 0, r_hold = 0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;
  longint write_edge = 0, read_edge = 0, response_edge = 0;

  task automatic check_lite();
    int complete;
    lite_edges++;
    lite_reset_history = {lite_reset_history[2:0], lite_rst_n};
    lite_in_reset = !lite_reset_history[2] || !lite_reset_history[3];
    if (lite_edges < 3) return;
    if (lite_in_reset) begin
      if (s_lite_awready || s_lite_wready || s_lite_arready || s_lite_bvalid || s_lite_rvalid)
        fail($sformatf("AXI4-Lite outputs in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_lite_awready, s_lite_wready, s_lite_arready, s_lite_bvalid, s_lite_rvalid));
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_hold = 0;
      r_hold = 0;
      lite_was_reset = 1;
      return;
    end
    if (lite_was_reset && !(s_lite_awready && s_lite_wready && s_lite_arready))
      fail($sformatf("AXI4-Lite ready outputs not high at the third edge after the release: awready %b wready %b arready %b",
                     s_lite_awready, s_lite_wready, s_lite_arready));
    lite_was_reset = 0;
    complete = aw_count < w_count ? aw_count : w_count;

    // Responses only for accepted requests, held until taken
    if (s_lite_bvalid && b_count >= complete) fail("AXI4-Lite bvalid without a write that holds both AW and W");
    if (s_lite_rvalid && r_count >= ar_count) fail("AXI4-Lite rvalid without a read address");
    if (b_hold && !(s_lite_bvalid && s_lite_bresp == b_held)) fail("AXI4-Lite write response dropped or changed before it was taken");
    if (r_hold && !(s_lite_rvalid && {s_lite_rresp, s_lite_rdata} == r_held)) fail("AXI4-Lite read response dropped or changed before it was taken");

    // No new AW or W before the previous response is taken
    if (s_lite_awvalid && s_lite_awready && aw_count > b_count) fail("AXI4-Lite took a new AW before the write response was taken");
    if (s_lite_wvalid && s_lite_wready && w_count > b_count) fail("AXI4-Lite took a new W before the write response was taken");

    if (s_lite_awvalid && s_lite_awready) aw_count++;
    if (s_lite_wvalid && s_lite_wready) w_count++;
    if (s_lite_arvalid && s_lite_arready) begin
      ar_count++;
      read_edge = lite_edges;
    end
    if ((aw_count < w_count ? aw_count : w_count) > complete) write_edge = lite_edges;
    if (s_lite_bvalid && s_lite_bready) begin
      b_count++;
      response_edge = lite_edges;
    end
    if (s_lite_rvalid && s_lite_rready) r_count++;
    b_hold = s_lite_bvalid && !s_lite_bready;
    b_held = s_lite_bresp;
    r_hold = s_lite_rvalid && !s_lite_rready;
    r_held = {s_lite_rresp, s_lite_rdata};
  endtask

  // AXI4-Lite master
  // Every input is driven from a static block: a coroutine resumed at an edge would let the design see its writes at that edge.
  localparam int LITE_QUEUE = 16;
  logic [7:0] aw_queue_address [LITE_QUEUE];
  int aw_queue_delay [LITE_QUEUE];
  logic [31:0] w_queue_data [LITE_QUEUE];
  logic [3:0] w_queue_strobe [LITE_QUEUE];
  int w_queue_delay [LITE_QUEUE];
  int b_queue_delay [LITE_QUEUE];
  logic [1:0] b_result [LITE_QUEUE];
  logic [7:0] ar_queue_address [LITE_QUEUE];
  int ar_queue_delay [LITE_QUEUE];
  int r_queue_delay [LITE_QUEUE];
  logic [33:0] r_result [LITE_QUEUE];
  int aw_put = 0, aw_get = 0, aw_wait = 0;
  int w_put = 0, w_get = 0, w_wait = 0;
  int b_put = 0, b_get = 0, b_wait = 0;
  int ar_put = 0, ar_get = 0, ar_wait = 0;
  int r_get = 0, r_wait = 0;
  bit lite_master_cut = 0;
  int lite_cuts = 0;

  task automatic serve_lite();
    bit taken;

    // The master shares lite_rst_n: it drops what it has in flight and waits until the block is out of reset
    if (!lite_rst_n || lite_in_reset || lite_edges < 3) begin
      if (!lite_rst_n && !lite_master_cut && (b_get < b_put || r_get < ar_put)) begin
        for (int slot = b_get; slot < b_put; slot++) b_result[slot % LITE_QUEUE] = CUT;
        for (int slot = r_get; slot < ar_put; slot++) r_result[slot % LITE_QUEUE] = {CUT, 32'h0};
        aw_get = aw_put;
        w_get = w_put;
        b_get = b_put;
        ar_get = ar_put;
        r_get = ar_put;
        lite_cuts++;
      end
      lite_master_cut = !lite_rst_n;
      {aw_wait, w_wait, b_wait, ar_wait, r_wait} = '0;
      s_lite_awvalid <= 0;
      s_lite_wvalid <= 0;
      s_lite_bready <= 0;
      s_lite_arvalid <= 0;
      s_lite_rready <= 0;
      return;
    end
    lite_master_cut = 0;

    // Write address
    taken = s_lite_awvalid && s_lite_awready;
    if (taken) begin
      aw_get++;
      aw_wait = 0;
    end
    if (!s_lite_awvalid || taken) begin
      if (aw_get < aw_put && aw_wait >= aw_queue_delay[aw_get % LITE_QUEUE]) begin
        s_lite_awvalid <= 1;
        s_lite_awaddr <= aw_queue_address[aw_get % LITE_QUEUE];
      end else begin
        s_lite_awvalid <= 0;
        if (aw_get < aw_put) aw_wait++;
      end
    end

    // Write data
    taken = s_lite_wvalid && s_lite_wready;
    if (taken) begin
      w_get++;
      w_wait = 0;
    end
    if (!s_lite_wvalid || taken) begin
      if (w_get < w_put && w_wait >= w_queue_delay[w_get % LITE_QUEUE]) begin
        s_lite_wvalid <= 1;
        s_lite_wdata <= w_queue_data[w_get % LITE_QUEUE];
        s_lite_wstrb <= w_queue_strobe[w_get % LITE_QUEUE];
      end else begin
        s_lite_wvalid <= 0;
        if (w_get < w_put) w_wait++;
      end
    end

    // Write response, held back for its delay
    if (s_lite_bvalid && s_lite_bready) begin
      b_result[b_get % LITE_QUEUE] = s_lite_bresp;
      b_get++;
      b_wait = 0;
    end
    s_lite_bready <= b_get < b_put && b_wait >= b_queue_delay[b_get % LITE_QUEUE];
    if (b_get < b_put) b_wait++;

    // Read address
    taken = s_lite_arvalid && s_lite_arready;
    if (taken) begin
      ar_get++;
      ar_wait = 0;
    end
    if (!s_lite_arvalid || taken) begin
      if (ar_get < ar_put && ar_wait >= ar_queue_delay[ar_get % LITE_QUEUE]) begin
        s_lite_arvalid <= 1;
        s_lite_araddr <= ar_queue_address[ar_get % LITE_QUEUE];
      end else begin
        s_lite_arvalid <= 0;
        if (ar_get < ar_put) ar_wait++;
      end
    end

    // Read data
    if (s_lite_rvalid && s_lite_rready) begin
      r_result[r_get % LITE_QUEUE] = {s_lite_rresp, s_lite_rdata};
      r_get++;
      r_wait = 0;
    end
    s_lite_rready <= r_get < ar_put && r_wait >= r_queue_delay[r_get % LITE_QUEUE];
    if (r_get < ar_put) r_wait++;
  endtask

  always @(posedge lite_clk) begin
    check_lite();
    serve_lite();
  end

  // An apply becomes visible at the edge that raises its write response. The core opens at the
  // next clk edge, unless rst_n was low then or the core was still held in reset.
  int absorbed_applies = 0;
  longint bvalid_edge = 0;

  function automatic void apply_visible();
    if (!core_closed) return;
    if (core_reset_history[2:0] != 3'b111 || open_cycle >= 0) absorbed_applies++;
    else open_cycle = cycle + 1;
  endfunction

  always @(posedge s_lite_bvalid) begin
    int slot = b_get % LITE_QUEUE;
    bvalid_edge = cycle;
    if (lite_edges >= 3 && b_get < b_put && aw_queue_address[slot][7:2] == 6'd0 && w_queue_strobe[slot][0] && w_queue_data[slot][0])
      apply_visible();
  end

  // Outputs change only at a rising edge of their own clock
  realtime clk_rise = -1.0, lite_rise = -1.0, bypass_rise = -1.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge lite_clk) lite_rise = $realtime;
  always @(posedge bypass_clk) bypass_rise = $realtime;

  function automatic void check_edge(string port, realtime rise);
    if (cycle >= 2 && $realtime != rise)
      fail($sformatf("%s changed at %0.3f ns, away from a rising edge of its clock (the last at %0.3f ns)", port, $realtime, rise));
  endfunction

  always @(s_sample_tready) check_edge("s_sample_tready", clk_rise);
  always @(s_prevline_tready) check_edge("s_prevline_tready", clk_rise);
  always @(s_count_tready) check_edge("s_count_tready", clk_rise);
  always @(m_index_tvalid, m_index_tdata, m_index_tuser, m_index_tlast) check_edge("m_index", clk_rise);
  always @(m_recon_tvalid, m_recon_tdata, m_recon_tuser) check_edge("m_recon", clk_rise);
  always @(s_lite_awready, s_lite_wready, s_lite_arready) check_edge("AXI4-Lite ready", lite_rise);
  always @(s_lite_bvalid, s_lite_bresp) check_edge("AXI4-Lite write response", lite_rise);
  always @(s_lite_rvalid, s_lite_rdata, s_lite_rresp) check_edge("AXI4-Lite read response", lite_rise);
  always @(bypass_out_valid, bypass_out_data) check_edge("bypass output", bypass_rise);

  function automatic void queue_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int aw_delay, int w_delay, int b_delay);
    aw_queue_address[aw_put % LITE_QUEUE] = address;
    aw_queue_delay[aw_put % LITE_QUEUE] = aw_delay;
    aw_put++;
    w_queue_data[w_put % LITE_QUEUE] = data;
    w_queue_strobe[w_put % LITE_QUEUE] = strobe;
    w_queue_delay[w_put % LITE_QUEUE] = w_delay;
    w_put++;
    b_queue_delay[b_put % LITE_QUEUE] = b_delay;
    b_put++;
  endfunction

  function automatic void queue_read(logic [7:0] address, int r_delay);
    ar_queue_address[ar_put % LITE_QUEUE] = address;
    ar_queue_delay[ar_put % LITE_QUEUE] = 0;
    r_queue_delay[ar_put % LITE_QUEUE] = r_delay;
    ar_put++;
  endfunction

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                            input logic [3:0] strobe = 4'hF, input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int slot = b_put;
    longint limit = cycle + 1000;
    queue_write(address, data, strobe, aw_delay, w_delay, b_delay);
    while (b_get <= slot && cycle < limit) @(posedge clk);
    if (b_get <= slot) begin
      fail($sformatf("AXI4-Lite write of %h to %h got no response", data, address));
      response = 2'b11;
    end else begin
      response = b_result[slot % LITE_QUEUE];
    end
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response, input int r_delay = 0);
    int slot = ar_put;
    longint limit = cycle + 1000;
    queue_read(address, r_delay);
    while (r_get <= slot && cycle < limit) @(posedge clk);
    if (r_get <= slot) begin
      fail($sformatf("AXI4-Lite read of %h got no response", address));
      {response, data} = {2'b11, 32'h0};
    end else begin
      {response, data} = r_result[slot % LITE_QUEUE];
    end
  endtask

  task automatic write_register_now(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected,
                                    input logic [3:0] strobe);
    logic [1:0] response;
    lite_write(address, data, response, strobe);
    if (response !== expected)
      fail($sformatf("write of %h (wstrb %b) to %h answered %b, expected %b", data, strobe, address, response, expected));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic check_register_now(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [1:0] access_response = '0;
  logic [3:0] access_strobe = '0;
  string access_what = "";
  int access_request = 0, access_served = 0;
  bit access_write = 0;

  always begin : register_access
    wait (access_request != access_served);
    if (access_write) write_register_now(access_address, access_data, access_response, access_strobe);
    else check_register_now(access_address, access_data, access_what);
    access_served = access_request;
  end

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                                input logic [3:0] strobe = 4'hF);
    access_address = address;
    access_data = data;
    access_response = expected;
    access_strobe = strobe;
    access_write = 1;
    access_request++;
    wait (access_served == access_request);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    access_address = address;
    access_data = expected;
    access_what = what;
    access_write = 0;
    access_request++;
    wait (access_served == access_request);
  endtask

  // Background register reads
  bit poll_on = 0;
  int poll_reads = 0, poll_cut = 0;

  always begin : poller
    logic [31:0] data;
    logic [1:0] response;
    wait (poll_on);
    lite_read(REG_ID, data, response, pick(3));
    if (response === CUT) poll_cut++;
    else if (response !== OKAY || data !== ID_VALUE) fail($sformatf("background read of ID: data %h response %b", data, response));
    else poll_reads++;
    repeat (pick(3)) @(posedge clk);
  end

  // Cases
  task automatic read_hex(input string path, input int count, input logic [31:0] mask, output bit ok);
    for (int line = 0; line <= count; line++) case_buffer[line] = SENTINEL;
    $readmemh(path, case_buffer);
    ok = 1;
    for (int line = 0; line < count; line++) begin
      if ((case_buffer[line] & ~mask) != 0) begin
        fail($sformatf("%s: line %0d is missing or out of range", path, line + 1));
        ok = 0;
        return;
      end
    end
    if (case_buffer[count] != SENTINEL) begin
      fail($sformatf("%s: more than %0d lines", path, count));
      ok = 0;
    end
  endtask

  task automatic push_junk_samples(input int count);
    for (int number = 0; number < count; number++) source_entry[source_tail++] = {13'h0000, 3'b100, 16'(next_random())};
  endtask

  task automatic push_junk_beats(input int count);
    for (int number = 0; number < count; number++) beat_entry[beat_tail++] = {12'h000, 4'b1000, 16'(next_random())};
  endtask

  function automatic void clear_frame(int frame, logic [25:0] index_mask);
    frame_full_rate[frame] = 0;
    frame_carry[frame] = 0;
    frame_lag[frame] = 0;
    for (int line = 0; line < LIMIT_LINES; line++)
      for (int stripe = 0; stripe < 6; stripe++) seen_limit[frame][line][stripe] = -1;
    frame_index_mask[frame] = index_mask;
    frame_first_index[frame] = 0;
    frame_input_waits[frame] = 0;
    frame_first_taken[frame] = 0;
    frame_last_taken[frame] = 0;
    frame_index_errors[frame] = 0;
    frame_recon_errors[frame] = 0;
    frame_limit_errors[frame] = 0;
    frame_counts_sent[frame] = 0;
    frame_beats_taken[frame] = 0;
    frame_beats_due[frame] = 0;
    frame_pairing_errors[frame] = 0;
    frame_most_ahead[frame] = 0;
    frame_most_behind[frame] = 0;
    frame_idle_cycles[frame] = 0;
    frame_first_idle[frame] = 0;
    frame_previous_taken[frame] = 0;
  endfunction

  task automatic load_case_now(input string name, output int frame);
    string folder = {"tests/cases/", name, "/"};
    int ns, nz, ny, samples, beats;
    bit ok, all_ok;
    frame = -1;
    read_hex({folder, "config.hex"}, 16, 32'h3FFF_FFFF, ok);
    if (!ok) return;
    ns = int'(case_buffer[0][7:0]);
    nz = int'(case_buffer[0][14:8]);
    ny = int'(case_buffer[1][15:0]);
    samples = 6 * ns * nz * ny;
    beats = samples - 6 * ns * nz;
    if (ns < 8 || ns > 160 || nz < 4 || nz > 80 || ny < 1 || case_buffer[5] != samples || case_buffer[6] != beats ||
        case_buffer[7] != 6 * ny || case_buffer[12] != 0 || case_buffer[13] != 0 || case_buffer[14] != 0 || case_buffer[15] != 0) begin
      fail({"case ", name, ": config.hex does not describe a frame"});
      return;
    end
    if (frame_total == FRAMES_MAX || source_tail + samples + 70000 > DEPTH || index_tail + samples > DEPTH ||
        count_tail + 6 * ny > DEPTH) begin
      fail({"case ", name, ": the bench buffers are full"});
      return;
    end
    frame = frame_total++;
    frame_case[frame] = name;
    for (int word = 0; word < 16; word++) frame_config[frame][word] = case_buffer[word];
    frame_ns[frame] = ns;
    frame_nz[frame] = nz;
    frame_ny[frame] = ny;
    frame_samples[frame] = samples;
    frame_beats[frame] = beats;
    frame_source_first[frame] = source_tail;
    frame_index_base[frame] = index_tail;
    frame_recon_base[frame] = recon_tail;
    frame_beat_base[frame] = beat_tail;
    frame_count_base[frame] = count_tail;
    clear_frame(frame, '1);

    // Input streams
    read_hex({folder, "samples.hex"}, samples, 32'h0000_FFFF, ok);
    all_ok = ok;
    for (int number = 0; number < samples; number++)
      source_entry[source_tail + number] = {6'(frame), 7'd0, 1'b0, number == samples - 1, number == 0, case_buffer[number][15:0]};
    source_tail += samples;
    read_hex({folder, "recon.hex"}, samples, 32'h0000_FFFF, ok);
    all_ok &= ok;
    for (int number = 0; number < samples; number++)
      recon_expect[recon_tail + number] = {6'(frame), 9'd0, number == 0, case_buffer[number][15:0]};
    for (int number = 0; number < beats; number++)
      beat_entry[beat_tail + number] = {6'(frame), 6'd0, 1'b0, number == 0, 18'(recon_tail + number)};
    recon_tail += samples;
    beat_tail += beats;

    // Expected indices and counts
    read_hex({folder, "index.hex"}, samples, 32'h00FF_FFFF, ok);
    all_ok &= ok;
    for (int number = 0; number < samples; number++)
      index_expect[index_tail + number] = {6'(frame), number == samples - 1, number == 0, case_buffer[number][23:0]};
    index_tail += samples;
    read_hex({folder, "counts.hex"}, 6 * ny, 32'hC0FF_FFFF, ok);
    all_ok &= ok;
    for (int number = 0; number < 6 * ny; number++) count_entry[count_tail + number] = case_buffer[number];
    count_tail += 6 * ny;

    // A case that cannot be read is not run
    if (!all_ok) begin
      source_tail = frame_source_first[frame];
      index_tail = frame_index_base[frame];
      recon_tail = frame_recon_base[frame];
      beat_tail = frame_beat_base[frame];
      count_tail = frame_count_base[frame];
      frame_total--;
      frame = -1;
    end
  endtask

  // A frame in the reset configuration (Ns 160, Nz 80, Ny 1, limit 0, rate control off). The model has
  // no case for it, but at limit 0 every sample comes back unchanged, so m_recon is known, and so
  // are the stripe and limit fields and the framing of m_index.
  task automatic add_reset_frame(output int frame);
    int samples = 6 * 160 * 80;
    logic [15:0] value;
    frame = frame_total++;
    frame_case[frame] = "reset configuration";
    frame_config[frame] = '{GEOMETRY_RESET, 32'h1, PREDICTOR_RESET | p_max, 32'h0, TARGET_RESET, samples, 0, 6, 0, 0, 0, 0, 0, 0, 0, 0};
    frame_ns[frame] = 160;
    frame_nz[frame] = 80;
    frame_ny[frame] = 1;
    frame_samples[frame] = samples;
    frame_beats[frame] = 0;
    frame_source_first[frame] = source_tail;
    frame_index_base[frame] = index_tail;
    frame_recon_base[frame] = recon_tail;
    frame_beat_base[frame] = beat_tail;
    frame_count_base[frame] = count_tail;
    clear_frame(frame, {2'b11, 5'h1F, 3'h7, 16'h0});
    for (int number = 0; number < samples; number++) begin
      value = 16'(next_random());
      source_entry[source_tail++] = {6'(frame), 7'd0, 1'b0, number == samples - 1, number == 0, value};
      index_expect[index_tail++] = {6'(frame), number == samples - 1, number == 0, 5'd0, 3'(number % 6), 16'h0};
      recon_expect[recon_tail++] = {6'(frame), 9'd0, number == 0, value};
    end
    for (int number = 0; number < 6; number++) count_entry[count_tail++] = 32'h8000_0000;
  endtask

  // Frames
  typedef struct {
    int drops;
    int sof;
    int frames;
  } counters_t;

  task automatic configure_now(input int frame, input bit apply);
    write_register(REG_GEOMETRY, frame_config[frame][0]);
    write_register(REG_LINES, frame_config[frame][1]);
    write_register(REG_PREDICTOR, frame_config[frame][2]);
    write_register(REG_LIMIT, frame_config[frame][3]);
    write_register(REG_TARGET, frame_config[frame][4]);
    if (apply) write_register(REG_CTRL, 32'h1);
  endtask

  task automatic read_counters(output counters_t counters);
    logic [31:0] data;
    read_register(REG_COUNT_DROPS, data);
    counters.drops = int'(data);
    read_register(REG_SOF_ERRORS, data);
    counters.sof = int'(data);
    read_register(REG_FRAMES, data);
    counters.frames = int'(data);
  endtask

  function automatic void start_frame(int frame);
    source_release = frame_source_first[frame] + frame_samples[frame];
    beat_release = frame_beat_base[frame] + frame_beats[frame];
  endfunction

  function automatic bit frame_done(int frame, bit counts);
    return index_head >= frame_index_base[frame] + frame_samples[frame] && recon_head >= frame_recon_base[frame] + frame_samples[frame] &&
           source_head >= frame_source_first[frame] + frame_samples[frame] && (!counts || (pending_count == 0 && coder_slot < 0));
  endfunction

  task automatic wait_frame_now(input int frame, input bit counts = 1);
    longint limit = cycle + 20 * frame_samples[frame] + 20000;
    while (!frame_done(frame, counts)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("case %s: no progress, samples %0d of %0d taken, beats %0d of %0d, index words %0d and recon words %0d of %0d, %0d count words pending",
                       frame_case[frame], source_head - frame_source_first[frame], frame_samples[frame],
                       beat_head - frame_beat_base[frame], frame_beats[frame], index_head - frame_index_base[frame],
                       recon_head - frame_recon_base[frame], frame_samples[frame], pending_count));
        return;
      end
    end
    if (beat_head < frame_beat_base[frame] + frame_beats[frame])
      fail($sformatf("case %s: %0d previous-line beats left untaken", frame_case[frame], frame_beat_base[frame] + frame_beats[frame] - beat_head));
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_samples(input int frame, input int count);
    longint limit = cycle + 20 * count + 20000;
    while (source_head < frame_source_first[frame] + count && cycle < limit) @(posedge clk);
    if (cycle >= limit) fail($sformatf("case %s: the first %0d samples were not taken", frame_case[frame], count));
  endtask

  function automatic void frame_summary(int frame);
    string compared = "compared";
    string text;
    if (frame_index_mask[frame] != '1) compared = "compared, index words in their stripe and limit fields";
    text = $sformatf("%0d samples, %0d index and recon words %s, %0d count words returned", frame_samples[frame], frame_samples[frame],
                     compared, frame_counts_sent[frame]);
    if (frame_index_errors[frame] + frame_recon_errors[frame] > 0)
      fail($sformatf("case %s: %0d index and %0d recon mismatches, %0d of them in the limit field", frame_case[frame],
                     frame_index_errors[frame], frame_recon_errors[frame], frame_limit_errors[frame]));
    if (frame_pairing_errors[frame] > 0)
      fail($sformatf("case %s: %0d samples and previous-line beats not taken together, beats up to %0d ahead and %0d behind",
                     frame_case[frame], frame_pairing_errors[frame], frame_most_ahead[frame], frame_most_behind[frame]));
    if (frame_full_rate[frame] && frame_idle_cycles[frame] > 0)
      fail($sformatf("case %s: %0d idle cycles at the input with every source valid and every sink ready, the first before sample %0d (%s)",
                     frame_case[frame], frame_idle_cycles[frame], frame_first_idle[frame], position(frame, frame_first_idle[frame])));
    report({"frame ", frame_case[frame]}, text);
  endfunction

  // Registers after frames: a negative expectation is not checked
  task automatic check_after_now(input string what, input int drops_low, input int drops_high, input int sof, input int frames,
                             input int missing, input logic [31:0] limits);
    logic [31:0] data;
    read_register(REG_COUNT_DROPS, data);
    if (drops_low >= 0 && (int'(data) < drops_low || int'(data) > drops_high))
      fail($sformatf("%s: COUNT_DROPS reads %0d, expected %0d to %0d", what, data, drops_low, drops_high));
    read_register(REG_SOF_ERRORS, data);
    if (sof >= 0 && int'(data) != sof) fail($sformatf("%s: SOF_ERRORS reads %0d, expected %0d", what, data, sof));
    read_register(REG_FRAMES, data);
    if (frames >= 0 && data != 32'(frames % 65536)) fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, data, frames % 65536));
    read_register(REG_STATUS, data);
    if (data[2:0] != 0) fail($sformatf("%s: STATUS reads %h, busy, apply pending or closed after the frame", what, data));
    if (missing >= 0 && data[13:8] != 6'(missing))
      fail($sformatf("%s: STATUS.COUNT_MISSING reads %b, expected %b", what, data[13:8], 6'(missing)));
    read_register(REG_LIMITS, data);
    if (data != limits) fail($sformatf("%s: LIMITS reads %h, expected %h", what, data, limits));
  endtask

  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // One frame alone, as config.hex assumes
  task automatic run_alone_now(input int frame, input bit full_rate = 0, input int extra_sof = 0);
    counters_t baseline;
    if (frame < 0) return;
    configure(frame, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    frame_full_rate[frame] = full_rate;
    start_frame(frame);
    wait_frame(frame);
    check_after({"case ", frame_case[frame]}, saturate(baseline.drops + int'(frame_config[frame][8])),
                saturate(baseline.drops + int'(frame_config[frame][8])), saturate(baseline.sof + int'(frame_config[frame][11]) + extra_sof),
                baseline.frames + 1, int'(frame_config[frame][9]), frame_config[frame][10]);
    frame_summary(frame);
  endtask

  // Service tasks run as processes of their own, so that each exists once in the simulator
  string load_name = "";
  int load_frame = 0, load_request = 0, load_served = 0;
  int configure_frame = 0, configure_request = 0, configure_served = 0;
  bit configure_apply = 0;
  int wait_frame_number = 0, wait_request = 0, wait_served = 0;
  bit wait_counts = 0;
  string after_what = "";
  int after_drops_low = 0, after_drops_high = 0, after_sof = 0, after_frames = 0, after_missing = 0;
  logic [31:0] after_limits = '0;
  int after_request = 0, after_served = 0;
  int run_frame = 0, run_extra_sof = 0, run_request = 0, run_served = 0;
  bit run_full_rate = 0;

  always begin : loader
    wait (load_request != load_served);
    load_case_now(load_name, load_frame);
    load_served = load_request;
  end

  always begin : configurer
    wait (configure_request != configure_served);
    configure_now(configure_frame, configure_apply);
    configure_served = configure_request;
  end

  always begin : waiter
    wait (wait_request != wait_served);
    wait_frame_now(wait_frame_number, wait_counts);
    wait_served = wait_request;
  end

  always begin : frame_checker
    wait (after_request != after_served);
    check_after_now(after_what, after_drops_low, after_drops_high, after_sof, after_frames, after_missing, after_limits);
    after_served = after_request;
  end

  always begin : runner
    wait (run_request != run_served);
    run_alone_now(run_frame, run_full_rate, run_extra_sof);
    run_served = run_request;
  end

  task automatic load_case(input string name, output int frame);
    load_name = name;
    load_request++;
    wait (load_served == load_request);
    frame = load_frame;
  endtask

  task automatic configure(input int frame, input bit apply);
    configure_frame = frame;
    configure_apply = apply;
    configure_request++;
    wait (configure_served == configure_request);
  endtask

  task automatic wait_frame(input int frame, input bit counts = 1);
    wait_frame_number = frame;
    wait_counts = counts;
    wait_request++;
    wait (wait_served == wait_request);
  endtask

  task automatic check_after(input string what, input int drops_low, input int drops_high, input int sof, input int frames,
                             input int missing, input logic [31:0] limits);
    after_what = what;
    after_drops_low = drops_low;
    after_drops_high = drops_high;
    after_sof = sof;
    after_frames = frames;
    after_missing = missing;
    after_limits = limits;
    after_request++;
    wait (after_served == after_request);
  endtask

  task automatic run_alone(input int frame, input bit full_rate = 0, input int extra_sof = 0);
    run_frame = frame;
    run_full_rate = full_rate;
    run_extra_sof = extra_sof;
    run_request++;
    wait (run_served == run_request);
  endtask

  task automatic run_case(input string name, input bit full_rate = 0);
    int frame;
    load_case(name, frame);
    run_alone(frame, full_rate);
  endtask

  // Reset control
  task automatic release_core();
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic release_lite();
    @(negedge clk);
    while (!lite_clk) @(negedge clk);
    lite_rst_n = 1;
  endtask

  task automatic release_bypass();
    @(negedge bypass_clk);
    bypass_rst_n = 1;
  endtask

  // Reset pulses timed from a rising edge
  task automatic pulse_core(input int edges, input real fall_delay, input real rise_delay);
    @(posedge clk);
    #(fall_delay);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(rise_delay);
    rst_n = 1;
  endtask

  task automatic pulse_lite(input int edges, input real fall_delay, input real rise_delay);
    @(posedge lite_clk);
    #(fall_delay);
    lite_rst_n = 0;
    repeat (edges) @(posedge lite_clk);
    #(rise_delay);
    lite_rst_n = 1;
  endtask

  task automatic start_run();
    logic [31:0] data;
    repeat (8) @(posedge clk);
    release_bypass();
    release_lite();
    release_core();
    repeat (8) @(posedge clk);
    read_register(REG_PREDICTOR, data);
    p_max = int'(data[2:0]);
  endtask

  task automatic finish_run();
    $display("SUMMARY %0d index and %0d recon words compared (%0d and %0d mismatches, %0d in the limit field), %0d count words returned, %0d bypass words compared",
             index_compared, recon_compared, index_mismatches, recon_mismatches, limit_mismatches, count_words_taken, bypass_compared);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
      $error("bench failed");
    end
    $finish;
  endtask

  // Runs
  task automatic test_workload();
    int frame;
    bypass_rate = 0;
    dma_latency = 8;
    set_stalls(0, 0, 0, 0, 1);
    load_case("workload", frame);
    if (frame < 0) return;
    run_alone(frame, 1);
    if (frame_last_taken[frame] > frame_first_taken[frame]) begin
      $display("FIGURE samples_per_kcycle %0d", 1000 * longint'(frame_samples[frame] - 1) / (frame_last_taken[frame] - frame_first_taken[frame]));
      report("throughput", $sformatf("%0d samples in %0d cycles from the first to the last input handshake", frame_samples[frame],
                                     frame_last_taken[frame] - frame_first_taken[frame] + 1));
    end
  endtask

  task automatic test_modes();
    string names [4] = '{"lossless", "fixed_extremes", "p0_limit16", "single_line"};
    logic [31:0] data;
    set_stalls(0, 0, 0, 0, 1);
    foreach (names[number]) run_case(names[number], 1);
    if (p_max >= 4) begin
      run_case("p4", 1);
    end else begin
      read_register(REG_PREDICTOR, data);
      write_register(REG_PREDICTOR, {data[31:3], 3'd4}, SLVERR);
      check_register(REG_PREDICTOR, data, "PREDICTOR after P = 4");
      report("p_max", $sformatf("P_MAX is %0d, so P = 4 is refused and case p4 is not run", p_max));
    end
  endtask

  task automatic test_sizes();
    string names [6] = '{"min_ny2", "min_ny3", "wide_ny2", "wide_ny3", "single_line", "nz80_narrow"};
    set_stalls(0, 0, 0, 0, 1);
    foreach (names[number]) run_case(names[number], 1);
  endtask

  // Stall rates per mille on sample, prevline, index and recon, the longest stall, and the DMA latency
  task automatic test_stalls(input int seed);
    string odd_names [6] = '{"lossless", "fixed_extremes", "min_ny3", "nz80_narrow", "p0_limit16", "min_ny2"};
    int odd_stalls [6][6] = '{'{0, 0, 250, 250, 4, 8}, '{250, 250, 0, 0, 8, 30}, '{300, 300, 300, 300, 40, 8},
                              '{100, 100, 100, 100, 200, 60}, '{600, 600, 600, 600, 2, 2}, '{0, 0, 500, 0, 3, 8}};
    string even_names [6] = '{"wide_ny3", "min_ny2", "lossless", "fixed_extremes", "single_line", "p0_limit16"};
    int even_stalls [6][6] = '{'{150, 150, 150, 150, 16, 8}, '{0, 0, 500, 500, 1, 8}, '{300, 0, 300, 300, 60, 20},
                               '{0, 0, 200, 200, 6, 250}, '{400, 400, 400, 400, 5, 8}, '{0, 0, 0, 500, 3, 1}};
    for (int number = 0; number < 6; number++) begin
      int plan [6] = seed % 2 == 1 ? odd_stalls[number] : even_stalls[number];
      set_stalls(plan[0], plan[1], plan[2], plan[3], plan[4]);
      dma_latency = plan[5];
      run_case(seed % 2 == 1 ? odd_names[number] : even_names[number]);
    end
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
  endtask

  task automatic test_rate();
    int frame;
    logic [31:0] data;
    counters_t baseline, between;
    set_stalls(0, 0, 0, 0, 1);
    run_case("rate_fast", 1);
    run_case("rate_open", 1);

    // rate_open returned no word, so from here on each stripe takes every frame's words for those of the
    // frame before. All of rate_hold's words are dropped and no close uses a count. Its counts equal
    // its estimates, so the model's limits are the same whether they are used or not.
    load_case("rate_hold", frame);
    if (frame < 0) return;
    frame_case[frame] = "rate_hold after rate_open";
    configure(frame, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    frame_full_rate[frame] = 1;
    start_frame(frame);
    wait_frame(frame);
    check_after("rate_hold after rate_open", baseline.drops + 6 * frame_ny[frame], baseline.drops + 6 * frame_ny[frame], baseline.sof,
                baseline.frames + 1, 6'h3F, frame_config[frame][10]);
    frame_summary(frame);
    void'(check_line_limits(frame, "rate_hold after rate_open"));
    read_counters(between);
    read_register(REG_STATUS, data);
    report("after silence", $sformatf("frame after one with no word: COUNT_DROPS up by %0d of its %0d words, COUNT_MISSING %b, limits as with no count",
                                      between.drops - baseline.drops, 6 * frame_ny[frame], data[13:8]));

    // Only a core reset puts the stripes back in step with the coder
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    load_case("rate_hold", frame);
    check_flushed("core reset after rate_open");
    run_after_reset(frame, 1, "rate_hold after a core reset");
    report("after silence", "core reset, then rate_hold with every count used and none dropped");
    set_stalls(200, 200, 200, 200, 30);
    dma_latency = 1 + pick(30);
    load_case("rate_control", frame);
    run_alone(frame);

    // COUNT_MISSING is write-1-to-clear
    read_register(REG_STATUS, data);
    if (data[13:8] == 0) fail("STATUS.COUNT_MISSING is clear after rate_control, so write-1-to-clear was not tried");
    write_register(REG_STATUS, 32'h0);
    check_register(REG_STATUS, data, "STATUS after writing 0");
    for (int bit_number = 8; bit_number < 14; bit_number++) begin
      if (data[bit_number]) begin
        write_register(REG_STATUS, 32'h1 << bit_number);
        data[bit_number] = 0;
        check_register(REG_STATUS, data, $sformatf("STATUS after clearing bit %0d", bit_number));
      end
    end
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h0, "STATUS after clearing all");
    report("missing", "COUNT_MISSING cleared bit by bit");
  endtask

  // Edges from the lite edge after which a write is queued to the edge that raises its bvalid
  task automatic measure_write_latency(output int latency);
    longint queued;
    logic [1:0] response;
    do @(negedge clk); while (!lite_clk);
    queued = cycle;
    lite_write(REG_STATUS, 32'h0, response);
    latency = int'(bvalid_edge - queued);
  endtask

  // COUNT_MISSING bit 0 is set by the close of line 2 of missing_count, and a write-1-to-clear raises
  // its bvalid from three edges after that set to three edges before it. A set up to and including
  // the edge that raises bvalid is cleared, a later one stays. bvalid rises only on a lite edge, so
  // the frame starts on the clk phase that puts the set on a lite edge for an even distance.
  task automatic test_missing_clear();
    int frame, latency, closing;
    longint offered, set_edge, queue_edge;
    logic [1:0] response;
    logic [31:0] data;
    counters_t baseline;
    bit wanted_phase;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    measure_write_latency(latency);
    for (int distance = -3; distance <= 3; distance++) begin
      string what = $sformatf("COUNT_MISSING set %0d clk edges after the edge that raised bvalid", distance);
      load_case("missing_count", frame);
      if (frame < 0) return;
      configure(frame, distance == -3);
      write_register(REG_STATUS, 32'h0000_3F00);
      read_counters(baseline);
      frame_full_rate[frame] = 1;
      closing = 6 * (3 * frame_ns[frame] * frame_nz[frame] - CLOSE_LEAD - 1);

      // The port takes the first sample 5 edges after the offer edge, at full rate
      source_hold_until = NEVER;
      start_frame(frame);
      wanted_phase = ((5 + closing + CLOSE_DELAY - distance) & 1) == 0;
      do @(negedge clk); while (lite_clk != wanted_phase);
      offered = cycle;
      source_hold_until = offered + 4;
      while (source_head <= frame_source_first[frame] + closing) @(negedge clk);
      set_edge = sample_port_cycle[frame_source_first[frame] + closing] + CLOSE_DELAY;
      if (set_edge != offered + 5 + closing + CLOSE_DELAY)
        fail($sformatf("bench: %s: sample %0d taken at cycle %0d, expected %0d", what, closing, set_edge - CLOSE_DELAY, offered + 5 + closing));

      queue_edge = set_edge - distance - latency;
      if (queue_edge <= cycle) fail($sformatf("bench: %s: the write would have to be queued at cycle %0d, already past", what, queue_edge));
      while (cycle < queue_edge) @(negedge clk);
      lite_write(REG_STATUS, 32'h0000_0100, response);
      if (response !== OKAY) fail($sformatf("%s: write answered %b", what, response));
      if (set_edge - bvalid_edge != distance)
        fail($sformatf("bench: %s: bvalid rose at cycle %0d, %0d edges before the set at %0d", what, bvalid_edge, set_edge - bvalid_edge, set_edge));

      wait_frame(frame);
      frame_summary(frame);
      check_after(what, baseline.drops, baseline.drops, baseline.sof, baseline.frames + 1,
                  distance > 0 ? int'(frame_config[frame][9]) : int'(frame_config[frame][9]) & ~1, frame_config[frame][10]);
      read_register(REG_STATUS, data);
      report("clear edge", $sformatf("set %0d edges after the edge that raised bvalid: COUNT_MISSING bit 0 reads %b", distance, data[8]));
    end
  endtask

  // Stale traffic taken and dropped while closed
  task automatic check_flushed(input string what);
    longint limit = cycle + 3000;
    while ((core_in_reset || beat_head < beat_release || pending_count > 0 || coder_slot >= 0) && cycle < limit) @(posedge clk);
    repeat (8) @(posedge clk);
    if (beat_head < beat_release || pending_count > 0 || coder_slot >= 0)
      fail($sformatf("%s: %0d stale beats and %0d stale count words not taken while closed", what, beat_release - beat_head,
                     pending_count + (coder_slot >= 0)));
    if (stale_beats_taken != stale_beats) fail($sformatf("%s: %0d stale beats taken, %0d offered", what, stale_beats_taken, stale_beats));
    check_register(REG_STATUS, STATUS_CLOSED, {what, ": STATUS while closed"});
    check_register(REG_CTRL, 32'h0, {what, ": CTRL while closed"});
    check_register(REG_COUNT_DROPS, stale_taken, {what, ": COUNT_DROPS after the stale count words"});
    check_register(REG_SOF_ERRORS, 32'h0, {what, ": SOF_ERRORS while closed"});
    check_register(REG_FRAMES, 32'h0, {what, ": FRAMES while closed"});
    check_register(REG_LIMITS, 32'h0, {what, ": LIMITS while closed"});
  endtask

  // Frame after a core reset, opened by an apply
  task automatic run_after_reset(input int frame, input bit write_all, input string what);
    int drops = stale_taken;
    if (frame < 0) return;
    start_frame(frame);
    repeat (60) @(posedge clk);
    if (!core_closed || closed_offered < 50)
      fail($sformatf("%s: the first sample waited %0d cycles at the closed port, expected 50 or more", what, closed_offered));
    if (write_all) configure(frame, 1);
    else write_register(REG_CTRL, 32'h1);
    wait_frame(frame);
    check_after(what, drops + int'(frame_config[frame][8]), drops + int'(frame_config[frame][8]), int'(frame_config[frame][11]), 1,
                int'(frame_config[frame][9]), frame_config[frame][10]);
    frame_summary(frame);
  endtask

  // Core reset in line 0, with the frame's first beat and tag-0 count words at the ports
  task automatic core_reset_in_line0(input bit early, input string next_case);
    int old_frame, new_frame, words;
    logic [31:0] record;
    longint edge_cycle, limit;
    string what = early ? "core reset, first beat offered before rst_n fell" : "core reset, first beat waiting in reset";
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    load_case("lossless", old_frame);
    if (old_frame < 0) return;
    configure(old_frame, 1);
    beat_hold_until = NEVER;
    start_frame(old_frame);
    limit = cycle + 2000;
    while ((recon_head <= frame_recon_base[old_frame] + stale_beat_limit || cycle < recon_cycle[frame_recon_base[old_frame]] + dma_latency)
           && cycle < limit)
      @(posedge clk);
    if (cycle >= limit) fail({what, ": the first reconstructed words did not leave"});
    if (source_head - frame_source_first[old_frame] >= 6 * frame_nz[old_frame] * frame_ns[old_frame])
      fail({what, ": the frame had left line 0 before the reset"});

    // The skid FIFO takes a beat as soon as it is offered, so one on the port when rst_n falls goes
    // in at the next edge and is cut with the frame. To have the first beat still waiting after the
    // reset, it is offered at the edge at which the core enters reset. The count words likewise.
    @(negedge clk);
    edge_cycle = early ? cycle + 1 : cycle + 2;
    beat_hold_until = edge_cycle;
    coder_hold_until = edge_cycle;
    words = 0;
    for (int line = 0; line < 2; line++) begin
      for (int stripe = 0; stripe < 6; stripe++) begin
        record = count_entry[frame_count_base[old_frame] + line * 6 + stripe];
        schedule_word(old_frame, {3'(stripe), 5'(line), record[23:0]}, int'(edge_cycle - cycle) + words, 0, 1);
        words++;
      end
    end
    if (early) @(negedge clk);
    if (early && !(s_prevline_tvalid && s_prevline_tuser && s_count_tvalid)) fail({what, ": no first beat and count word at the ports"});
    rst_n = 0;
    repeat (6) @(posedge clk);
    if (!early && !(s_prevline_tvalid && s_prevline_tuser && s_count_tvalid && s_count_tdata[28:24] == 5'd0))
      fail($sformatf("%s: no first beat and tag-0 count word waiting (prevline tvalid %b tuser %b, count tvalid %b word %h)", what,
                     s_prevline_tvalid, s_prevline_tuser, s_count_tvalid, s_count_tdata));
    release_core();

    load_case(next_case, new_frame);
    check_flushed(what);
    // Offered early, the first beat, the next one and two words go in at the two edges before the core enters reset
    if (early) begin
      if (stale_first_tuser || frame_beats_taken[old_frame] != 2)
        fail($sformatf("%s: %0d beats taken before the reset, expected 2, the first stale beat %s tuser", what, frame_beats_taken[old_frame],
                       stale_first_tuser ? "with" : "without"));
      words -= 2;
    end else if (!stale_first_tuser) begin
      fail({what, ": the first stale beat taken had no tuser"});
    end
    if (stale_beats < 2 || stale_taken != words)
      fail($sformatf("%s: %0d stale beats, %0d of %0d stale count words taken", what, stale_beats, stale_taken, words));
    run_after_reset(new_frame, 1, {what, ", next frame"});
  endtask

  task automatic test_core_reset();
    core_reset_in_line0(0, "rate_fast");
    report("core reset", $sformatf("closed after a reset in line 0: %0d stale beats, the first with tuser, and %0d count words dropped",
                                   stale_beats_taken, stale_taken));
    core_reset_in_line0(1, "min_ny3");
    report("cut beat", $sformatf("first beat taken before the reset entered and was cut, %0d stale beats and %0d count words dropped",
                                 stale_beats_taken, stale_taken));
  endtask

  // Register reset in mid-frame, with an apply pending
  task automatic test_lite_reset();
    int first, second;
    logic [31:0] data;
    logic [1:0] response;
    counters_t baseline;
    set_stalls(100, 100, 100, 100, 8);
    load_case("min_ny3", first);
    load_case("min_ny3", second);
    if (first < 0 || second < 0) return;
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(first);
    wait_samples(first, 60);
    write_register(REG_GEOMETRY, 32'h0000_040A);
    write_register(REG_LINES, 32'h0000_0002);
    write_register(REG_PREDICTOR, predictor(1, 12, 0, 4, 7));
    write_register(REG_LIMIT, 32'h0000_0004);
    write_register(REG_CTRL, 32'h1);
    check_register(REG_STATUS, 32'h3, "STATUS with a frame running and an apply pending");
    wait_samples(first, frame_samples[first] / 2);

    while (!lite_clk) @(negedge clk);
    lite_rst_n = 0;
    repeat (12) @(negedge clk);
    release_lite();

    // A read in the first cycle after release
    @(posedge lite_clk);
    lite_read(REG_GEOMETRY, data, response);
    if (response !== OKAY || data !== GEOMETRY_RESET)
      fail($sformatf("first read after the register reset: GEOMETRY %h response %b", data, response));
    check_register(REG_CTRL, 32'h0, "CTRL after the register reset");
    check_register(REG_LINES, 32'h1, "LINES after the register reset");
    check_register(REG_PREDICTOR, PREDICTOR_RESET | p_max, "PREDICTOR after the register reset");
    check_register(REG_LIMIT, 32'h0, "LIMIT after the register reset");
    check_register(REG_TARGET, TARGET_RESET, "TARGET after the register reset");
    wait_frame(first);
    check_after("frame across a register reset", baseline.drops + int'(frame_config[first][8]), baseline.drops + int'(frame_config[first][8]),
                baseline.sof, baseline.frames + 1, int'(frame_config[first][9]), frame_config[first][10]);
    frame_summary(first);

    // The withdrawn apply leaves the shadow configuration as it was
    write_register(REG_STATUS, 32'h0000_3F00);
    start_frame(second);
    wait_frame(second);
    check_after("frame after the withdrawn apply", baseline.drops + int'(frame_config[first][8]) + int'(frame_config[second][8]),
                baseline.drops + int'(frame_config[first][8]) + int'(frame_config[second][8]), baseline.sof, baseline.frames + 2,
                int'(frame_config[second][9]), frame_config[second][10]);
    frame_summary(second);
    report("lite reset", "register reset in mid-frame: reset values restored, apply withdrawn, frames exact");
  endtask

  // Bypass reset in mid-frame
  task automatic test_bypass_reset();
    int frame;
    int compared_before = bypass_compared;
    set_stalls(100, 100, 100, 100, 8);
    load_case("min_ny3", frame);
    if (frame < 0) return;
    configure(frame, 1);
    start_frame(frame);
    wait_samples(frame, frame_samples[frame] / 3);
    @(negedge bypass_clk);
    bypass_rst_n = 0;
    repeat (5) @(negedge bypass_clk);
    bypass_rst_n = 1;
    wait_frame(frame);
    frame_summary(frame);
    report("bypass reset", $sformatf("bypass reset in mid-frame, %0d bypass words compared around it", bypass_compared - compared_before));
  endtask

  task automatic test_resets();
    test_bypass_reset();
    test_lite_reset();
    test_odd_resets();
  endtask

  task automatic test_closed();
    test_core_reset();
    test_domains();
  endtask

  // Configuration after a reset of one domain
  task automatic check_staging_reset(input string what);
    check_register(REG_CTRL, 32'h0, {what, ": CTRL"});
    check_register(REG_GEOMETRY, GEOMETRY_RESET, {what, ": GEOMETRY"});
    check_register(REG_LINES, 32'h1, {what, ": LINES"});
    check_register(REG_PREDICTOR, PREDICTOR_RESET | p_max, {what, ": PREDICTOR"});
    check_register(REG_LIMIT, 32'h0, {what, ": LIMIT"});
    check_register(REG_TARGET, TARGET_RESET, {what, ": TARGET"});
  endtask

  task automatic test_domains();
    int first, second, third, fourth, fifth, reset_frame, absorbed, drops;
    counters_t baseline;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;

    // A non-default geometry, applied and run
    load_case("frame_b", first);
    if (first < 0) return;
    run_alone(first);

    // Core reset alone: closed, then an apply with no register written brings back the programmed geometry
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    load_case("frame_b", second);
    check_flushed("core reset alone");
    check_register(REG_GEOMETRY, frame_config[first][0], "GEOMETRY after a core reset");
    run_after_reset(second, 0, "frame after a core reset and an apply alone");
    report("core alone", "closed with a sample waiting until the apply, programmed geometry kept by the register file");

    // An apply pending when the core reset ends, and one written while rst_n is low, have no effect
    absorbed = absorbed_applies;
    write_register(REG_CTRL, 32'h1);
    check_register(REG_CTRL, 32'h1, "CTRL with an apply pending before the core reset");
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    check_flushed("apply pending at the core reset");
    @(posedge clk);
    #(0.5 * clk_period);
    rst_n = 0;
    repeat (3) @(posedge clk);
    write_register(REG_CTRL, 32'h1);
    release_core();
    if (absorbed_applies != absorbed + 1) fail("the bench did not take the apply written while rst_n was low as one without effect");
    load_case("frame_b", third);
    check_flushed("apply written while rst_n is low");
    run_after_reset(third, 0, "frame after two applies without effect");
    report("absorbed", "an apply pending when the core reset ends, and one written in it, leave the core closed");

    // Lite reset alone: the staging registers return to their reset values and the shadow stays
    read_counters(baseline);
    pulse_lite(4, 0.5 * clk_period, 0.5 * clk_period);
    repeat (8) @(posedge lite_clk);
    check_staging_reset("after a lite reset");
    check_register(REG_STATUS, 32'h0, "STATUS after a lite reset");
    check_register(REG_FRAMES, baseline.frames, "FRAMES after a lite reset");
    load_case("frame_b", fourth);
    load_case("frame_b", fifth);
    if (fourth < 0 || fifth < 0) return;
    start_frame(fourth);
    start_frame(fifth);
    wait_frame(fifth);
    frame_summary(fourth);
    frame_summary(fifth);
    drops = baseline.drops;
    check_after("frames after a lite reset", drops, drops, baseline.sof, baseline.frames + 2, int'(frame_config[fifth][9]), frame_config[fifth][10]);
    report("lite alone", "register reset values read back, two frames on the kept shadow configuration");

    // A later apply loads the reset values
    write_register(REG_CTRL, 32'h1);
    add_reset_frame(reset_frame);
    start_frame(reset_frame);
    wait_frame(reset_frame);
    check_after("frame in the reset configuration", drops, drops, baseline.sof, baseline.frames + 3, 0, 32'h0);
    frame_summary(reset_frame);
    report("reset values", "an apply after the lite reset loads the reset configuration: 76800 samples, limit 0");
  endtask

  // Resets at odd times in mid-traffic, with register reads in flight
  task automatic test_odd_resets();
    int frame, next, y_frame;
    counters_t baseline;
    set_stalls(100, 100, 100, 100, 6);
    dma_latency = 8;
    poll_on = 1;

    // rst_n falls in mid-cycle and rises 0.1 ns before an edge
    load_case("lossless", frame);
    if (frame < 0) return;
    configure(frame, 1);
    start_frame(frame);
    wait_samples(frame, frame_samples[frame] / 2);
    pulse_core(6, 0.5 * clk_period + 1.3, clk_period - 0.1);
    load_case("min_ny3", next);
    check_flushed("core reset in mid-cycle");
    run_after_reset(next, 1, "frame after a core reset in mid-cycle");
    report("rst_n mid", $sformatf("rst_n fell in mid-cycle, %0d stale beats and %0d count words dropped", stale_beats_taken, stale_taken));

    // rst_n falls 0.1 ns before an edge and rises in mid-cycle
    load_case("rate_fast", frame);
    if (frame < 0) return;
    configure(frame, 1);
    start_frame(frame);
    wait_samples(frame, 2 * frame_samples[frame] / 3);
    while (pending_count < 4) @(posedge clk);
    #(clk_period - 0.1);
    rst_n = 0;
    repeat (5) @(posedge clk);
    #(0.5 * clk_period + 2.1);
    rst_n = 1;
    load_case("min_ny3", next);
    check_flushed("core reset 0.1 ns before an edge");
    run_after_reset(next, 1, "frame after a core reset 0.1 ns before an edge");
    report("rst_n edge", $sformatf("rst_n fell 0.1 ns before an edge, %0d stale beats and %0d count words dropped", stale_beats_taken, stale_taken));

    // lite_rst_n in mid-cycle, then 0.1 ns before an edge; the frames run on the shadow configuration
    load_case("min_ny3", frame);
    load_case("min_ny3", next);
    if (frame < 0 || next < 0) return;
    configure(frame, 1);
    read_counters(baseline);
    start_frame(frame);
    wait_samples(frame, frame_samples[frame] / 3);
    pulse_lite(3, clk_period + 2.9, 2 * clk_period - 0.1);
    repeat (8) @(posedge lite_clk);
    check_staging_reset("after a lite reset in mid-cycle");
    start_frame(next);
    wait_samples(next, frame_samples[next] / 3);
    pulse_lite(3, 2 * clk_period - 0.1, clk_period + 1.7);
    repeat (8) @(posedge lite_clk);
    check_staging_reset("after a lite reset 0.1 ns before an edge");
    wait_frame(next);
    check_after("frames across lite resets", baseline.drops, baseline.drops, baseline.sof, baseline.frames + 2, int'(frame_config[next][9]),
                frame_config[next][10]);
    frame_summary(frame);
    frame_summary(next);
    poll_on = 0;
    if (lite_cuts < 2) fail($sformatf("only %0d of the two lite resets cut a register access in flight", lite_cuts));
    report("lite_rst_n", $sformatf("%0d background reads, %0d cut by the lite resets, frames exact", poll_reads, poll_cut));

    // lite_rst_n around the edge at which the core takes a pending apply at a frame start
    for (int variant = 0; variant < 4; variant++) apply_edge_case(variant, y_frame);
  endtask

  // The core takes a pending apply at the edge after the port takes the frame's first sample. The
  // source offers that sample at a chosen edge so that the take edge T lies on a lite_clk edge or
  // between two, and lite_rst_n falls 0.1 ns before T, or earlier by a lead. The lite domain enters
  // reset just after its second edge with lite_rst_n low: at T or later the apply is taken with the
  // staged configuration, before T it is withdrawn and the frame runs on the shadow.
  //   variant 0: T on a lite edge, lead 0, the lite domain enters reset one lite cycle after T
  //   variant 1: T between lite edges, lead 0, entry one and a half lite cycles after T
  //   variant 2: T on a lite edge, lead two clk cycles, entry just after T
  //   variant 3: T between lite edges, lead three clk cycles, entry one clk cycle before T
  task automatic apply_edge_case(input int variant, inout int y_frame);
    int previous, frame;
    bit on_lite_edge = variant % 2 == 0;
    real lead = variant == 2 ? 2.0 * clk_period : variant == 3 ? 3.0 * clk_period : 0.0;
    longint reference;
    counters_t baseline;
    string outcome = "the staged configuration";
    set_stalls(0, 0, 0, 0, 1);
    load_case("min_ny3", previous);
    load_case(variant == 3 ? "min_ny3" : "frame_b", frame);
    if (previous < 0 || frame < 0) return;
    if (variant != 3) y_frame = frame;
    run_alone(previous);
    configure(y_frame, 1);
    check_register(REG_CTRL, 32'h1, "CTRL with the apply pending for the next frame");
    read_counters(baseline);
    source_hold_until = NEVER;
    start_frame(frame);

    // Reference edge R: the source offers the sample at R + 4, the port takes it at R + 5, T = R + 6
    do begin
      @(posedge clk);
      #1;
    end while (lite_clk != on_lite_edge);
    reference = cycle;
    source_hold_until = reference + 4;
    #(6.0 * clk_period - 1.0 - 0.1 - lead);
    lite_rst_n = 0;
    repeat (3) @(posedge lite_clk);
    release_lite();
    if (frame_first_taken[frame] != reference + 5)
      fail($sformatf("lite reset at the apply, variant %0d: the first sample was taken at cycle %0d, expected %0d", variant,
                     frame_first_taken[frame], reference + 5));
    repeat (8) @(posedge lite_clk);
    check_staging_reset($sformatf("lite reset at the apply, variant %0d", variant));
    wait_frame(frame);
    check_after($sformatf("lite reset at the apply, variant %0d", variant), baseline.drops + int'(frame_config[frame][8]),
                baseline.drops + int'(frame_config[frame][8]), baseline.sof + int'(frame_config[frame][11]), baseline.frames + 1,
                int'(frame_config[frame][9]), frame_config[frame][10]);
    frame_summary(frame);

    // The take edge is inferred, so confirm it: a sample taken at E0 shows on m_index 16 cycles later
    if (frame_first_index[frame] != frame_first_taken[frame] + 17)
      fail($sformatf("lite reset at the apply, variant %0d: first index word %0d cycles after the port took the first sample, expected 17",
                     variant, frame_first_index[frame] - frame_first_taken[frame]));
    if (variant == 3) outcome = "the shadow configuration, the apply withdrawn";
    report($sformatf("apply edge %0d", variant), $sformatf("lite_rst_n fell %0.1f ns before the take edge, frame on %s", lead + 0.1, outcome));
  endtask

  // Output backpressure that holds the pipeline right after it advanced, at varied phases
  task automatic test_stall_pattern();
    string names [5] = '{"rate_control", "rate_fast", "rate_hold", "lossless", "fixed_extremes"};
    int index_gap [5] = '{1, 0, 1, 2, 0};
    logic [15:0] index_pattern [5] = '{16'h0, 16'h0, 16'h0, 16'h0, 16'b10110};
    int index_length [5] = '{0, 0, 0, 0, 5};
    int recon_gap [5] = '{0, 1, 1, 0, 1};
    logic [15:0] recon_pattern [5] = '{16'h0, 16'h0, 16'b011, 16'b1101, 16'b0111};
    int recon_length [5] = '{0, 0, 3, 4, 4};
    int frame;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    foreach (names[number]) begin
      set_sink_patterns(index_gap[number], index_pattern[number], index_length[number], recon_gap[number], recon_pattern[number],
                        recon_length[number]);
      load_case(names[number], frame);
      run_alone(frame);
      if (frame >= 0 && frame_input_waits[frame] < frame_samples[frame] / 4)
        fail($sformatf("case %s: the input waited only %0d cycles, so the pipeline seldom stalled", names[number], frame_input_waits[frame]));
      if (frame >= 0)
        report("backpressure", $sformatf("case %s: %0d cycles with the input held by a stalled pipeline", names[number], frame_input_waits[frame]));
    end
    set_sink_patterns(0, 16'h0, 0, 0, 16'h0, 0);
  endtask

  // Count words held back past the start of the next line. The count of line y-1 of a stripe is
  // accepted until the close of line y, and the decision at that close uses it. Each
  // early count of rate_control reaches the block after line y+1 of its stripe has started at the
  // port, with the index word of a place of that line up to count_hold_lead places before its closing
  // sample, so that some arrive in the last cycles before the close. The limit field of every index
  // word, COUNT_DROPS, COUNT_MISSING and LIMITS are compared with the model, which takes every early
  // count as accepted. The entry timing is checked in both passes (see check_entry).
  task automatic count_delay_pass(input string what, input bit full_rate);
    int frame, expected;
    held_sent = 0;
    held_before_close_take = 0;
    held_after_close_take_max = 0;
    entry_checked = 0;
    entry_late = 0;
    entry_early = 0;
    load_case("rate_control", frame);
    if (frame < 0) return;
    run_alone(frame, full_rate);
    if (entry_checked != frame_samples[frame] - 1)
      fail($sformatf("count delay, %s: entry time checked on %0d index words, expected %0d", what, entry_checked, frame_samples[frame] - 1));
    if (entry_late + entry_early > 0)
      fail($sformatf("count delay, %s: %0d index words left m_index later and %0d earlier than their entry allows", what, entry_late, entry_early));
    report("entry time", $sformatf("%s: %0d index words left m_index 17 cycles after their sample and beat reached the ports, or right after the word before; %0d later, %0d earlier",
                                   what, entry_checked, entry_late, entry_early));
    expected = 0;
    for (int number = 0; number < 6 * (frame_ny[frame] - 1); number++)
      expected += int'(count_entry[frame_count_base[frame] + number][31:30] == 2'd0);
    if (held_sent != expected) fail($sformatf("count delay, %s: %0d held count words returned, expected %0d", what, held_sent, expected));
    report("count delay", $sformatf("%s: %0d early counts returned %0d to %0d cycles after the next line started at the port, %0d of them before its closing sample was taken, the others up to %0d cycles after",
                                    what, held_sent, held_after_start_min, held_after_start_max, held_before_close_take, held_after_close_take_max));
  endtask

  // The close follows the closing sample's index word by about five stages (R0 to R4 after L7), so a
  // word held to two places before it arrives a few cycles ahead of the close, and never with it.
  task automatic test_count_delay();
    dma_latency = 8;
    count_hold_low = 0;
    count_hold_lead = 2;
    check_entry = 1;
    set_stalls(0, 0, 0, 0, 1);
    count_delay_pass("full rate", 1);
    // Bubbles at the inputs only: with the sinks always ready an index word leaves a fixed time after
    // its sample entered, so a word held to a place before the closing one still arrives before the close.
    set_stalls(300, 300, 0, 0, 12);
    count_delay_pass("input bubbles", 0);
    check_entry = 0;
    count_hold_low = -1;
    set_stalls(0, 0, 0, 0, 1);
  endtask

  // Register file
  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    logic [31:0] result;
    string what;
  } write_case_t;

  write_case_t write_cases [$];

  function automatic void add_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response,
                                    logic [31:0] result, string what);
    write_cases.push_back('{address, data, strobe, response, result, what});
  endfunction

  // Each write is answered as listed and leaves the register reading the listed result
  task automatic run_writes(input string group, input string details);
    foreach (write_cases[number]) begin
      write_register(write_cases[number].address, write_cases[number].data, write_cases[number].response, write_cases[number].strobe);
      check_register(write_cases[number].address, write_cases[number].result, write_cases[number].what);
    end
    write_cases.delete();
    report(group, details);
  endtask

  task automatic check_map(input logic [31:0] geometry, input logic [31:0] lines, input logic [31:0] predictor_value,
                           input logic [31:0] limit, input logic [31:0] target, input string what);
    logic [7:0] addresses [12] = '{REG_CTRL, REG_GEOMETRY, REG_LINES, REG_PREDICTOR, REG_LIMIT, REG_TARGET, REG_STATUS,
                                  REG_COUNT_DROPS, REG_SOF_ERRORS, REG_FRAMES, REG_LIMITS, REG_ID};
    logic [31:0] values [12] = '{32'h0, geometry, lines, predictor_value, limit, target, STATUS_CLOSED, 32'h0, 32'h0, 32'h0, 32'h0, ID_VALUE};
    foreach (addresses[number]) check_register(addresses[number], values[number], what);
  endtask

  task automatic test_register_values();
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] unmapped [10] = '{8'h18, 8'h1C, 8'h34, 8'h38, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hC4, 8'hFC};
    logic [31:0] predictor_reset = PREDICTOR_RESET | p_max;

    check_map(GEOMETRY_RESET, 32'h1, predictor_reset, 32'h0, TARGET_RESET, "reset value");
    report("reset", $sformatf("reset values of every register, P_MAX %0d", p_max));

    // Addresses outside the map, and the ignored low address bits
    foreach (unmapped[number]) begin
      lite_read(unmapped[number], data, response);
      if (response !== SLVERR || data !== 0) fail($sformatf("read of unmapped %h: response %b data %h", unmapped[number], response, data));
      write_register(unmapped[number], 32'hFFFF_FFFF, SLVERR);
    end
    check_map(GEOMETRY_RESET, 32'h1, predictor_reset, 32'h0, TARGET_RESET, "after unmapped writes");
    check_register(8'h3F, ID_VALUE, "ID at 0x3F");
    check_register(8'h0D, predictor_reset, "PREDICTOR at 0x0D");
    write_register(8'h16, 32'h0000_0123);
    check_register(REG_TARGET, 32'h0000_0123, "TARGET written at 0x16");
    write_register(REG_TARGET, TARGET_RESET);
    report("addresses", "unmapped addresses answer SLVERR and read 0, low address bits ignored");

    // Read-only registers
    write_register(REG_COUNT_DROPS, 32'hFFFF_FFFF);
    write_register(REG_SOF_ERRORS, 32'hFFFF_FFFF);
    write_register(REG_FRAMES, 32'hFFFF_FFFF);
    write_register(REG_LIMITS, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'h0000_0007);
    check_map(GEOMETRY_RESET, 32'h1, predictor_reset, 32'h0, TARGET_RESET, "after writes to read-only registers");
    report("read-only", "writes to read-only registers answer OKAY and change nothing");
  endtask

  task automatic test_ranges();
    logic [31:0] typical = predictor(p_max, 13, -1, 3, 6);

    // GEOMETRY
    add_write(REG_GEOMETRY, 32'h0000_0408, 4'hF, OKAY, 32'h0000_0408, "Ns 8 Nz 4");
    add_write(REG_GEOMETRY, 32'h0000_50A0, 4'hF, OKAY, 32'h0000_50A0, "Ns 160 Nz 80");
    add_write(REG_GEOMETRY, 32'h0000_0407, 4'hF, SLVERR, 32'h0000_50A0, "Ns 7");
    add_write(REG_GEOMETRY, 32'h0000_04A1, 4'hF, SLVERR, 32'h0000_50A0, "Ns 161");
    add_write(REG_GEOMETRY, 32'h0000_0308, 4'hF, SLVERR, 32'h0000_50A0, "Nz 3");
    add_write(REG_GEOMETRY, 32'h0000_5108, 4'hF, SLVERR, 32'h0000_50A0, "Nz 81");
    add_write(REG_GEOMETRY, 32'h0000_7FFF, 4'hF, SLVERR, 32'h0000_50A0, "Ns 255 Nz 127");
    add_write(REG_GEOMETRY, 32'h0000_0000, 4'hF, SLVERR, 32'h0000_50A0, "Ns 0 Nz 0");
    add_write(REG_GEOMETRY, 32'hFFFF_A864, 4'hF, OKAY, 32'h0000_2864, "GEOMETRY with unlisted bits");

    // LINES
    add_write(REG_LINES, 32'h0000_0000, 4'hF, SLVERR, 32'h0000_0001, "Ny 0");
    add_write(REG_LINES, 32'h0000_FFFF, 4'hF, OKAY, 32'h0000_FFFF, "Ny 65535");
    add_write(REG_LINES, 32'hFFFF_0000, 4'hF, SLVERR, 32'h0000_FFFF, "Ny 0 with unlisted bits");
    add_write(REG_LINES, 32'hABCD_0010, 4'hF, OKAY, 32'h0000_0010, "Ny 16 with unlisted bits");

    // PREDICTOR
    add_write(REG_PREDICTOR, predictor(0, 4, -6, -6, 4), 4'hF, OKAY, predictor(0, 4, -6, -6, 4), "P 0 Omega 4 nu -6 -6 exponent 4");
    add_write(REG_PREDICTOR, predictor(p_max, 15, 9, 9, 11), 4'hF, OKAY, predictor(p_max, 15, 9, 9, 11), "P_MAX Omega 15 nu 9 9 exponent 11");
    add_write(REG_PREDICTOR, typical, 4'hF, OKAY, typical, "typical predictor");
    if (p_max < 7) add_write(REG_PREDICTOR, predictor(p_max + 1, 13, -1, 3, 6), 4'hF, SLVERR, typical, "P above P_MAX");
    add_write(REG_PREDICTOR, predictor(7, 13, -1, 3, 6), 4'hF, p_max == 7 ? OKAY : SLVERR, typical, "P 7");
    add_write(REG_PREDICTOR, predictor(p_max, 3, -1, 3, 6), 4'hF, SLVERR, typical, "Omega 3");
    add_write(REG_PREDICTOR, predictor(p_max, 0, -1, 3, 6), 4'hF, SLVERR, typical, "Omega 0");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -7, 3, 6), 4'hF, SLVERR, typical, "nu_min -7");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -16, 3, 6), 4'hF, SLVERR, typical, "nu_min -16");
    add_write(REG_PREDICTOR, predictor(p_max, 13, 10, 10, 6), 4'hF, SLVERR, typical, "nu_min 10");
    add_write(REG_PREDICTOR, predictor(p_max, 13, 4, 3, 6), 4'hF, SLVERR, typical, "nu_min above nu_max");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -1, 10, 6), 4'hF, SLVERR, typical, "nu_max 10");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -6, -7, 6), 4'hF, SLVERR, typical, "nu_max -7");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -1, 3, 3), 4'hF, SLVERR, typical, "exponent 3");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -1, 3, 12), 4'hF, SLVERR, typical, "exponent 12");
    add_write(REG_PREDICTOR, predictor(p_max, 13, -1, 3, 15), 4'hF, SLVERR, typical, "exponent 15");
    add_write(REG_PREDICTOR, typical | 32'hF0E0_E008, 4'hF, OKAY, typical, "PREDICTOR with unlisted bits");

    // LIMIT and TARGET
    add_write(REG_LIMIT, 32'h0000_0010, 4'hF, OKAY, 32'h0000_0010, "limit 16");
    add_write(REG_LIMIT, 32'h0000_0111, 4'hF, SLVERR, 32'h0000_0010, "limit 17");
    add_write(REG_LIMIT, 32'h0000_001F, 4'hF, SLVERR, 32'h0000_0010, "limit 31");
    add_write(REG_LIMIT, 32'h0000_0100, 4'hF, OKAY, 32'h0000_0100, "limit 0 with rate control");
    add_write(REG_LIMIT, 32'hFFFF_FEE5, 4'hF, OKAY, 32'h0000_0005, "LIMIT with unlisted bits");
    add_write(REG_TARGET, 32'h0000_0FFF, 4'hF, OKAY, 32'h0000_0FFF, "target 4095");
    add_write(REG_TARGET, 32'hFFFF_F123, 4'hF, OKAY, 32'h0000_0123, "TARGET with unlisted bits");
    add_write(REG_TARGET, 32'h0000_0000, 4'hF, OKAY, 32'h0000_0000, "target 0");
    run_writes("ranges", "every field at its ends and beyond, out-of-range writes answer SLVERR and change nothing");

    // Byte strobes, merged before the range check
    add_write(REG_GEOMETRY, 32'h0000_50A0, 4'hF, OKAY, 32'h0000_50A0, "GEOMETRY");
    add_write(REG_GEOMETRY, 32'hFFFF_FF08, 4'b0001, OKAY, 32'h0000_5008, "Ns 8 by its byte");
    add_write(REG_GEOMETRY, 32'h0000_0400, 4'b0010, OKAY, 32'h0000_0408, "Nz 4 by its byte");
    add_write(REG_GEOMETRY, 32'h0000_0007, 4'b0001, SLVERR, 32'h0000_0408, "Ns 7 by its byte");
    add_write(REG_GEOMETRY, 32'h0000_50A0, 4'b0000, OKAY, 32'h0000_0408, "no byte strobe");
    add_write(REG_GEOMETRY, 32'hFFFF_FFFF, 4'b1100, OKAY, 32'h0000_0408, "strobes on unlisted bytes");
    add_write(REG_PREDICTOR, typical, 4'hF, OKAY, typical, "typical predictor");
    add_write(REG_PREDICTOR, 32'h0000_0400, 4'b0010, SLVERR, typical, "nu_min 4 by its byte, above nu_max 3");
    add_write(REG_PREDICTOR, 32'h001E_0000, 4'b0100, SLVERR, typical, "nu_max -2 by its byte, below nu_min -1");
    add_write(REG_PREDICTOR, 32'h0005_0400, 4'b0110, OKAY, predictor(p_max, 13, 4, 5, 6), "nu_min 4 and nu_max 5 by their bytes");
    add_write(REG_LINES, 32'h0000_0100, 4'hF, OKAY, 32'h0000_0100, "Ny 256");
    add_write(REG_LINES, 32'h0000_0000, 4'b0001, OKAY, 32'h0000_0100, "Ny low byte 0");
    add_write(REG_LINES, 32'h0000_0000, 4'b0010, SLVERR, 32'h0000_0100, "Ny high byte 0");
    add_write(REG_CTRL, 32'h0000_0001, 4'b0000, OKAY, 32'h0000_0000, "CTRL apply without strobe");
    add_write(REG_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, 32'h0000_0000, "CTRL with bit 0 clear");
    add_write(REG_STATUS, 32'h0000_0007, 4'hF, OKAY, STATUS_CLOSED, "STATUS busy, pending and closed written");
    run_writes("strobes", "wstrb merged byte by byte before the range check");
  endtask

  task automatic test_channels();
    logic [31:0] data, value, old_value;
    logic [1:0] response, read_response;
    int slot;
    int orders [5][2] = '{'{0, 0}, '{2, 0}, '{0, 2}, '{1, 3}, '{3, 1}};
    bit same_cycle_seen = 0;

    // AW and W in either order and together, responses held back
    foreach (orders[number]) begin
      value = 32'h100 + number;
      lite_write(REG_TARGET, value, response, 4'hF, orders[number][0], orders[number][1], number);
      if (response !== OKAY) fail($sformatf("write with AW delay %0d and W delay %0d answered %b", orders[number][0], orders[number][1], response));
      lite_read(REG_TARGET, data, read_response, number);
      if (data !== value || read_response !== OKAY)
        fail($sformatf("TARGET reads %h after a write of %h with AW delay %0d and W delay %0d", data, value, orders[number][0], orders[number][1]));
    end

    // A second write waits for the first response, reads go on
    slot = b_put;
    queue_write(REG_TARGET, 32'h111, 4'hF, 0, 0, 12);
    queue_write(REG_TARGET, 32'h222, 4'hF, 0, 0, 0);
    lite_read(REG_TARGET, data, read_response);
    if (read_response !== OKAY || (data !== 32'h104 && data !== 32'h111))
      fail($sformatf("read during a held write response: data %h response %b", data, read_response));
    if (b_get != slot) fail("the read did not complete while the write response was held");
    while (b_get < slot + 2) @(posedge clk);
    if (b_result[slot % LITE_QUEUE] !== OKAY || b_result[(slot + 1) % LITE_QUEUE] !== OKAY) fail("held writes not answered OKAY");
    check_register(REG_TARGET, 32'h222, "TARGET after the held write");
    report("channels", "AW and W in either order and together, one write at a time, reads independent");

    // Read and write of one register in the same cycle
    for (int offset = 0; offset < 4; offset++) begin
      value = 32'h300 + offset;
      read_register(REG_TARGET, old_value);
      fork
        lite_write(REG_TARGET, value, response);
        begin
          repeat (offset) @(posedge lite_clk);
          lite_read(REG_TARGET, data, read_response);
        end
      join
      if (read_edge <= write_edge && data !== old_value)
        fail($sformatf("read in the cycle of a write (offset %0d) returned %h, expected the old value", offset, data));
      if (read_edge > response_edge && data !== value) fail($sformatf("read after a write returned %h, expected %h", data, value));
      if (read_edge == write_edge) same_cycle_seen = 1;
    end
    if (!same_cycle_seen) fail("read and write never completed in the same cycle, so the collision was not tried");
    report("collision", "a read in the cycle of a write returns the old value");
  endtask

  task automatic test_apply();
    int frame;
    counters_t baseline;
    load_case("min_ny2", frame);
    if (frame < 0) return;
    configure(frame, 0);
    check_register(REG_CTRL, 32'h0, "CTRL before apply");
    check_register(REG_STATUS, STATUS_CLOSED, "STATUS before the first apply");

    // First apply opens the core at once
    write_register(REG_CTRL, 32'h1);
    check_register(REG_CTRL, 32'h0, "CTRL after the apply that opens the core");
    check_register(REG_STATUS, 32'h0, "STATUS once open");

    // Next apply waits for the frame start
    write_register(REG_CTRL, 32'h1);
    check_register(REG_CTRL, 32'h1, "CTRL with apply pending");
    check_register(REG_STATUS, 32'h2, "STATUS with apply pending");
    write_register(REG_CTRL, 32'h1);
    write_register(REG_CTRL, 32'h0);
    check_register(REG_CTRL, 32'h1, "CTRL after writes while pending");
    read_counters(baseline);
    start_frame(frame);
    wait_samples(frame, 100);
    check_register(REG_CTRL, 32'h0, "CTRL once the frame has started");
    check_register(REG_STATUS, 32'h1, "STATUS in a frame");
    wait_frame(frame);
    check_after("frame after apply", baseline.drops + int'(frame_config[frame][8]), baseline.drops + int'(frame_config[frame][8]),
                baseline.sof, baseline.frames + 1, int'(frame_config[frame][9]), frame_config[frame][10]);
    frame_summary(frame);
    report("apply", "the first apply opens the core at once, the next is pending until the frame starts, busy in the frame");
  endtask

  task automatic test_counters();
    logic [31:0] data, last;
    int drops_start;
    read_register(REG_COUNT_DROPS, data);
    drops_start = int'(data);

    // Drops counted while the counter is read
    flood_taken = 0;
    flood_left = 400;
    last = drops_start;
    while (flood_left > 0 || flood_on_port) begin
      read_register(REG_COUNT_DROPS, data);
      if (data < last || data > drops_start + flood_taken) fail($sformatf("COUNT_DROPS reads %0d during drops, after %0d", data, last));
      last = data;
    end
    repeat (8) @(posedge clk);
    check_register(REG_COUNT_DROPS, drops_start + flood_taken, "COUNT_DROPS after count words with stripe 6 and 7");
    report("drops", $sformatf("%0d count words of stripe 6 and 7 dropped and counted while the counter was read", flood_taken));

    // Saturation of both error counters
    flood_left = 65600;
    push_junk_samples(65600);
    source_release = source_tail;
    while (flood_left > 0 || source_head < source_tail) @(posedge clk);
    repeat (8) @(posedge clk);
    check_register(REG_COUNT_DROPS, 32'hFFFF, "COUNT_DROPS after 65600 more drops");
    check_register(REG_SOF_ERRORS, 32'hFFFF, "SOF_ERRORS after 65600 samples without tuser");
    report("saturation", "COUNT_DROPS and SOF_ERRORS saturate at 65535");
  endtask

  task automatic test_lite();
    test_register_values();
    test_ranges();
    test_channels();
    test_apply();
    test_counters();
  endtask

  // Back-to-back frames, writes during frames, framing errors
  task automatic test_frames();
    int first, second, third, fourth, fifth;
    counters_t baseline;
    int drops;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    load_case("min_ny3", first);
    load_case("min_ny3", second);
    load_case("frame_b", third);
    if (first < 0 || second < 0 || third < 0) return;

    // Unchanged frames run without a gap, staging writes in between take no effect
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(first);
    start_frame(second);
    wait_samples(first, 100);
    configure(third, 0);
    check_register(REG_STATUS, 32'h1, "STATUS with staging writes and no apply");
    wait_samples(second, 100);
    write_register(REG_CTRL, 32'h1);
    check_register(REG_STATUS, 32'h3, "STATUS with an apply pending in a frame");
    start_frame(third);
    wait_frame(third);
    frame_summary(first);
    frame_summary(second);
    frame_summary(third);
    if (frame_first_taken[second] != frame_last_taken[first] + 1)
      fail($sformatf("unchanged frame started %0d cycles after the previous frame's last sample, expected 1",
                     frame_first_taken[second] - frame_last_taken[first]));
    if (frame_first_taken[third] < frame_last_taken[second] + PIPELINE_MIN)
      fail($sformatf("changed frame started %0d cycles after the previous frame's last sample, before the pipeline drained",
                     frame_first_taken[third] - frame_last_taken[second]));

    drops = baseline.drops + int'(frame_config[first][8] + frame_config[second][8] + frame_config[third][8]);
    check_after("back-to-back frames", drops, drops, baseline.sof, baseline.frames + 3,
                int'(frame_config[first][9] | frame_config[second][9] | frame_config[third][9]), frame_config[third][10]);
    report("back-to-back", $sformatf("unchanged frame without a gap, changed frame %0d cycles after the last sample",
                                     frame_first_taken[third] - frame_last_taken[second]));

    // Framing errors: samples before the frame, tuser and tlast inside it, no tlast at its end
    push_junk_samples(4);
    load_case("frame_b", fourth);
    if (fourth < 0) return;
    source_entry[frame_source_first[fourth] + 100][16] = 1;
    source_entry[frame_source_first[fourth] + 50][17] = 1;
    source_entry[frame_source_first[fourth] + frame_samples[fourth] - 1][17] = 0;
    run_alone(fourth, 0, 7);
    report("framing", "samples before the frame discarded, framing errors counted, data exact");

    // Beats without tuser ahead of the frame's first beat are discarded
    push_junk_beats(3);
    load_case("frame_b", fifth);
    if (fifth < 0) return;
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(fifth);
    wait_frame(fifth);
    check_after("frame after beats without tuser", baseline.drops + int'(frame_config[fifth][8]), baseline.drops + int'(frame_config[fifth][8]),
                -1, baseline.frames + 1, int'(frame_config[fifth][9]), frame_config[fifth][10]);
    frame_summary(fifth);
    check_register(REG_ID, ID_VALUE, "ID");
    report("beats", "previous-line beats without tuser before a frame discarded");
  endtask

  // Two frames back to back, each compared with the model as if it ran alone
  task automatic run_back_to_back(input int first, input int second, input string what);
    counters_t baseline;
    int drops;
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    frame_full_rate[first] = 1;
    frame_full_rate[second] = 1;
    start_frame(first);
    start_frame(second);
    wait_frame(second);
    frame_summary(first);
    frame_summary(second);
    if (frame_first_taken[second] != frame_last_taken[first] + 1)
      fail($sformatf("%s: the second frame started %0d cycles after the first frame's last sample, expected 1", what,
                     frame_first_taken[second] - frame_last_taken[first]));
    drops = baseline.drops + int'(frame_config[first][8] + frame_config[second][8]);
    check_after(what, drops, drops, baseline.sof, baseline.frames + 2, int'(frame_config[first][9] | frame_config[second][9]),
                frame_config[second][10]);
  endtask

  // Counts of the last line all-ones and carried into the next frame
  function automatic void carry_last_line(int frame);
    for (int stripe = 0; stripe < 6; stripe++)
      count_entry[frame_count_base[frame] + (frame_ny[frame] - 1) * 6 + stripe] = 32'h00FF_FFFF;
    frame_carry[frame] = 1;
  endfunction

  // Count words of a frame's last line that reach the block after the next frame has started. They
  // are neither a count of the new frame nor a drop, so every frame here runs as it would alone.
  task automatic test_count_frames();
    int first, second, single, next;
    counters_t baseline;
    int drops;
    int carried_before = carried_sent;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;

    // Prompt counts, those of the last line arriving in the next frame's line 0
    load_case("rate_fast", first);
    load_case("rate_fast", second);
    if (first < 0 || second < 0) return;
    run_back_to_back(first, second, "back-to-back frames with prompt counts");
    report("prompt", "every count returned in line order, frames back to back, no drop");

    // Tag 0 on the last of 33 lines, returned after the next frame's line-0 close and before its
    // own line-0 count. Taken as that count, all-ones would raise the limit of line 2.
    load_case("zero_counts", first);
    load_case("zero_counts", second);
    if (first < 0 || second < 0) return;
    carry_last_line(first);
    run_back_to_back(first, second, "33-line frames with the last line's counts late");
    report("late tag 0", "all-ones counts of line 32 returned after the next frame's line-0 close, neither used nor dropped");

    // One line, tag 0, then a changed frame after the pipeline drained
    load_case("single_line", single);
    load_case("zero_counts", next);
    if (single < 0 || next < 0) return;
    carry_last_line(single);
    configure(single, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    frame_full_rate[single] = 1;
    frame_full_rate[next] = 1;
    start_frame(single);
    wait_samples(single, 1);
    configure(next, 1);
    start_frame(next);
    wait_frame(next);
    frame_summary(single);
    frame_summary(next);
    drops = baseline.drops + int'(frame_config[single][8] + frame_config[next][8]);
    check_after("frame of one line, then a changed frame", drops, drops, baseline.sof, baseline.frames + 2,
                int'(frame_config[single][9] | frame_config[next][9]), frame_config[next][10]);
    report("one line", "all-ones count of a one-line frame returned after the next frame's line-0 close, neither used nor dropped");

    foreach (carry_frame[stripe])
      if (carry_frame[stripe] >= 0) fail($sformatf("bench: carried count of stripe %0d never returned", stripe));
    if (carried_sent - carried_before != 12)
      fail($sformatf("bench: %0d carried counts returned, expected 12", carried_sent - carried_before));
  endtask

  // Limits of lines 1 and 2 of every stripe against the model
  function automatic string check_early_limits(int frame, string what);
    int expected;
    string text = "";
    for (int line = 1; line < 3; line++) begin
      if (line > 1) text = {text, ", "};
      text = {text, $sformatf("line %0d m", line)};
      for (int stripe = 0; stripe < 6; stripe++) begin
        expected = int'(index_expect[frame_index_base[frame] + 6 * line * frame_ns[frame] * frame_nz[frame] + stripe][23:19]);
        if (seen_limit[frame][line][stripe] != expected)
          fail($sformatf("%s: line %0d of stripe %0d carries m = %0d, the model gives %0d", what, line, stripe,
                         seen_limit[frame][line][stripe], expected));
        text = {text, $sformatf(" %0d", seen_limit[frame][line][stripe])};
      end
    end
    return text;
  endfunction

  // Limits of lines 0 to LIMIT_LINES - 1 of every stripe against the model, listed once when the stripes agree
  function automatic string check_line_limits(int frame, string what);
    int lines = frame_ny[frame] < LIMIT_LINES ? frame_ny[frame] : LIMIT_LINES;
    int expected;
    bit same = 1;
    string text = "m";
    string each = "";
    for (int line = 0; line < lines; line++) begin
      each = {each, line > 0 ? ", " : "", $sformatf("line %0d m", line)};
      for (int stripe = 0; stripe < 6; stripe++) begin
        expected = int'(index_expect[frame_index_base[frame] + 6 * line * frame_ns[frame] * frame_nz[frame] + stripe][23:19]);
        if (seen_limit[frame][line][stripe] != expected)
          fail($sformatf("%s: line %0d of stripe %0d carries m = %0d, the model gives %0d", what, line, stripe,
                         seen_limit[frame][line][stripe], expected));
        if (seen_limit[frame][line][stripe] != seen_limit[frame][line][0]) same = 0;
        each = {each, $sformatf(" %0d", seen_limit[frame][line][stripe])};
      end
      text = {text, $sformatf(" %0d", seen_limit[frame][line][0])};
    end
    return same ? {text, " on every stripe"} : each;
  endfunction

  // Clear COUNT_MISSING early in line 0 of a frame, after the closes of the frame before
  task automatic clear_missing_in_line0(input int frame, input string what, output logic [5:0] earlier);
    logic [31:0] data;
    int line_length = frame_ns[frame] * frame_nz[frame];
    wait_samples(frame, 6 * frame_nz[frame]);
    read_register(REG_STATUS, data);
    earlier = data[13:8];
    write_register(REG_STATUS, 32'h0000_3F00);
    if (source_head > frame_source_first[frame] + 6 * (2 * line_length - CLOSE_LEAD - 1))
      fail($sformatf("bench: %s: COUNT_MISSING cleared after line 1 started to close", what));
  endtask

  // COUNT_MISSING between the closes of lines 1 and 2 of a frame
  task automatic read_missing_after_line1(input int frame, input string what, output logic [5:0] missing);
    logic [31:0] data;
    int line_length = frame_ns[frame] * frame_nz[frame];
    int last_close = frame_source_first[frame] + 6 * (2 * line_length - CLOSE_LEAD - 1) + 5;
    int next_close = frame_source_first[frame] + 6 * (3 * line_length - CLOSE_LEAD - 1);
    while (source_head <= last_close) @(posedge clk);
    while (cycle <= sample_port_cycle[last_close] + CLOSE_DELAY) @(posedge clk);
    read_register(REG_STATUS, data);
    missing = data[13:8];
    if (source_head > next_close && cycle >= sample_port_cycle[next_close] + CLOSE_DELAY)
      fail($sformatf("bench: %s: COUNT_MISSING read after line 2 closed", what));
  endtask

  // Count words one and a half lines late, over three 33-line frames back to back. Every count misses
  // the close that would use it, and the all-ones count of line 32 (tag 0) reaches the next frame after
  // its line-0 close, where taken as the line-0 count it would raise line 2 to m = 8.
  task automatic test_late_coder();
    string what = "three frames with the coder a line and a half late";
    int frames [3];
    counters_t baseline;
    logic [5:0] earlier, missing;
    int drops;
    string text;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    foreach (frames[order]) begin
      load_case("late_counts", frames[order]);
      if (frames[order] < 0) return;
      // One and a half lines of the frame, 1.5 * 6 * Ns * Nz index words
      frame_lag[frames[order]] = 9 * frame_ns[frames[order]] * frame_nz[frames[order]];
      frame_full_rate[frames[order]] = 1;
    end
    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    foreach (frames[order]) start_frame(frames[order]);

    for (int order = 1; order < 3; order++) begin
      clear_missing_in_line0(frames[order], what, earlier);
      read_missing_after_line1(frames[order], what, missing);
      if (missing != 6'h3F)
        fail($sformatf("%s: the line-1 close of frame %0d leaves COUNT_MISSING %b, expected 111111", what, order + 1, missing));
    end
    wait_frame(frames[2]);

    foreach (frames[order]) begin
      frame_summary(frames[order]);
      if (order > 0 && frame_first_taken[frames[order]] != frame_last_taken[frames[order - 1]] + 1)
        fail($sformatf("%s: frame %0d started %0d cycles after the last sample of the frame before, expected 1", what, order + 1,
                       frame_first_taken[frames[order]] - frame_last_taken[frames[order - 1]]));
      if (frame_counts_sent[frames[order]] != 6 * frame_ny[frames[order]])
        fail($sformatf("bench: %s: %0d count words of frame %0d returned, expected %0d", what, frame_counts_sent[frames[order]],
                       order + 1, 6 * frame_ny[frames[order]]));
      text = check_early_limits(frames[order], $sformatf("%s, frame %0d", what, order + 1));
      report("late coder", $sformatf("frame %0d: %s", order + 1, text));
    end
    // Each stripe drops its words of lines 0 to 31, as the model counts late words: line 31's while the
    // next frame owes tag 0, or after the last frame as a wrong tag. Line 32's is the owed word, or is
    // held after the last frame.
    drops = baseline.drops + 3 * int'(frame_config[frames[0]][8]);
    check_after(what, drops, drops, baseline.sof, baseline.frames + 3, int'(frame_config[frames[0]][9]), frame_config[frames[2]][10]);
    report("late coder", $sformatf("line-1 closes of frames 2 and 3 set COUNT_MISSING, COUNT_DROPS up by %0d", drops - baseline.drops));
  endtask

  // The all-ones count of line 32 (tag 0) and the count of line 33 (tag 1) of a 34-line frame reach the
  // next frame after its line-0 close and ahead of its own line-0 count. The stripe owes tag 1, so the
  // line-1 close must use the new frame's own count of 0, which steps line 2 down as in the first frame.
  task automatic test_late_last_lines();
    string what = "34-line frames with the last two counts late";
    int first, second, drops;
    int carried_before = carried_sent;
    counters_t baseline;
    logic [5:0] earlier;
    string text;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    load_case("zero_counts_ny34", first);
    load_case("zero_counts_ny34", second);
    if (first < 0 || second < 0) return;
    for (int stripe = 0; stripe < 6; stripe++)
      count_entry[frame_count_base[first] + (frame_ny[first] - 2) * 6 + stripe] = 32'h00FF_FFFF;
    frame_carry[first] = 2;
    frame_full_rate[first] = 1;
    frame_full_rate[second] = 1;
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(first);
    start_frame(second);

    // The first frame's last close finds no count
    clear_missing_in_line0(second, what, earlier);
    if (earlier != 6'h3F) fail($sformatf("%s: COUNT_MISSING reads %b after the first frame's last close, expected 111111", what, earlier));
    wait_frame(second);

    frame_summary(first);
    frame_summary(second);
    if (frame_first_taken[second] != frame_last_taken[first] + 1)
      fail($sformatf("%s: the second frame started %0d cycles after the first frame's last sample, expected 1", what,
                     frame_first_taken[second] - frame_last_taken[first]));
    if (carried_sent - carried_before != 12)
      fail($sformatf("bench: %s: %0d carried counts returned, expected 12", what, carried_sent - carried_before));
    text = check_early_limits(first, {what, ", frame 1"});
    report("late lines", $sformatf("frame 1: %s", text));
    text = check_early_limits(second, {what, ", frame 2"});
    report("late lines", $sformatf("frame 2: %s", text));

    // Every carried word but the one with the owed tag is dropped
    drops = baseline.drops + 6 * (frame_carry[first] - 1);
    check_after(what, drops, drops, baseline.sof, baseline.frames + 2, 0, frame_config[second][10]);
    report("late lines", $sformatf("COUNT_DROPS up by %0d, COUNT_MISSING clear after the second frame", drops - baseline.drops));
  endtask

  // The coder never returns the first frame's last-line counts. At the second frame's start every
  // stripe owes tag 19, and its last word was of line 18, so the new frame's word of line 0 is out of
  // line order: it ends the owing, is accepted and sets the bias of the line-1 close. The words of
  // lines 1 to 18 then follow in order and must be taken as the new frame's own counts, not dropped as
  // the old frame's. The counts are away from the estimate, so any of them lost moves a later limit.
  task automatic test_lost_last_words();
    string what = "20-line frames with the first frame's last-line counts lost";
    int first, second, owed;
    counters_t baseline, between;
    logic [5:0] earlier, missing;
    string text;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    load_case("prompt_counts", first);
    load_case("prompt_counts", second);
    if (first < 0 || second < 0) return;
    frame_case[first] = "prompt_counts, frame 1";
    frame_case[second] = "prompt_counts, frame 2";
    owed = (frame_ny[first] - 1) % 32;
    if (owed == 0) fail($sformatf("bench: %s: owed tag 0, so the new frame's line 0 would follow line %0d in order", what, frame_ny[first] - 2));
    for (int stripe = 0; stripe < 6; stripe++)
      count_entry[frame_count_base[first] + (frame_ny[first] - 1) * 6 + stripe][31:30] = 2'd2;
    frame_full_rate[first] = 1;
    frame_full_rate[second] = 1;
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(first);
    start_frame(second);

    // First frame, checked while the second runs: every close but line 0's had its count
    clear_missing_in_line0(second, what, earlier);
    if (earlier != 0) fail($sformatf("%s: COUNT_MISSING reads %b after the first frame, expected 000000", what, earlier));
    read_counters(between);
    if (between.drops != baseline.drops)
      fail($sformatf("%s: COUNT_DROPS up by %0d after the first frame, expected 0", what, between.drops - baseline.drops));
    while (!frame_done(first, 0)) @(posedge clk);
    frame_summary(first);

    // Second frame: the line-1 close uses the new line-0 word
    read_missing_after_line1(second, what, missing);
    if (missing != 0) fail($sformatf("%s: the second frame's line-1 close leaves COUNT_MISSING %b, expected 000000", what, missing));
    wait_frame(second);

    frame_summary(second);
    if (frame_first_taken[second] != frame_last_taken[first] + 1)
      fail($sformatf("%s: the second frame started %0d cycles after the first frame's last sample, expected 1", what,
                     frame_first_taken[second] - frame_last_taken[first]));
    if (frame_counts_sent[first] != 6 * (frame_ny[first] - 1) || frame_counts_sent[second] != 6 * frame_ny[second])
      fail($sformatf("bench: %s: %0d and %0d count words returned, expected %0d and %0d", what, frame_counts_sent[first],
                     frame_counts_sent[second], 6 * (frame_ny[first] - 1), 6 * frame_ny[second]));
    text = check_early_limits(first, {what, ", frame 1"});
    report("lost words", $sformatf("frame 1: %s", text));
    text = check_early_limits(second, {what, ", frame 2"});
    report("lost words", $sformatf("frame 2: %s", text));

    check_after(what, baseline.drops, baseline.drops, baseline.sof, baseline.frames + 2, 0, frame_config[second][10]);
    report("lost words", $sformatf("tag %0d owed and never returned, COUNT_DROPS unchanged, COUNT_MISSING clear after both frames", owed));
  endtask

  // Frames back to back with every count word returned lag_halves half lines after the last index word
  // of its line, across frame starts, and the words still lagging after the last frame returned once it
  // has left. Frames from the third on run case later, applied while the second runs. Every count is
  // all-ones, so a word taken for a count of the frame it arrives in raises the next limit. Every frame
  // must match the model with its counts unused, every close from line 1 on must set COUNT_MISSING,
  // and COUNT_DROPS must grow by the model's late words, all but those of each frame's last line. A
  // stripe made to lag a fourth frame drops those too. With read_line0_drops, COUNT_DROPS is also read
  // in the second frame after the first frame's line-0 words came and before its line-1 words.
  task automatic run_lagging_frames(input string name, input string later, input int count, input int lag_halves,
                                    input bit read_line0_drops, input bit lost, input string group);
    string what = $sformatf("%0d frames of %s with the coder %0d.%0d lines late", count, name == later ? name : {name, " and ", later},
                            lag_halves / 2, 5 * (lag_halves % 2));
    int frames [];
    counters_t baseline;
    logic [5:0] earlier, missing;
    logic [31:0] data;
    int drops, line0_drops = -1;
    longint limit;
    string text;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    frames = new[count];
    foreach (frames[order]) begin
      load_case(order < 2 ? name : later, frames[order]);
      if (frames[order] < 0) return;
      frame_case[frames[order]] = $sformatf("%s, frame %0d", order < 2 ? name : later, order + 1);
      frame_lag[frames[order]] = 3 * lag_halves * frame_ns[frames[order]] * frame_nz[frames[order]];
      frame_full_rate[frames[order]] = 1;
    end
    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    foreach (frames[order]) start_frame(frames[order]);

    for (int order = 1; order < count; order++) begin
      clear_missing_in_line0(frames[order], what, earlier);
      if (earlier != 6'h3F)
        fail($sformatf("%s: COUNT_MISSING reads %b after the closes of frame %0d, expected 111111", what, earlier, order));
      if (order == 1 && later != name) configure(frames[2], 1);

      // The frame before has left, and is summed up while this one runs
      while (!frame_done(frames[order - 1], 0)) @(posedge clk);
      frame_summary(frames[order - 1]);
      text = check_line_limits(frames[order - 1], $sformatf("%s, frame %0d", what, order));
      report(group, $sformatf("frame %0d: %s, COUNT_MISSING %b after its closes", order, text, earlier));

      // The first frame's six line-0 words, dropped as late
      if (order == 1 && read_line0_drops) begin
        limit = cycle + 4000;
        while (frame_counts_sent[frames[0]] < 6 && cycle < limit) @(posedge clk);
        repeat (8) @(posedge clk);
        read_register(REG_COUNT_DROPS, data);
        if (frame_counts_sent[frames[0]] != 6)
          fail($sformatf("bench: %s: COUNT_DROPS read with %0d words of the first frame returned, expected 6", what,
                         frame_counts_sent[frames[0]]));
        line0_drops = int'(data) - baseline.drops;
        if (line0_drops != 6)
          fail($sformatf("%s: COUNT_DROPS up by %0d after the first frame's line-0 words, expected 6", what, line0_drops));
        report(group, $sformatf("frame 2: COUNT_DROPS up by %0d between the first frame's line-0 and line-1 words", line0_drops));
      end

      read_missing_after_line1(frames[order], what, missing);
      if (missing != 6'h3F)
        fail($sformatf("%s: the line-1 close of frame %0d leaves COUNT_MISSING %b, expected 111111", what, order + 1, missing));
      report(group, $sformatf("frame %0d: COUNT_MISSING %b after its line-1 close", order + 1, missing));
    end
    wait_frame(frames[count - 1]);
    frame_summary(frames[count - 1]);
    report(group, $sformatf("frame %0d: %s", count, check_line_limits(frames[count - 1], $sformatf("%s, frame %0d", what, count))));

    drops = baseline.drops;
    foreach (frames[order]) begin
      if (order > 0 && order != 2 && frame_first_taken[frames[order]] != frame_last_taken[frames[order - 1]] + 1)
        fail($sformatf("%s: frame %0d started %0d cycles after the last sample of the frame before, expected 1", what, order + 1,
                       frame_first_taken[frames[order]] - frame_last_taken[frames[order - 1]]));
      if (frame_counts_sent[frames[order]] != 6 * frame_ny[frames[order]])
        fail($sformatf("bench: %s: %0d count words of frame %0d returned, expected %0d", what, frame_counts_sent[frames[order]],
                       order + 1, 6 * frame_ny[frames[order]]));
      drops += int'(frame_config[frames[order]][8]) + (lost ? 6 : 0);
    end
    check_after(what, drops, drops, baseline.sof, baseline.frames + count, int'(frame_config[frames[0]][9]),
                frame_config[frames[count - 1]][10]);
    read_register(REG_COUNT_DROPS, data);
    report(group, $sformatf("frames back to back, every count word returned, COUNT_DROPS up by %0d, expected %0d", int'(data) - baseline.drops,
                            drops - baseline.drops));
  endtask

  // Five two-line frames with the coder six and a half lines late. At the fifth frame's start every
  // stripe still owes the first frame's last line and would lag a fourth frame, so it drops every word
  // from then on, the last lines' words too. A core reset puts it back in step: the next frame, with
  // every count returned early, drops none.
  task automatic test_lagging_lost();
    int frame;
    run_lagging_frames("unused_counts_ny2", "unused_counts_ny2", 5, 13, 0, 1, "lagging lost");
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    load_case("min_ny3", frame);
    check_flushed("core reset after a lost coder");
    run_after_reset(frame, 1, "min_ny3 after a core reset");
    report("lagging lost", "core reset, then a frame with every count used and none dropped");
  endtask

  // Six two-line frames with the coder five and a half lines late. At the starts of frames 4 to 6
  // every stripe lags three frames, and the oldest one's last word comes half a line before the next
  // start, so no stripe lags a fourth or is lost. Every line-0 word is dropped, late or with a wrong
  // tag in the last frame, and no line-1 word is counted, so COUNT_DROPS grows by 6 a frame, 36 in all.
  // A stripe lost at any of those starts would drop all 72 words.
  task automatic test_lagging_three();
    run_lagging_frames("unused_counts_ny2", "unused_counts_ny2", 6, 11, 0, 0, "lagging three");
  endtask

  // Count records of lines first to last of every stripe
  function automatic void set_counts(int frame, int first, int last, logic [1:0] delivery, logic [23:0] count);
    for (int line = first; line <= last; line++)
      for (int stripe = 0; stripe < 6; stripe++) count_entry[frame_count_base[frame] + line * 6 + stripe] = {delivery, 6'd0, count};
  endfunction

  // A stripe's count word of a line, sent with the given tag after delay cycles
  function automatic void send_count(int frame, int line, int stripe, int tag, int delay);
    logic [31:0] record = count_entry[frame_count_base[frame] + line * 6 + stripe];
    schedule_word(frame, {3'(stripe), 5'(tag), record[23:0]}, delay, 0, 0);
  endfunction

  // Each stripe's count word of a line, sent with the given tag 1 to 4 cycles after the stripe's last
  // index word of line after_line has left
  task automatic send_after_line(input int frame, input int line, input int tag, input int after_line);
    int line_length = frame_ns[frame] * frame_nz[frame];
    for (int stripe = 0; stripe < 6; stripe++) begin
      while (index_head <= frame_index_base[frame] + 6 * ((after_line + 1) * line_length - 1) + stripe) @(posedge clk);
      send_count(frame, line, stripe, tag, 1 + pick(4));
    end
  endtask

  task automatic wait_counts_sent(input int frame, input int count, input string what);
    longint limit = cycle + 2000;
    while (frame_counts_sent[frame] < count && cycle < limit) @(posedge clk);
    if (frame_counts_sent[frame] != count)
      fail($sformatf("bench: %s: %0d count words of case %s returned, expected %0d", what, frame_counts_sent[frame], frame_case[frame], count));
  endtask

  // Frames of 4, 2, 8 and 8 lines. The first frame's words of lines 0 to 2 come during the second
  // frame. No other word of the first two frames comes, nor those of the third frame's lines 0 and 1.
  // At the third frame's start every stripe owes line 3 of the first frame and lines 0 and 1 of the
  // second. The third frame's line-2 word comes after its own line-2 close and fits no owed line of
  // either, so it is that frame's count of line 2. Its all-ones count takes every stripe from m 5 up
  // to 6 at line 4.
  task automatic test_lagged_current();
    string what = "frames of 4, 2, 8 and 8 lines with the coder two frames behind";
    string names [4] = '{"unused_counts_ny4", "unused_counts_ny2", "ones_counts_from_line2", "ones_counts"};
    int frames [4];
    counters_t baseline;
    logic [31:0] data;
    int drops;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    foreach (frames[order]) begin
      load_case(names[order], frames[order]);
      if (frames[order] < 0) return;
      frame_case[frames[order]] = $sformatf("%s, frame %0d", names[order], order + 1);
      frame_full_rate[frames[order]] = 1;
    end
    set_counts(frames[0], 0, 3, 2'd2, 24'hFF_FFFF);
    set_counts(frames[1], 0, 1, 2'd2, 24'hFF_FFFF);

    // Each apply is written once the frame before has started, so that frame does not take it
    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(frames[0]);
    wait_samples(frames[0], 6 * frame_nz[frames[0]]);
    configure(frames[1], 1);
    start_frame(frames[1]);

    // The first frame's words of lines 0 to 2 in line order, all taken before the third frame starts
    wait_samples(frames[1], 6 * frame_nz[frames[1]]);
    for (int line = 0; line < 3; line++)
      for (int stripe = 0; stripe < 6; stripe++) send_count(frames[0], line, stripe, line, 1 + 6 * line + stripe);
    configure(frames[2], 1);
    wait_counts_sent(frames[0], 18, what);
    start_frame(frames[2]);
    start_frame(frames[3]);
    while (!frame_done(frames[1], 0)) @(posedge clk);
    frame_summary(frames[0]);
    frame_summary(frames[1]);
    wait_frame(frames[3]);

    frame_summary(frames[2]);
    frame_summary(frames[3]);
    if (frame_first_taken[frames[3]] != frame_last_taken[frames[2]] + 1)
      fail($sformatf("%s: the fourth frame started %0d cycles after the third frame's last sample, expected 1", what,
                     frame_first_taken[frames[3]] - frame_last_taken[frames[2]]));
    if (frame_counts_sent[frames[1]] != 0 || frame_counts_sent[frames[2]] != 36 || frame_counts_sent[frames[3]] != 48)
      fail($sformatf("bench: %s: %0d, %0d and %0d count words of frames 2 to 4 returned, expected 0, 36 and 48", what,
                     frame_counts_sent[frames[1]], frame_counts_sent[frames[2]], frame_counts_sent[frames[3]]));
    report("lagged", $sformatf("frame 3: %s", check_line_limits(frames[2], {what, ", frame 3"})));
    report("lagged", $sformatf("frame 4: %s", check_line_limits(frames[3], {what, ", frame 4"})));

    // Only the first frame's words of lines 0 to 2 are dropped, as late
    drops = baseline.drops + 18;
    check_after(what, drops, drops, baseline.sof, baseline.frames + 4, 6'h3F, frame_config[frames[3]][10]);
    read_register(REG_COUNT_DROPS, data);
    report("lagged", $sformatf("COUNT_DROPS up by %0d, expected %0d", int'(data) - baseline.drops, drops - baseline.drops));
  endtask

  // After a core reset, frames of 2, 2, 4 and 8 lines. Of the first three frames only the third's
  // line-3 words come, during the fourth frame's line 0 and before its close. Every stripe lags three
  // frames then, and the word fits neither of the two oldest. It is the third frame's last word and is
  // discarded, so the fourth frame's prompt all-ones counts are its own and line 2 steps up to m 8.
  task automatic test_lagged_three_current();
    string what = "frames of 2, 2, 4 and 8 lines with only the third frame's last words returned";
    string names [4] = '{"unused_counts_ny2", "unused_counts_ny2", "unused_counts_ny4", "ones_counts"};
    int frames [4];
    int closing;
    counters_t baseline;
    logic [5:0] earlier, missing;
    logic [31:0] data;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    foreach (frames[order]) begin
      load_case(names[order], frames[order]);
      if (frames[order] < 0) return;
      frame_case[frames[order]] = $sformatf("%s, frame %0d", names[order], order + 1);
      frame_full_rate[frames[order]] = 1;
    end
    check_flushed({"core reset before the ", what});
    set_counts(frames[0], 0, 1, 2'd2, 24'hFF_FFFF);
    set_counts(frames[1], 0, 1, 2'd2, 24'hFF_FFFF);
    set_counts(frames[2], 0, 3, 2'd2, 24'hFF_FFFF);

    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(frames[0]);
    start_frame(frames[1]);
    wait_samples(frames[1], 6 * frame_nz[frames[1]]);
    configure(frames[2], 1);
    start_frame(frames[2]);
    wait_samples(frames[2], 6 * frame_nz[frames[2]]);
    configure(frames[3], 1);
    start_frame(frames[3]);

    // The third frame's line-3 words, taken before the fourth frame's first line-0 close
    wait_samples(frames[3], 6 * frame_nz[frames[3]]);
    for (int stripe = 0; stripe < 6; stripe++) send_count(frames[2], 3, stripe, 3, 1 + stripe);
    wait_counts_sent(frames[2], 6, what);
    closing = frame_source_first[frames[3]] + 6 * (frame_ns[frames[3]] * frame_nz[frames[3]] - CLOSE_LEAD - 1);
    if (source_head > closing && cycle >= sample_port_cycle[closing] + CLOSE_DELAY)
      fail($sformatf("bench: %s: the third frame's line-3 words returned after the fourth frame's line-0 close", what));
    while (!frame_done(frames[2], 0)) @(posedge clk);
    for (int order = 0; order < 3; order++) frame_summary(frames[order]);

    // The fourth frame's line-1 close uses its own line-0 count
    clear_missing_in_line0(frames[3], what, earlier);
    if (earlier != 6'h3F) fail($sformatf("%s: COUNT_MISSING reads %b after the third frame's closes, expected 111111", what, earlier));
    read_missing_after_line1(frames[3], what, missing);
    if (missing != 0) fail($sformatf("%s: the fourth frame's line-1 close leaves COUNT_MISSING %b, expected 000000", what, missing));
    wait_frame(frames[3]);

    frame_summary(frames[3]);
    if (frame_counts_sent[frames[0]] != 0 || frame_counts_sent[frames[1]] != 0 || frame_counts_sent[frames[3]] != 48)
      fail($sformatf("bench: %s: %0d, %0d and %0d count words of frames 1, 2 and 4 returned, expected 0, 0 and 48", what,
                     frame_counts_sent[frames[0]], frame_counts_sent[frames[1]], frame_counts_sent[frames[3]]));
    report("lagged three", $sformatf("frame 4: %s, COUNT_MISSING %b after its line-1 close", check_line_limits(frames[3], {what, ", frame 4"}),
                                     missing));

    check_after(what, baseline.drops, baseline.drops, baseline.sof, baseline.frames + 4, 0, frame_config[frames[3]][10]);
    read_register(REG_COUNT_DROPS, data);
    report("lagged three", $sformatf("COUNT_DROPS up by %0d, expected 0", int'(data) - baseline.drops));
  endtask

  // Frames of 4, 4 and 8 lines after a core reset. The first frame's words of lines 0 to 2 come during
  // the second frame and its line-3 words never come, so at the third frame's start every stripe lags
  // two frames. The second frame's words come early in the third frame. Its line-0 word fits no owed
  // line of the first frame and is the second frame's, dropped as late, and the stripe then lags that
  // frame alone. Its line-3 word is discarded, so the third frame's own all-ones counts that follow are
  // used and line 2 steps up to m 8. A stripe that still lagged two frames would take them for the
  // second frame's.
  task automatic test_lagged_second();
    string what = "frames of 4, 4 and 8 lines with the first frame's line-3 words lost and the coder a frame behind";
    string names [3] = '{"unused_counts_ny4", "unused_counts_ny4", "ones_counts"};
    int frames [3];
    int drops;
    counters_t baseline;
    logic [5:0] earlier, missing;
    logic [31:0] data;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    foreach (frames[order]) begin
      load_case(names[order], frames[order]);
      if (frames[order] < 0) return;
      frame_case[frames[order]] = $sformatf("%s, frame %0d", names[order], order + 1);
      frame_full_rate[frames[order]] = 1;
    end
    check_flushed({"core reset before the ", what});
    set_counts(frames[0], 0, 3, 2'd2, 24'hFF_FFFF);
    set_counts(frames[1], 0, 3, 2'd2, 24'hFF_FFFF);

    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(frames[0]);
    start_frame(frames[1]);

    // First frame's words in the second
    wait_samples(frames[1], 6 * frame_nz[frames[1]]);
    for (int line = 0; line < 3; line++)
      for (int stripe = 0; stripe < 6; stripe++) send_count(frames[0], line, stripe, line, 1 + 6 * line + stripe);
    configure(frames[2], 1);
    wait_counts_sent(frames[0], 18, what);
    start_frame(frames[2]);

    // Second frame's words in the third
    wait_samples(frames[2], 6 * frame_nz[frames[2]]);
    for (int line = 0; line < 4; line++)
      for (int stripe = 0; stripe < 6; stripe++) send_count(frames[1], line, stripe, line, 1 + 6 * line + stripe);
    wait_counts_sent(frames[1], 24, what);
    if (frame_counts_sent[frames[2]] != 0)
      fail($sformatf("bench: %s: %0d count words of the third frame returned before the second frame's last", what,
                     frame_counts_sent[frames[2]]));
    read_register(REG_COUNT_DROPS, data);
    if (int'(data) != baseline.drops + 36)
      fail($sformatf("%s: COUNT_DROPS up by %0d after the second frame's words, expected 36", what, int'(data) - baseline.drops));
    report("lagged second", $sformatf("COUNT_DROPS up by %0d after the second frame's words", int'(data) - baseline.drops));

    // Third frame's own counts used
    clear_missing_in_line0(frames[2], what, earlier);
    if (earlier != 6'h3F) fail($sformatf("%s: COUNT_MISSING reads %b after the second frame's closes, expected 111111", what, earlier));
    while (!frame_done(frames[1], 0)) @(posedge clk);
    frame_summary(frames[0]);
    frame_summary(frames[1]);
    read_missing_after_line1(frames[2], what, missing);
    if (missing != 0) fail($sformatf("%s: the third frame's line-1 close leaves COUNT_MISSING %b, expected 000000", what, missing));
    wait_frame(frames[2]);

    frame_summary(frames[2]);
    if (frame_counts_sent[frames[2]] != 48)
      fail($sformatf("bench: %s: %0d count words of the third frame returned, expected 48", what, frame_counts_sent[frames[2]]));
    for (int order = 0; order < 3; order++)
      report("lagged second", $sformatf("frame %0d: %s", order + 1, check_line_limits(frames[order], $sformatf("%s, frame %0d", what, order + 1))));

    // Late words of lines 0 to 2
    drops = baseline.drops + 36;
    check_after(what, drops, drops, baseline.sof, baseline.frames + 3, 0, frame_config[frames[2]][10]);
    read_register(REG_COUNT_DROPS, data);
    report("lagged second", $sformatf("COUNT_DROPS up by %0d, expected %0d, COUNT_MISSING %b after the third frame's line-1 close",
                                      int'(data) - baseline.drops, drops - baseline.drops, missing));
  endtask

  // Two 3-line frames back to back with counts of 0. Each stripe's line-1 word carries tag 30 and is
  // dropped, which leaves the stripe on line 1, so at the second frame's start it owes lines 1 and 2.
  // The line-2 words come after that start and are discarded as the first frame's last. Counts of 0
  // step every stripe down, as the estimate alone does here, so the data are those of unused_counts_ny3.
  task automatic test_stray_tag();
    string what = "3-line frames with the first frame's line-1 words tagged 30";
    int first, second, drops;
    counters_t baseline;
    logic [5:0] earlier, missing;
    logic [31:0] data;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    load_case("unused_counts_ny3", first);
    load_case("unused_counts_ny3", second);
    if (first < 0 || second < 0) return;
    frame_case[first] = "unused_counts_ny3, frame 1";
    frame_case[second] = "unused_counts_ny3, frame 2";
    set_counts(first, 0, 2, 2'd0, 24'd0);
    set_counts(first, 1, 1, 2'd2, 24'd0);
    set_counts(second, 0, 2, 2'd0, 24'd0);
    frame_full_rate[first] = 1;
    frame_full_rate[second] = 1;
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(first);
    start_frame(second);
    send_after_line(first, 1, 30, 1);

    // The first frame's line-2 close finds no count, the second frame's line-1 close finds its own
    clear_missing_in_line0(second, what, earlier);
    if (earlier != 6'h3F) fail($sformatf("%s: COUNT_MISSING reads %b after the first frame's closes, expected 111111", what, earlier));
    while (!frame_done(first, 0)) @(posedge clk);
    frame_summary(first);
    read_missing_after_line1(second, what, missing);
    if (missing != 0) fail($sformatf("%s: the second frame's line-1 close leaves COUNT_MISSING %b, expected 000000", what, missing));
    wait_frame(second);

    frame_summary(second);
    if (frame_first_taken[second] != frame_last_taken[first] + 1)
      fail($sformatf("%s: the second frame started %0d cycles after the first frame's last sample, expected 1", what,
                     frame_first_taken[second] - frame_last_taken[first]));
    if (frame_counts_sent[first] != 18 || frame_counts_sent[second] != 18)
      fail($sformatf("bench: %s: %0d and %0d count words returned, expected 18 and 18", what, frame_counts_sent[first],
                     frame_counts_sent[second]));
    report("stray tag", $sformatf("frame 2: %s", check_line_limits(second, {what, ", frame 2"})));

    // Only the tag-30 words are dropped
    drops = baseline.drops + 6;
    check_after(what, drops, drops, baseline.sof, baseline.frames + 2, 0, frame_config[second][10]);
    read_register(REG_COUNT_DROPS, data);
    report("stray tag", $sformatf("COUNT_DROPS up by %0d, expected 6", int'(data) - baseline.drops));
  endtask

  // Two 33-line frames back to back with counts of 0, but all-ones for the first frame's line 32. Its
  // line-30 words carry tag 5 and come after line 31, so each stripe stays on line 30, and at the second
  // frame's start it owes lines 30 to 32. The words of lines 31 and 32 come after the second frame's
  // line-0 close and ahead of its own line-0 word. Line 31's is dropped as late and line 32's, tagged
  // 0, is discarded, so the line-1 close uses the new frame's count of 0 and line 2 steps down to m 6.
  // By line 30 every stripe is at m 0, where the kept bias holds it, so the first frame keeps the data
  // of zero_counts.
  task automatic test_stray_tag_late();
    string what = "33-line frames with the line-30 words tagged 5 and those of lines 31 and 32 late";
    int first, second, drops;
    int carried_before = carried_sent;
    counters_t baseline;
    logic [5:0] earlier, missing;
    logic [31:0] data;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    load_case("zero_counts", first);
    load_case("zero_counts", second);
    if (first < 0 || second < 0) return;
    frame_case[first] = "zero_counts, frame 1";
    frame_case[second] = "zero_counts, frame 2";
    carry_last_line(first);
    frame_carry[first] = 2;
    set_counts(first, 30, 30, 2'd2, 24'd0);
    frame_full_rate[first] = 1;
    frame_full_rate[second] = 1;
    configure(first, 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    start_frame(first);
    start_frame(second);
    send_after_line(first, 30, 5, 31);

    // The first frame's closes of lines 31 and 32 find no count, the second frame's line-1 close finds its own
    clear_missing_in_line0(second, what, earlier);
    if (earlier != 6'h3F) fail($sformatf("%s: COUNT_MISSING reads %b after the first frame's closes, expected 111111", what, earlier));
    while (!frame_done(first, 0)) @(posedge clk);
    frame_summary(first);
    read_missing_after_line1(second, what, missing);
    if (missing != 0) fail($sformatf("%s: the second frame's line-1 close leaves COUNT_MISSING %b, expected 000000", what, missing));
    wait_frame(second);

    frame_summary(second);
    if (frame_first_taken[second] != frame_last_taken[first] + 1)
      fail($sformatf("%s: the second frame started %0d cycles after the first frame's last sample, expected 1", what,
                     frame_first_taken[second] - frame_last_taken[first]));
    if (carried_sent - carried_before != 12 || frame_counts_sent[first] != 198 || frame_counts_sent[second] != 198)
      fail($sformatf("bench: %s: %0d carried, %0d and %0d count words returned, expected 12, 198 and 198", what,
                     carried_sent - carried_before, frame_counts_sent[first], frame_counts_sent[second]));
    report("stray late", $sformatf("frame 2: %s", check_early_limits(second, {what, ", frame 2"})));

    // The tag-5 words and the late words of line 31
    drops = baseline.drops + 12;
    check_after(what, drops, drops, baseline.sof, baseline.frames + 2, 0, frame_config[second][10]);
    read_register(REG_COUNT_DROPS, data);
    report("stray late", $sformatf("COUNT_DROPS up by %0d, expected 12", int'(data) - baseline.drops));
  endtask

  // Three 8-line frames back to back after a core reset, with all-ones counts. The first frame's
  // line-7 words never come, so at the second frame's start every stripe owes that line. Early in the
  // second frame's line 0 the coder repeats its line-6 word, which fits neither the owed line nor a
  // closed line of the new frame. It is dropped and leaves the stripe at the new frame's line 0, so the
  // second frame's counts are used, and its line-7 words, which come after the third frame starts, are
  // discarded uncounted. A stripe left on line 1 would still owe a line after them and count them as
  // late.
  task automatic test_lagged_duplicate();
    string what = "8-line frames with the first frame's line-7 words lost and its line-6 words repeated";
    int frames [3];
    int closing, drops;
    counters_t baseline;
    logic [31:0] data;
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    foreach (frames[order]) begin
      load_case("ones_counts", frames[order]);
      if (frames[order] < 0) return;
      frame_case[frames[order]] = $sformatf("ones_counts, frame %0d", order + 1);
      frame_full_rate[frames[order]] = 1;
    end
    check_flushed({"core reset before the ", what});
    set_counts(frames[0], 7, 7, 2'd2, 24'hFF_FFFF);

    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    foreach (frames[order]) start_frame(frames[order]);

    // Repeated line-6 words
    wait_samples(frames[1], 6 * frame_nz[frames[1]]);
    for (int stripe = 0; stripe < 6; stripe++) send_count(frames[0], 6, stripe, 6, 1 + stripe);
    wait_counts_sent(frames[0], 48, what);
    closing = frame_source_first[frames[1]] + 6 * (frame_ns[frames[1]] * frame_nz[frames[1]] - CLOSE_LEAD - 1);
    if (source_head > closing && cycle >= sample_port_cycle[closing] + CLOSE_DELAY)
      fail($sformatf("bench: %s: the repeated line-6 words returned after the second frame's line-0 close", what));
    read_register(REG_COUNT_DROPS, data);
    if (int'(data) != baseline.drops + 6)
      fail($sformatf("%s: COUNT_DROPS up by %0d after the repeated words, expected 6", what, int'(data) - baseline.drops));
    report("lagged duplicate", $sformatf("COUNT_DROPS up by %0d after the repeated words", int'(data) - baseline.drops));

    // Last words after the next start
    while (source_head <= frame_source_first[frames[2]]) @(posedge clk);
    if (frame_counts_sent[frames[1]] != 42)
      fail($sformatf("bench: %s: %0d count words of the second frame returned before the third frame started, expected 42", what,
                     frame_counts_sent[frames[1]]));
    wait_frame(frames[2]);

    foreach (frames[order]) begin
      frame_summary(frames[order]);
      if (order > 0 && frame_first_taken[frames[order]] != frame_last_taken[frames[order - 1]] + 1)
        fail($sformatf("%s: frame %0d started %0d cycles after the last sample of the frame before, expected 1", what, order + 1,
                       frame_first_taken[frames[order]] - frame_last_taken[frames[order - 1]]));
    end
    if (frame_counts_sent[frames[0]] != 48 || frame_counts_sent[frames[1]] != 48 || frame_counts_sent[frames[2]] != 48)
      fail($sformatf("bench: %s: %0d, %0d and %0d count words returned, expected 48 each", what, frame_counts_sent[frames[0]],
                     frame_counts_sent[frames[1]], frame_counts_sent[frames[2]]));
    foreach (frames[order])
      report("lagged duplicate", $sformatf("frame %0d: %s", order + 1, check_line_limits(frames[order], $sformatf("%s, frame %0d", what, order + 1))));

    // Only the repeated words dropped
    drops = baseline.drops + 6;
    check_after(what, drops, drops, baseline.sof, baseline.frames + 3, 0, frame_config[frames[2]][10]);
    read_register(REG_COUNT_DROPS, data);
    report("lagged duplicate", $sformatf("COUNT_DROPS up by %0d, expected 6", int'(data) - baseline.drops));
  endtask

  // Coder frames behind
  int behind_drops = 0;
  int old_words_sent = 0;

  // After a core reset, frames of the named cases back to back, each applied once the frame before has
  // started. No count word of any but the last frame comes, except the first frame's words of lines 0
  // to early_lines - 1, which come during the second frame and are dropped as late.
  task automatic start_frames_behind(input string names [], input int early_lines, input string what, input string group,
                                     output int frames [], output counters_t baseline);
    set_stalls(0, 0, 0, 0, 1);
    dma_latency = 8;
    pulse_core(4, 0.5 * clk_period, 0.5 * clk_period);
    frames = new[names.size()];
    foreach (frames[order]) begin
      load_case(names[order], frames[order]);
      if (frames[order] < 0) begin
        frames.delete();
        return;
      end
      frame_case[frames[order]] = $sformatf("%s, frame %0d", names[order], order + 1);
      frame_full_rate[frames[order]] = 1;
      if (order < names.size() - 1) set_counts(frames[order], 0, frame_ny[frames[order]] - 1, 2'd2, 24'hFF_FFFF);
    end
    check_flushed({"core reset before the ", what});

    configure(frames[0], 1);
    write_register(REG_STATUS, 32'h0000_3F00);
    read_counters(baseline);
    behind_drops = baseline.drops;
    old_words_sent = 0;
    start_frame(frames[0]);
    for (int order = 1; order < frames.size(); order++) begin
      wait_samples(frames[order - 1], 6 * frame_nz[frames[order - 1]]);
      if (order == 2) send_lines(frames[0], 0, early_lines - 1, 6 * early_lines, what, group);
      configure(frames[order], 1);
      start_frame(frames[order]);
    end
  endtask

  // Each stripe's words of lines first to last of a frame in line order, then COUNT_DROPS
  task automatic send_lines(input int frame, input int first, input int last, input int drops, input string what,
                            input string group);
    logic [31:0] data;
    int count = frame_counts_sent[frame] + 6 * (last - first + 1);
    string lines = first == last ? $sformatf("line %0d", first) : $sformatf("lines %0d to %0d", first, last);
    for (int line = first; line <= last; line++)
      for (int stripe = 0; stripe < 6; stripe++) send_count(frame, line, stripe, line, 1 + 6 * (line - first) + stripe);
    old_words_sent += 6 * (last - first + 1);
    wait_counts_sent(frame, count, what);
    repeat (4) @(posedge clk);
    read_register(REG_COUNT_DROPS, data);
    if (int'(data) != behind_drops + drops)
      fail($sformatf("%s: COUNT_DROPS up by %0d after the words of %s of %s, expected %0d", what, int'(data) - behind_drops, lines,
                     frame_case[frame], drops));
    report(group, $sformatf("COUNT_DROPS up by %0d after the words of %s of %s", int'(data) - behind_drops, lines, frame_case[frame]));
  endtask

  // Old words early in the last frame
  function automatic void check_line0_words(int frames [], string what, string group);
    int last = frames[frames.size() - 1];
    int closing = frame_source_first[last] + 6 * (frame_ns[last] * frame_nz[last] - CLOSE_LEAD - 1);
    if (source_head > closing && cycle >= sample_port_cycle[closing] + CLOSE_DELAY)
      fail($sformatf("bench: %s: the old frames' words returned after the last frame's line-0 close", what));
    if (frame_counts_sent[last] != 0)
      fail($sformatf("bench: %s: %0d of the last frame's own words returned among the old frames' words", what, frame_counts_sent[last]));
    report(group, $sformatf("old frames' words all taken %0d cycles after the last frame's first sample, before its line-0 close and its own words",
                            cycle - frame_first_taken[last]));
  endfunction

  // The last frame on its own prompt counts
  // COUNT_MISSING must read all ones after the old frames' closes and clear after the last frame's
  // line-1 close, every frame must match the model, and COUNT_DROPS must have grown by drops in all.
  task automatic finish_frames_behind(input int frames [], input int drops, input counters_t baseline, input string what,
                                      input string group);
    int last = frames[frames.size() - 1];
    int old_words;
    logic [5:0] earlier, missing;
    logic [31:0] data;
    clear_missing_in_line0(last, what, earlier);
    if (earlier != 6'h3F) fail($sformatf("%s: COUNT_MISSING reads %b after the old frames' closes, expected 111111", what, earlier));
    while (!frame_done(frames[frames.size() - 2], 0)) @(posedge clk);
    for (int order = 0; order < frames.size() - 1; order++) frame_summary(frames[order]);
    read_missing_after_line1(last, what, missing);
    if (missing != 0) fail($sformatf("%s: the last frame's line-1 close leaves COUNT_MISSING %b, expected 000000", what, missing));
    wait_frame(last);

    frame_summary(last);
    old_words = 0;
    for (int order = 0; order < frames.size() - 1; order++) old_words += frame_counts_sent[frames[order]];
    if (old_words != old_words_sent || frame_counts_sent[last] != 6 * frame_ny[last])
      fail($sformatf("bench: %s: %0d count words of the old frames and %0d of the last returned, expected %0d and %0d", what,
                     old_words, frame_counts_sent[last], old_words_sent, 6 * frame_ny[last]));
    foreach (frames[order])
      report(group, $sformatf("frame %0d: %s", order + 1, check_line_limits(frames[order], $sformatf("%s, frame %0d", what, order + 1))));
    check_after(what, baseline.drops + drops, baseline.drops + drops, baseline.sof, baseline.frames + frames.size(), 0,
                frame_config[last][10]);
    read_register(REG_COUNT_DROPS, data);
    report(group, $sformatf("COUNT_DROPS up by %0d, expected %0d, COUNT_MISSING %b after the old frames and %b after the last frame's line-1 close",
                            int'(data) - baseline.drops, drops, earlier, missing));
  endtask

  // Frames of 4, 2 and 8 lines after a core reset. The first frame's words of lines 0 to 2 come during
  // the second frame and are dropped as late, 18 in all, so at the third frame's start every stripe owes
  // line 3 of the first frame and lags two frames. Early in the third frame's line 0 the second frame's
  // line-1 words come. Tag 1 fits no owed line of the first frame and is the second frame's last line,
  // so they are discarded uncounted and COUNT_DROPS stays up by 18. Each stripe is then at the third
  // frame's line 0, and that frame's prompt all-ones counts are used, so line 2 steps up to m 8 as in
  // ones_counts. A stripe left lagging would drop the line-0 words as the second frame's.
  task automatic test_lagged_second_last();
    string what = "frames of 4, 2 and 8 lines with the coder two frames behind and the second frame's last words";
    string group = "second last";
    int frames [];
    counters_t baseline;
    start_frames_behind('{"unused_counts_ny4", "unused_counts_ny2", "ones_counts"}, 3, what, group, frames, baseline);
    if (frames.size() == 0) return;

    wait_samples(frames[2], 6 * frame_nz[frames[2]]);
    send_lines(frames[1], 1, 1, 18, what, group);
    check_line0_words(frames, what, group);
    finish_frames_behind(frames, 18, baseline, what, group);
  endtask

  // Frames of 4, 2, 3 and 8 lines after a core reset. The first frame's words of lines 0 to 2 come
  // during the second frame, so at the fourth frame's start every stripe owes line 3 of the first frame
  // and all of the second and third, and lags three frames. Early in the fourth frame's line 0 the
  // second frame's line-1 words come and are discarded as its last, and each stripe then lags the third
  // frame alone from its line 0. That frame's words follow, one line at a time. Those of lines 0 and 1
  // are dropped as late and those of line 2 discarded, so COUNT_DROPS is up by 18, 24, 30 and 30 after
  // each line's words. A stripe put at the fourth frame's line 0 instead would hold the line-0 word
  // uncounted. The fourth frame's prompt all-ones counts are then its own, and line 2 steps up to m 8.
  task automatic test_lagged_three_second_last();
    string what = "frames of 4, 2, 3 and 8 lines with the coder three frames behind and the second frame's last words";
    string group = "three second";
    int frames [];
    counters_t baseline;
    start_frames_behind('{"unused_counts_ny4", "unused_counts_ny2", "unused_counts_ny3", "ones_counts"}, 3, what, group, frames,
                        baseline);
    if (frames.size() == 0) return;

    wait_samples(frames[3], 6 * frame_nz[frames[3]]);
    send_lines(frames[1], 1, 1, 18, what, group);
    for (int line = 0; line < 3; line++) send_lines(frames[2], line, line, line < 2 ? 24 + 6 * line : 30, what, group);
    check_line0_words(frames, what, group);
    finish_frames_behind(frames, 30, baseline, what, group);
  endtask

  // Frames of 4, 2, 5 and 8 lines after a core reset. As above, every stripe lags three frames at the
  // fourth frame's start and owes line 3 of the first. Early in the fourth frame's line 0 the third
  // frame's line-2 words come. Tag 2 fits neither the first frame's line 3 nor any line of the second,
  // and is a line of the third but not its last, so they are dropped as late and COUNT_DROPS is up by
  // 24. Each stripe then lags the third frame alone and owes its lines 3 and 4.
  //
  // With rest, their words follow. The line-3 words are dropped as late and the line-4 words discarded,
  // so COUNT_DROPS is up by 30 after each. A stripe still lagging the first frame would discard the
  // tag-3 words as its last line's, and one at the fourth frame would drop the line-4 words.
  //
  // Without rest, they are lost and the fourth frame's own words come next. Tags 0 to 2 fit no owed
  // line, so those words are the fourth frame's, and COUNT_DROPS stays up by 24. A stripe that owed the
  // third frame from line 0 would drop the fourth frame's words of lines 0 to 3 as late.
  //
  // Either way the fourth frame's prompt all-ones counts are its own, and line 2 steps up to m 8.
  task automatic test_lagged_third(input bit rest);
    string what = "frames of 4, 2, 5 and 8 lines with the coder three frames behind and the third frame's words from line 2";
    string group = "lagged third";
    int frames [];
    counters_t baseline;
    if (!rest) begin
      what = "frames of 4, 2, 5 and 8 lines with the coder three frames behind and the third frame's words of line 2 alone";
      group = "third lost";
    end
    start_frames_behind('{"unused_counts_ny4", "unused_counts_ny2", "unused_counts_ny5", "ones_counts"}, 3, what, group, frames,
                        baseline);
    if (frames.size() == 0) return;

    wait_samples(frames[3], 6 * frame_nz[frames[3]]);
    send_lines(frames[2], 2, 2, 24, what, group);
    if (rest) begin
      send_lines(frames[2], 3, 3, 30, what, group);
      send_lines(frames[2], 4, 4, 30, what, group);
    end
    check_line0_words(frames, what, group);
    finish_frames_behind(frames, rest ? 30 : 24, baseline, what, group);
  endtask

  // Main sequence
  initial begin : main
    string test = "workload";
    string names [$];
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("RUN test=%s seed=%0d clock %0.2f ns", test, seed, clk_period);
    if (test == "workload") bypass_rate = 0;
    if (test == "lite") watchdog_cycles = 300000;
    start_run();

    // A run may name several tests, separated by commas
    for (int start = 0, finish = 0; finish <= test.len(); finish++) begin
      if (finish == test.len() || test[finish] == ",") begin
        names.push_back(test.substr(start, finish - 1));
        start = finish + 1;
      end
    end
    foreach (names[number]) case (names[number])
      "workload": test_workload();
      "modes": test_modes();
      "sizes": test_sizes();
      "stalls": test_stalls(seed);
      "rate": test_rate();
      "resets": test_resets();
      "lite": test_lite();
      "frames": test_frames();
      "closed": test_closed();
      "stall_pattern": test_stall_pattern();
      "count_delay": test_count_delay();
      "count_frames": test_count_frames();
      "missing_clear": test_missing_clear();
      "late_coder": test_late_coder();
      "late_last_lines": test_late_last_lines();
      "lost_last_words": test_lost_last_words();
      "lagging_frames": run_lagging_frames("unused_counts_ny4", "unused_counts_ny4", 4, 9, 0, 0, "lagging");
      "lagging_frames_ny5": run_lagging_frames("unused_counts_ny5", "unused_counts_ny5", 4, 11, 0, 0, "lagging ny5");
      "lagging_drops": run_lagging_frames("unused_counts_ny4", "unused_counts_ny4", 4, 7, 1, 0, "lagging drops");
      "lagging_lengths": run_lagging_frames("unused_counts_ny4", "unused_counts_ny3", 4, 13, 0, 0, "lagging lengths");
      "lagging_lost": test_lagging_lost();
      "lagging_three": test_lagging_three();
      "lagged_current": test_lagged_current();
      "lagged_three_current": test_lagged_three_current();
      "stray_tag": test_stray_tag();
      "stray_tag_late": test_stray_tag_late();
      "lagged_duplicate": test_lagged_duplicate();
      "lagged_second": test_lagged_second();
      "lagged_second_last": test_lagged_second_last();
      "lagged_three_second_last": test_lagged_three_second_last();
      "lagged_third": test_lagged_third(1);
      "lagged_third_lost": test_lagged_third(0);
      default: fail({"unknown test ", names[number]});
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
