// The core takes one sample a cycle from the input skid FIFO into the pipeline, with a
// previous-line beat when one is due and the stripe's new limit at the start of every later line,
// and lets a bubble in when either is missing. It counts each sample's position, checks the
// framing, and loads the shadow configuration at a frame start once the pipeline has drained.
// After a reset it stays closed, dropping previous-line beats, until an apply requested after the
// reset arrives. The pipeline enable advance comes only from the registered almost-full flags of
// the output FIFOs.
module pqr_core
  import pqr_pkg::*;
#(
  parameter int P_MAX = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [15:0]              s_sample_tdata,
  input  logic                     s_sample_tvalid,
  output logic                     s_sample_tready,
  input  logic                     s_sample_tuser,
  input  logic                     s_sample_tlast,
  input  logic [15:0]              s_prevline_tdata,
  input  logic                     s_prevline_tvalid,
  output logic                     s_prevline_tready,
  input  logic                     s_prevline_tuser,
  output logic [23:0]              m_index_tdata,
  output logic                     m_index_tvalid,
  input  logic                     m_index_tready,
  output logic                     m_index_tuser,
  output logic                     m_index_tlast,
  output logic [15:0]              m_recon_tdata,
  output logic                     m_recon_tvalid,
  input  logic                     m_recon_tready,
  output logic                     m_recon_tuser,

  input  logic [7:0]               cfg_ns,
  input  logic [6:0]               cfg_nz,
  input  logic [15:0]              cfg_ny,
  input  logic [2:0]               cfg_p,
  input  logic [3:0]               cfg_omega,
  input  logic [4:0]               cfg_nu_min,
  input  logic [4:0]               cfg_nu_max,
  input  logic [3:0]               cfg_tinc_exp,
  input  logic [4:0]               cfg_limit,
  input  logic                     cfg_rate_enable,
  input  logic [11:0]              cfg_target,
  input  logic                     apply_pending,
  output logic                     apply_taken,
  output logic                     busy,
  output logic                     closed,
  output logic [15:0]              sof_errors,
  output logic [15:0]              frames,
  output logic [29:0]              limits,

  output logic [7:0]               shadow_ns,
  output logic [6:0]               shadow_nz,
  output logic [3:0]               shadow_omega,
  output logic [4:0]               shadow_nu_min,
  output logic [4:0]               shadow_limit,
  output logic                     shadow_rate_enable,
  output logic [11:0]              shadow_target,
  output logic                     frame_start,
  output logic                     take_valid,
  output logic [2:0]               take_stripe,
  input  logic [29:0]              limit,
  input  logic [5:0]               limit_ready,

  output logic                     advance,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  output logic                     e1_valid,
  output logic [SAMPLE_WIDTH-1:0]  e1_sample,
  output logic [SAMPLE_WIDTH-1:0]  e1_beat,
  output logic                     e1_beat_taken,
  output logic [ADDRESS_WIDTH-1:0] e1_address,
  output logic                     e1_first_line,
  output logic                     e1_first_column,
  output logic                     e1_last_column,
  output logic                     e1_first_pixel,
  output logic [P_MAX-1:0]         e1_central_active,
  output logic [LIMIT_WIDTH-1:0]   e1_limit,
  output logic                     e1_rho_up,
  output logic [3:0]               e1_tags,

  input  logic                     l7_valid,
  input  logic [SAMPLE_WIDTH-1:0]  l7_recon,
  input  logic [INDEX_WIDTH-1:0]   l7_index,
  input  logic [LIMIT_WIDTH-1:0]   l7_limit,
  input  logic [3:0]               l7_tags,
  input  logic                     u3_valid,
  output logic [ADDRESS_WIDTH-1:0] l7_address,
  output logic [2:0]               l7_stripe,
  output logic [6:0]               l7_band
);

  // tags carried with each slot
  localparam int TAG_FRAME_FIRST = 3;
  localparam int TAG_FRAME_LAST = 2;
  localparam int TAG_CLOSE = 1;
  localparam int TAG_STRIPE_START = 0;

  logic take;

  // input skid FIFOs
  logic [17:0] sample_head;
  logic        sample_empty, sample_full, sample_almost_full;
  logic        sample_push, sample_pop;
  logic [16:0] beat_head;
  logic        beat_empty, beat_full, beat_almost_full;
  logic        beat_push, beat_pop;

  assign sample_push = s_sample_tvalid & s_sample_tready;
  assign beat_push = s_prevline_tvalid & s_prevline_tready;

  pqr_fifo #(.WIDTH(18), .DEPTH(2), .ALMOST_FULL(1), .FLAG_BITS(2)) u_sample_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(sample_push),
    .push_data({s_sample_tuser, s_sample_tlast, s_sample_tdata}),
    .pop(sample_pop),
    .pop_data(sample_head),
    .empty(sample_empty),
    .full(sample_full),
    .almost_full(sample_almost_full)
  );

  pqr_fifo #(.WIDTH(17), .DEPTH(2), .ALMOST_FULL(1), .FLAG_BITS(1)) u_beat_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(beat_push),
    .push_data({s_prevline_tuser, s_prevline_tdata}),
    .pop(beat_pop),
    .pop_data(beat_head),
    .empty(beat_empty),
    .full(beat_full),
    .almost_full(beat_almost_full)
  );

  // output FIFOs and the pipeline enable
  logic [25:0] index_head;
  logic [16:0] recon_head;
  logic        index_full, index_almost_full;
  logic        recon_full, recon_almost_full;
  logic        output_push;

  assign advance = !index_almost_full & !recon_almost_full;
  assign output_push = advance & l7_valid;

  pqr_fifo #(.WIDTH(26), .DEPTH(2), .ALMOST_FULL(2), .FLAG_BITS(2)) u_index_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(output_push),
    .push_data({l7_tags[TAG_FRAME_FIRST], l7_tags[TAG_FRAME_LAST], l7_limit, l7_stripe, l7_index}),
    .pop(m_index_tvalid & m_index_tready),
    .pop_data(index_head),
    .empty(),
    .full(index_full),
    .almost_full(index_almost_full)
  );

  pqr_fifo #(.WIDTH(17), .DEPTH(2), .ALMOST_FULL(2), .FLAG_BITS(1)) u_recon_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(output_push),
    .push_data({l7_tags[TAG_FRAME_FIRST], l7_recon}),
    .pop(m_recon_tvalid & m_recon_tready),
    .pop_data(recon_head),
    .empty(),
    .full(recon_full),
    .almost_full(recon_almost_full)
  );

  // tvalid has its own flop so that the port comes straight from one. With two entries the
  // FIFO holds exactly one word when it is neither empty nor full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_index_tvalid <= 1'b0;
      m_recon_tvalid <= 1'b0;
    end else begin
      m_index_tvalid <= output_push | (m_index_tvalid & !(m_index_tready & !index_full));
      m_recon_tvalid <= output_push | (m_recon_tvalid & !(m_recon_tready & !recon_full));
    end
  end

  assign m_index_tuser = index_head[25];
  assign m_index_tlast = index_head[24];
  assign m_index_tdata = index_head[23:0];
  assign m_recon_tuser = recon_head[16];
  assign m_recon_tdata = recon_head[15:0];

  // Gates in front of flops with an asynchronous clear also open in reset, so that a simulator
  // that starts with rst_n already low still applies the clear.

  // shadow configuration
  logic [15:0] shadow_ny;
  logic [2:0]  shadow_p;
  logic [4:0]  shadow_nu_max;
  logic [3:0]  shadow_tinc_exp;
  logic [13:0] close_position;
  logic [ADDRESS_WIDTH-1:0] last_address;
  logic        running;
  logic [4:0]  in_flight;
  logic        apply_request;
  logic        armed;
  logic        absorb;
  logic        open_now;
  logic        load;
  logic        load_clock;

  assign apply_request = apply_pending & !apply_taken;
  assign absorb = apply_request & !armed;
  assign open_now = closed & armed & apply_request;
  assign load = open_now | (take & !running & apply_request);

  pqr_clock_gate u_gate_load (.clk(clk), .enable(load | !rst_n), .scan_en(scan_en), .gated_clk(load_clock));

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ns <= 8'd160;
      shadow_nz <= 7'd80;
      shadow_ny <= 16'd1;
      shadow_p <= 3'(P_MAX);
      shadow_omega <= 4'd13;
      shadow_nu_min <= 5'h1f;
      shadow_nu_max <= 5'd3;
      shadow_tinc_exp <= 4'd6;
      shadow_limit <= 5'd0;
      shadow_rate_enable <= 1'b0;
      shadow_target <= 12'h080;
      close_position <= 14'(160 * 80 - K - 1);
      last_address <= 9'(NUM_STRIPES * 80 - 1);
    end else begin
      shadow_ns <= cfg_ns;
      shadow_nz <= cfg_nz;
      shadow_ny <= cfg_ny;
      shadow_p <= cfg_p;
      shadow_omega <= cfg_omega;
      shadow_nu_min <= cfg_nu_min;
      shadow_nu_max <= cfg_nu_max;
      shadow_tinc_exp <= cfg_tinc_exp;
      shadow_limit <= cfg_limit;
      shadow_rate_enable <= cfg_rate_enable;
      shadow_target <= cfg_target;
      close_position <= 14'(cfg_ns * cfg_nz - K - 1);
      last_address <= 9'(NUM_STRIPES * cfg_nz - 1);
    end
  end

  // apply handshake
  // An apply still pending when the reset ends was requested before the partners were flushed,
  // so it is taken without effect. Only one seen after apply_pending was low opens the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) apply_taken <= 1'b0;
    else if (load | absorb) apply_taken <= 1'b1;
    else if (!apply_pending) apply_taken <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) armed <= 1'b0;
    else if (!apply_pending) armed <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) closed <= 1'b1;
    else if (open_now) closed <= 1'b0;
  end

  // entry position
  logic [2:0]  stripe;
  logic [6:0]  band;
  logic [7:0]  column;
  logic [15:0] line;
  logic [13:0] position;
  logic [ADDRESS_WIDTH-1:0] address;
  logic        first_line, first_column, last_column, last_line, last_band, last_stripe;
  logic        frame_end, second_last, third_last;
  logic        line_start;

  assign first_line = line == '0;
  assign first_column = column == '0;
  assign last_column = column == shadow_ns - 8'd1;
  assign last_line = line == shadow_ny - 16'd1;
  assign last_band = band == shadow_nz - 7'd1;
  assign last_stripe = stripe == 3'(NUM_STRIPES - 1);
  assign frame_end = last_stripe & last_band & last_column & last_line;
  assign second_last = (stripe == 3'(NUM_STRIPES - 2)) & last_band & last_column & last_line;
  assign third_last = (stripe == 3'(NUM_STRIPES - 3)) & last_band & last_column & last_line;
  assign line_start = first_column & (band == '0);
  assign read_address = address;

  // entry decision
  logic sample_tuser, sample_tlast;
  logic beat_due, beat_ready, waiting_first_beat;
  logic limit_due, limit_ok;
  logic start;
  logic discard_sample, discard_beat;
  logic [4:0] stripe_limit;
  logic [4:0] new_limit;
  logic [NUM_STRIPES-1:0][4:0] current_limit;

  assign sample_tuser = sample_head[17];
  assign sample_tlast = sample_head[16];
  assign beat_due = (!first_line | last_column) & !(last_line & last_column);
  assign beat_ready = !beat_empty & (!waiting_first_beat | beat_head[16]);
  assign limit_due = line_start & !first_line;
  assign stripe_limit = limit[5*stripe +: 5];
  assign limit_ok = !limit_due | limit_ready[stripe];
  assign start = !running & sample_tuser & (!apply_request | (in_flight == '0));
  assign take = advance & !sample_empty & (running | start) & (!beat_due | beat_ready) & limit_ok;

  assign discard_sample = !running & !sample_empty & !sample_tuser;
  assign discard_beat = !beat_empty & (closed | (waiting_first_beat & !beat_head[16]));
  assign sample_pop = take | discard_sample;
  assign beat_pop = (take & beat_due) | discard_beat;

  // input tready
  // tready comes from a flop, so it is formed from the state after this edge. While an apply
  // waits, the port also stops once the skid FIFO holds the rest of the frame and opens again
  // when the pipeline has drained, so the changed frame's first sample waits at the port.
  logic       sample_fills;
  logic [1:0] samples_after;
  logic       next_is_last, next_is_second_last;
  logic       running_after;
  logic [4:0] in_flight_after;
  logic       apply_hold;

  assign sample_fills = (sample_full & !sample_pop)
                      | (sample_almost_full & !sample_full & sample_push & !sample_pop);
  assign samples_after = 2'(sample_almost_full) + 2'(sample_full) + 2'(sample_push) - 2'(sample_pop);
  assign next_is_last = running & (take ? second_last : frame_end);
  assign next_is_second_last = running & (take ? third_last : second_last);
  assign running_after = take ? !frame_end : running;
  assign in_flight_after = in_flight + 5'(take) - 5'(advance & u3_valid);
  assign apply_hold = apply_request
                    & ((next_is_last & (samples_after >= 2'd1)) | (next_is_second_last & (samples_after >= 2'd2))
                       | (!running_after & (in_flight_after != '0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_sample_tready <= 1'b0;
      s_prevline_tready <= 1'b0;
    end else begin
      s_sample_tready <= !sample_fills & !apply_hold & (!closed | open_now);
      s_prevline_tready <= !((beat_full & !beat_pop)
                           | (beat_almost_full & !beat_full & beat_push & !beat_pop));
    end
  end

  // The first sample of a frame is taken in the cycle that loads the shadow configuration,
  // so its limit comes straight from the staging register.
  always_comb begin
    if (start) new_limit = apply_request ? cfg_limit : shadow_limit;
    else if (limit_due) new_limit = stripe_limit;
    else new_limit = current_limit[stripe];
  end

  // position counters
  logic position_clock;

  pqr_clock_gate u_gate_position (.clk(clk), .enable(take | !rst_n), .scan_en(scan_en), .gated_clk(position_clock));

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      stripe <= '0;
      band <= '0;
      column <= '0;
      line <= '0;
      position <= '0;
      address <= '0;
    end else begin
      address <= (address == last_address) ? '0 : address + 1'b1;
      stripe <= last_stripe ? '0 : stripe + 3'd1;
      if (last_stripe) begin
        band <= last_band ? '0 : band + 7'd1;
        position <= (last_band & last_column) ? '0 : position + 14'd1;
        if (last_band) begin
          column <= last_column ? '0 : column + 8'd1;
          if (last_column) line <= last_line ? '0 : line + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else if (take) running <= !frame_end;
  end

  // current line limits
  logic limit_clock;

  pqr_clock_gate u_gate_limit (.clk(clk), .enable((take & (start | limit_due)) | !rst_n), .scan_en(scan_en), .gated_clk(limit_clock));

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_limit <= '0;
    end else begin
      for (int index = 0; index < NUM_STRIPES; index++) begin
        if (start || stripe == 3'(index)) current_limit[index] <= new_limit;
      end
    end
  end

  assign limits = current_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_stripe <= '0;
      frame_start <= 1'b0;
    end else begin
      take_valid <= take & limit_due;
      take_stripe <= stripe;
      frame_start <= take & start;
    end
  end

  // rho steps after t = Ns
  logic [10:0] rho_phase;
  logic [3:0]  rho_level;
  logic [10:0] phase_last;
  logic [4:0]  rho_span;
  logic        pixel_start;
  logic        rho_up;
  logic        rho_clock;

  assign phase_last = 11'((1 << shadow_tinc_exp) - 1);
  assign rho_span = shadow_nu_max - shadow_nu_min;
  assign pixel_start = (stripe == '0) & (band == '0) & !first_line;
  assign rho_up = pixel_start & !(line == 16'd1 & first_column) & (rho_phase == phase_last)
                & (5'(rho_level) != rho_span);

  pqr_clock_gate u_gate_rho (.clk(clk), .enable((take & (start | pixel_start)) | !rst_n), .scan_en(scan_en), .gated_clk(rho_clock));

  always_ff @(posedge rho_clock or negedge rst_n) begin
    if (!rst_n) begin
      rho_phase <= '0;
      rho_level <= '0;
    end else if (start) begin
      rho_phase <= '0;
      rho_level <= '0;
    end else begin
      if ((line == 16'd1 & first_column) || rho_phase == phase_last) rho_phase <= '0;
      else rho_phase <= rho_phase + 11'd1;
      if (rho_up) rho_level <= rho_level + 4'd1;
    end
  end

  // first beat of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) waiting_first_beat <= 1'b1;
    else if (take & frame_end) waiting_first_beat <= 1'b1;
    else if (take & beat_due) waiting_first_beat <= 1'b0;
  end

  // E1 slot
  logic valid_clock;
  logic e1_clock;

  pqr_clock_gate u_gate_valid (.clk(clk), .enable(advance), .scan_en(scan_en), .gated_clk(valid_clock));
  pqr_clock_gate u_gate_e1 (.clk(clk), .enable(take), .scan_en(scan_en), .gated_clk(e1_clock));

  always_ff @(posedge valid_clock or negedge rst_n) begin
    if (!rst_n) e1_valid <= 1'b0;
    else e1_valid <= take;
  end

  always_ff @(posedge e1_clock) begin
    e1_sample <= sample_head[15:0];
    e1_beat <= beat_head[15:0];
    e1_beat_taken <= beat_due;
    e1_address <= address;
    e1_first_line <= first_line;
    e1_first_column <= first_column;
    e1_last_column <= last_column;
    e1_first_pixel <= first_line & first_column;
    for (int term = 0; term < P_MAX; term++) begin
      e1_central_active[term] <= (band > 7'(term)) & (shadow_p > 3'(term));
    end
    e1_limit <= new_limit;
    e1_rho_up <= rho_up;
    e1_tags[TAG_FRAME_FIRST] <= !running;
    e1_tags[TAG_FRAME_LAST] <= frame_end;
    e1_tags[TAG_CLOSE] <= position == close_position;
    e1_tags[TAG_STRIPE_START] <= first_line & first_column & (band == '0);
  end

  // slots in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_flight <= '0;
    else in_flight <= in_flight_after;
  end

  // position at L7
  logic l7_clock;

  pqr_clock_gate u_gate_l7 (.clk(clk), .enable(output_push | !rst_n), .scan_en(scan_en), .gated_clk(l7_clock));

  always_ff @(posedge l7_clock or negedge rst_n) begin
    if (!rst_n) begin
      l7_stripe <= '0;
      l7_band <= '0;
      l7_address <= '0;
    end else begin
      l7_address <= (l7_address == last_address) ? '0 : l7_address + 1'b1;
      l7_stripe <= (l7_stripe == 3'(NUM_STRIPES - 1)) ? '0 : l7_stripe + 3'd1;
      if (l7_stripe == 3'(NUM_STRIPES - 1)) l7_band <= (l7_band == shadow_nz - 7'd1) ? '0 : l7_band + 7'd1;
    end
  end

  // status
  // The framing errors of a cycle and the frame's last output are registered first, and the
  // counters add them one clock later: take and output_push come from advance, which fans out
  // over the whole core, and the counters sit by the register file.
  logic [1:0] framing_errors;
  logic [1:0] framing_errors_seen;
  logic       frame_done;

  always_comb begin
    framing_errors = '0;
    if (discard_sample) framing_errors = 2'd1;
    else if (take) framing_errors = 2'(sample_tuser & running) + 2'(sample_tlast != frame_end);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors_seen <= '0;
      frame_done <= 1'b0;
      sof_errors <= '0;
      frames <= '0;
      busy <= 1'b0;
    end else begin
      framing_errors_seen <= framing_errors;
      frame_done <= output_push & l7_tags[TAG_FRAME_LAST];
      if (framing_errors_seen != '0) begin
        sof_errors <= (17'(sof_errors) + 17'(framing_errors_seen) > 17'hffff) ? 16'hffff
                    : sof_errors + 16'(framing_errors_seen);
      end
      if (frame_done) frames <= frames + 16'd1;
      busy <= running | (in_flight != '0);
    end
  end

endmodule
