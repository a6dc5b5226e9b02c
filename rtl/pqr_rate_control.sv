// Rate controller for the six stripes, with the count return and the bias.
// At a close of stripe s we take E(y), the stripe's bias and its current limit
// into a three-stage pipeline that forms err and the dead band and steps the
// limit. An accepted count is folded into the bias right away as C(y-1) - E(y-1),
// so a close always finds either the new bias or the last one kept.
module pqr_rate_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        closed,
  input  logic [7:0]  cfg_ns,
  input  logic [6:0]  cfg_nz,
  input  logic [4:0]  cfg_limit,
  input  logic        cfg_rate_enable,
  input  logic [11:0] cfg_target,
  input  logic        close_valid,
  input  logic [2:0]  close_stripe,
  input  logic [23:0] close_estimate,
  input  logic        take_valid,
  input  logic [2:0]  take_stripe,
  output logic [29:0] limit,
  output logic [5:0]  limit_ready,
  input  logic [31:0] s_count_tdata,
  input  logic        s_count_tvalid,
  output logic        s_count_tready,
  input  logic [5:0]  missing_clear,
  output logic [15:0] count_drops,
  output logic [5:0]  count_missing
);

  localparam int STRIPES = 6;

  // E(y) is at most 34 * 160 * 80 = 435,200, so 19 bits hold it. A bias is
  // a 24-bit count less an estimate (25 bits signed), E + bias needs 26 bits,
  // and 16 * (E + bias) - TARGET * Ns * Nz needs 30.
  localparam int ESTIMATE_WIDTH = 19;
  localparam int BIAS_WIDTH     = 25;
  localparam int SUM_WIDTH      = 26;
  localparam int ERR_WIDTH      = 30;
  localparam int DEAD_WIDTH     = 18;

  localparam logic [4:0] LIMIT_MAX = 5'd16;

  function automatic logic [4:0] step_cost(logic [4:0] m);
    case (m)
      5'd0:                             step_cost = 5'd25;
      5'd1:                             step_cost = 5'd12;
      5'd2:                             step_cost = 5'd8;
      5'd3:                             step_cost = 5'd6;
      5'd4:                             step_cost = 5'd5;
      5'd5:                             step_cost = 5'd4;
      5'd6, 5'd7, 5'd8:                 step_cost = 5'd3;
      5'd15, 5'd16:                     step_cost = 5'd1;
      default:                          step_cost = 5'd2;
    endcase
  endfunction

  // Frame constants
  // Ns * Nz and TARGET * Ns * Nz are built by shift-and-add, MSB first, from the
  // shadow configuration, which stays constant for the frame. We start one
  // cycle after frame_start in case the shadow registers load on that edge.
  logic [4:0]  sequence_step;
  logic [13:0] line_samples;
  logic [25:0] target_total;
  logic        line_samples_clk;
  logic        target_total_clk;
  logic        nz_bit;
  logic        target_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sequence_step <= '0;
    else if (frame_start) sequence_step <= 5'd1;
    else if (sequence_step == 5'd19) sequence_step <= '0;
    else if (sequence_step != '0) sequence_step <= sequence_step + 1'b1;
  end

  assign nz_bit     = cfg_nz[3'(5'd7 - sequence_step)];
  assign target_bit = cfg_target[4'(5'd19 - sequence_step)];

  pqr_clock_gate u_gate_line_samples (
    .clk       (clk),
    .enable    (sequence_step >= 5'd1 && sequence_step <= 5'd7),
    .scan_en   (scan_en),
    .gated_clk (line_samples_clk)
  );

  pqr_clock_gate u_gate_target_total (
    .clk       (clk),
    .enable    (sequence_step >= 5'd8),
    .scan_en   (scan_en),
    .gated_clk (target_total_clk)
  );

  always_ff @(posedge line_samples_clk) begin
    line_samples <= (sequence_step == 5'd1 ? 14'd0 : {line_samples[12:0], 1'b0})
                  + (nz_bit ? 14'(cfg_ns) : 14'd0);
  end

  always_ff @(posedge target_total_clk) begin
    target_total <= (sequence_step == 5'd8 ? 26'd0 : {target_total[24:0], 1'b0})
                  + (target_bit ? 26'(line_samples) : 26'd0);
  end

  // Count word input
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_count_tready <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      s_count_tready <= 1'b1;
      word_valid     <= s_count_tvalid && s_count_tready;
    end
  end

  // The word register takes an enable, not a clock gate: a gated branch
  // reaches its registers later than the rest of the tree, and the word
  // starts the longest paths of the count return.
  always_ff @(posedge clk) begin
    if (s_count_tvalid && s_count_tready) word <= s_count_tdata;
  end

  // Per-stripe state
  // The coder returns each stripe's words in line order, so a stripe keeps
  // its place in that order: lag L is 0 while its next word belongs to the
  // frame being closed, else that word belongs to the frame that ended L
  // frame starts ago. owed counts that frame's lines whose words are still
  // to come (with lag 0, the lines closed so far), and owed_tag is the tag
  // of the first of them. A stripe that would lag more than LAG_MAX frames
  // is lost and drops every word until the next core reset.
  localparam int LAG_MAX = 3;

  logic [STRIPES-1:0][4:0]                expected_tag;
  logic [STRIPES-1:0]                     closed_once;
  logic [STRIPES-1:0]                     held;
  logic [STRIPES-1:0][1:0]                lag;
  logic [STRIPES-1:0]                     lost;
  logic [STRIPES-1:0][15:0]               owed;
  logic [STRIPES-1:0][4:0]                owed_tag;
  logic [15:0]                            frame_lines;
  logic [LAG_MAX-1:0][15:0]               old_lines;
  logic [STRIPES-1:0][BIAS_WIDTH-1:0]     bias;
  logic [STRIPES-1:0][ESTIMATE_WIDTH-1:0] previous_estimate;

  // Count acceptance
  // A word judged in the cycle of its stripe's close sees the state after
  // that close, so a count for line y-1 arriving with the close of y is late.
  logic [2:0]                   word_stripe;
  logic [4:0]                   word_tag;
  logic [23:0]                  word_count;
  logic                         word_stripe_legal;
  logic                         same_close;
  logic [4:0]                   tag_after_close;
  logic                         held_after_close;
  logic                         closed_after_close;
  logic [ESTIMATE_WIDTH-1:0]    estimate_after_close;
  logic [STRIPES-1:0]           word_here;
  logic [STRIPES-1:0]           word_current;
  logic [STRIPES-1:0]           word_discard;
  logic                         tracked;
  logic                         current;
  logic                         discard;
  logic                         accept;
  logic                         drop;
  logic signed [BIAS_WIDTH-1:0] new_bias;

  assign word_stripe       = word[31:29];
  assign word_tag          = word[28:24];
  assign word_count        = word[23:0];
  assign word_stripe_legal = word_stripe < 3'(STRIPES);
  assign same_close        = close_valid && close_stripe == word_stripe;

  always_comb begin
    tag_after_close      = '0;
    held_after_close     = 1'b0;
    closed_after_close   = 1'b0;
    estimate_after_close = '0;
    if (word_stripe_legal) begin
      tag_after_close      = expected_tag[word_stripe];
      held_after_close     = held[word_stripe];
      closed_after_close   = closed_once[word_stripe];
      estimate_after_close = previous_estimate[word_stripe];
      if (same_close) begin
        tag_after_close      = closed_once[word_stripe] ? expected_tag[word_stripe] + 1'b1
                                                        : expected_tag[word_stripe];
        held_after_close     = 1'b0;
        closed_after_close   = 1'b1;
        estimate_after_close = close_estimate[ESTIMATE_WIDTH-1:0];
      end
    end
  end

  // Which frame a word belongs to (see each stripe below). Words of an old
  // frame are never used: the word of its last line is discarded uncounted,
  // the others are dropped.
  assign tracked = word_valid && word_stripe_legal && !closed && !lost[word_stripe];
  assign current = tracked && |(word_here & word_current);
  assign discard = tracked && |(word_here & word_discard);
  assign accept   = current && word_tag == tag_after_close && !held_after_close;
  assign drop     = word_valid && !accept && !discard;
  assign new_bias = $signed({1'b0, word_count}) - $signed({6'b0, estimate_after_close});

  // Every stripe closes the same lines of a frame, so stripe 0's closes give
  // the frame's length. A start with no line closed ends no frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines <= '0;
      old_lines   <= '0;
    end else if (frame_start) begin
      frame_lines <= '0;
      if (frame_lines != '0) old_lines <= {old_lines[LAG_MAX-2:0], frame_lines};
    end else if (close_valid && close_stripe == 3'd0 && frame_lines != 16'hFFFF) begin
      frame_lines <= frame_lines + 1'b1;
    end
  end

  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    logic                      close_here;
    logic                      accept_here;
    logic                      bias_clk;
    logic                      estimate_clk;
    logic [BIAS_WIDTH-1:0]     stripe_bias;
    logic [ESTIMATE_WIDTH-1:0] stripe_estimate;

    assign close_here   = close_valid && close_stripe == 3'(s);
    assign accept_here  = accept && word_stripe == 3'(s);
    assign word_here[s] = word_valid && word_stripe == 3'(s);

    // Place of the word
    // A word with tag t belongs to the first owed line of the oldest frame
    // whose tag is t. If there is none, that frame's remaining words were
    // lost and the word belongs to the next frame, from its line 0: a lagged
    // frame, judged the same way, or else the frame being closed. A word that
    // fits no closed line there belongs to no line. It leaves a stripe of lag
    // 0 where it was, and a lagged one at line 0 of the frame being closed.
    logic [4:0]  step;
    logic        fits;
    logic        last;
    logic [15:0] second_length;
    logic        fits_second;
    logic        last_second;
    logic        fits_third;
    logic        last_third;
    logic        in_oldest;
    logic        in_second;
    logic        in_third;
    logic [15:0] closes;
    logic        fits_closed;
    logic        moved;

    assign step          = word_tag - owed_tag[s];
    assign fits          = owed[s][15:5] != '0 || step < owed[s][4:0];
    assign last          = owed[s][15:5] == '0 && owed[s][4:0] == step + 5'd1;
    assign second_length = lag[s] == 2'd3 ? old_lines[1] : old_lines[0];
    assign fits_second   = second_length[15:5] != '0 || word_tag < second_length[4:0];
    assign last_second   = second_length[15:5] == '0 && second_length[4:0] == word_tag + 5'd1;
    assign fits_third    = old_lines[0][15:5] != '0 || word_tag < old_lines[0][4:0];
    assign last_third    = old_lines[0][15:5] == '0 && old_lines[0][4:0] == word_tag + 5'd1;

    assign in_oldest = lag[s] != 2'd0 && fits;
    assign in_second = lag[s][1] && !fits && fits_second;
    assign in_third  = lag[s] == 2'd3 && !fits && !fits_second && fits_third;

    assign word_current[s] = !(in_oldest || in_second || in_third);
    assign word_discard[s] = (in_oldest && last) || (in_second && last_second) || (in_third && last_third);

    assign fits_closed = closes[15:5] != '0 || word_tag < closes[4:0];

    assign moved = tracked && word_here[s];

    // Next place, before a frame start
    logic [1:0]  lag_next;
    logic [15:0] owed_next;
    logic [4:0]  owed_tag_next;
    logic        owing_next;

    always_comb begin
      lag_next      = lag[s];
      owed_next     = owed[s];
      owed_tag_next = owed_tag[s];
      if (moved) begin
        if (lag[s] == 2'd0) begin
          if (fits) begin
            owed_next     = owed[s] - 16'(step) - 16'd1;
            owed_tag_next = word_tag + 5'd1;
          end
        end else if (in_oldest && !last) begin
          owed_next     = owed[s] - 16'(step) - 16'd1;
          owed_tag_next = word_tag + 5'd1;
        end else if (in_oldest) begin
          lag_next      = lag[s] - 2'd1;
          owed_next     = lag[s] == 2'd1 ? closes : second_length;
          owed_tag_next = '0;
        end else if (in_second && !last_second) begin
          lag_next      = lag[s] - 2'd1;
          owed_next     = second_length - 16'(word_tag) - 16'd1;
          owed_tag_next = word_tag + 5'd1;
        end else if (in_second) begin
          lag_next      = lag[s] - 2'd2;
          owed_next     = lag[s] == 2'd2 ? closes : old_lines[0];
          owed_tag_next = '0;
        end else if (in_third && !last_third) begin
          lag_next      = 2'd1;
          owed_next     = old_lines[0] - 16'(word_tag) - 16'd1;
          owed_tag_next = word_tag + 5'd1;
        end else if (in_third) begin
          lag_next      = 2'd0;
          owed_next     = closes;
          owed_tag_next = '0;
        end else if (fits_closed) begin
          lag_next      = 2'd0;
          owed_next     = closes - 16'(word_tag) - 16'd1;
          owed_tag_next = word_tag + 5'd1;
        end else begin
          lag_next      = 2'd0;
          owed_next     = closes;
          owed_tag_next = '0;
        end
      end
    end

    assign owing_next = owed_next != '0;

    // Lines this stripe has closed in the frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) closes <= '0;
      else if (frame_start) closes <= '0;
      else if (close_here) closes <= closes + 16'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_tag[s] <= '0;
        closed_once[s]  <= 1'b0;
        held[s]         <= 1'b0;
        lag[s]          <= '0;
        lost[s]         <= 1'b0;
        owed[s]         <= '0;
        owed_tag[s]     <= '0;
      end else if (frame_start) begin
        expected_tag[s] <= '0;
        closed_once[s]  <= 1'b0;
        held[s]         <= 1'b0;
        lag[s]          <= lag_next;
        owed[s]         <= owed_next;
        owed_tag[s]     <= owed_tag_next;
        if (frame_lines == '0) begin
          // No frame ended
        end else if (lag_next == 2'd0) begin
          // The ending frame's lines whose words have not come are owed
          if (owing_next) begin
            lag[s] <= 2'd1;
          end else begin
            owed[s]     <= '0;
            owed_tag[s] <= '0;
          end
        end else if (lag_next == 2'(LAG_MAX)) begin
          lost[s] <= 1'b1;
        end else begin
          lag[s] <= lag_next + 2'd1;
        end
      end else begin
        if (close_here) begin
          if (closed_once[s]) expected_tag[s] <= expected_tag[s] + 1'b1;
          closed_once[s] <= 1'b1;
        end
        if (accept_here) held[s] <= 1'b1;
        else if (close_here) held[s] <= 1'b0;
        lag[s]      <= lag_next;
        owed[s]     <= lag_next == 2'd0 && close_here ? owed_next + 16'd1 : owed_next;
        owed_tag[s] <= owed_tag_next;
      end
    end

    // Bias
    // Before line 0 has closed the bias stays 0 and a word taken then is only
    // held, to be released unused by that close.
    pqr_clock_gate u_gate_bias (
      .clk       (clk),
      .enable    (frame_start || (accept_here && closed_after_close)),
      .scan_en   (scan_en),
      .gated_clk (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      stripe_bias <= frame_start ? '0 : new_bias;
    end

    pqr_clock_gate u_gate_estimate (
      .clk       (clk),
      .enable    (close_here),
      .scan_en   (scan_en),
      .gated_clk (estimate_clk)
    );

    always_ff @(posedge estimate_clk) begin
      stripe_estimate <= close_estimate[ESTIMATE_WIDTH-1:0];
    end

    assign bias[s]              = stripe_bias;
    assign previous_estimate[s] = stripe_estimate;
  end

  // Status counters
  // A clear lasts one lite_clk cycle, two of ours, and only its first cycle
  // counts. Applied again at the second edge, it would lose a bit set at the first.
  logic [STRIPES-1:0] missing_set;
  logic [STRIPES-1:0] clear_seen;
  logic [STRIPES-1:0] clear_now;
  logic               drop_seen;

  assign clear_now = missing_clear & ~clear_seen;

  always_comb begin
    for (int s = 0; s < STRIPES; s++)
      missing_set[s] = close_valid && close_stripe == 3'(s) && closed_once[s] && !held[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_missing <= '0;
      count_drops   <= '0;
      clear_seen    <= '0;
      drop_seen     <= 1'b0;
    end else begin
      count_missing <= (count_missing & ~clear_now) | missing_set;
      clear_seen    <= missing_clear;
      // A drop counts a cycle after its word is judged, off that word's path.
      drop_seen     <= drop;
      if (drop_seen && count_drops != 16'hFFFF) count_drops <= count_drops + 1'b1;
    end
  end

  // Decision stage 1: E + bias
  logic                        d1_valid;
  logic [2:0]                  d1_stripe;
  logic [4:0]                  d1_limit;
  logic signed [SUM_WIDTH-1:0] d1_sum;
  logic                        d1_clk;

  pqr_clock_gate u_gate_d1 (.clk(clk), .enable(close_valid), .scan_en(scan_en), .gated_clk(d1_clk));

  always_ff @(posedge d1_clk) begin
    d1_stripe <= close_stripe;
    d1_limit  <= limit[5*close_stripe +: 5];
    d1_sum    <= $signed({7'b0, close_estimate[ESTIMATE_WIDTH-1:0]})
               + SUM_WIDTH'($signed(bias[close_stripe]));
  end

  // Decision stage 2: err and dead band
  logic                        d2_valid;
  logic [2:0]                  d2_stripe;
  logic [4:0]                  d2_limit;
  logic signed [ERR_WIDTH-1:0] d2_err;
  logic [DEAD_WIDTH-1:0]       d2_dead_up;
  logic [DEAD_WIDTH-1:0]       d2_dead_down;
  logic                        d2_clk;
  logic [18:0]                 cost_up;
  logic [18:0]                 cost_down;

  // The step down from m costs what the step up from m - 1 saves
  assign cost_up   = step_cost(d1_limit) * line_samples;
  assign cost_down = step_cost(d1_limit - 5'd1) * line_samples;

  pqr_clock_gate u_gate_d2 (.clk(clk), .enable(d1_valid), .scan_en(scan_en), .gated_clk(d2_clk));

  always_ff @(posedge d2_clk) begin
    d2_stripe <= d1_stripe;
    d2_limit  <= d1_limit;
    d2_err    <= (ERR_WIDTH'(d1_sum) <<< 4) - $signed({4'b0, target_total});
    d2_dead_up   <= cost_up[18:1];
    d2_dead_down <= cost_down[18:1];
  end

  // Drop a decision still in flight at a frame start, so that it cannot set
  // the new frame's limits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= close_valid && !frame_start;
      d2_valid <= d1_valid && !frame_start;
    end
  end

  // Decision stage 3: step the limit
  logic [4:0] next_limit;
  logic       above;
  logic       below;

  assign above = d2_err > $signed({12'b0, d2_dead_up});
  assign below = d2_err < -$signed({12'b0, d2_dead_down});

  always_comb begin
    next_limit = d2_limit;
    if (cfg_rate_enable) begin
      if (above && d2_limit < LIMIT_MAX) next_limit = d2_limit + 1'b1;
      else if (below && d2_limit != 5'd0) next_limit = d2_limit - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit       <= '0;
      limit_ready <= '0;
    end else begin
      for (int s = 0; s < STRIPES; s++) begin
        if (sequence_step == 5'd1) begin
          limit[5*s +: 5] <= cfg_limit;
        end else if (d2_valid && d2_stripe == 3'(s)) begin
          limit[5*s +: 5] <= next_limit;
        end
        if (frame_start) limit_ready[s] <= 1'b0;
        else if (d2_valid && d2_stripe == 3'(s)) limit_ready[s] <= 1'b1;
        else if (take_valid && take_stripe == 3'(s)) limit_ready[s] <= 1'b0;
      end
    end
  end

endmodule
