// Top level of the pqr block
module pqr
  import pqr_pkg::*;
#(
  parameter int P_MAX = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         bypass_clk,
  input  logic         bypass_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic [15:0]  s_sample_tdata,
  input  logic         s_sample_tvalid,
  output logic         s_sample_tready,
  input  logic         s_sample_tuser,
  input  logic         s_sample_tlast,

  input  logic [15:0]  s_prevline_tdata,
  input  logic         s_prevline_tvalid,
  output logic         s_prevline_tready,
  input  logic         s_prevline_tuser,

  output logic [23:0]  m_index_tdata,
  output logic         m_index_tvalid,
  input  logic         m_index_tready,
  output logic         m_index_tuser,
  output logic         m_index_tlast,

  input  logic [31:0]  s_count_tdata,
  input  logic         s_count_tvalid,
  output logic         s_count_tready,

  output logic [15:0]  m_recon_tdata,
  output logic         m_recon_tvalid,
  input  logic         m_recon_tready,
  output logic         m_recon_tuser,

  input  logic [7:0]   s_lite_awaddr,
  input  logic         s_lite_awvalid,
  output logic         s_lite_awready,
  input  logic [31:0]  s_lite_wdata,
  input  logic [3:0]   s_lite_wstrb,
  input  logic         s_lite_wvalid,
  output logic         s_lite_wready,
  output logic [1:0]   s_lite_bresp,
  output logic         s_lite_bvalid,
  input  logic         s_lite_bready,
  input  logic [7:0]   s_lite_araddr,
  input  logic         s_lite_arvalid,
  output logic         s_lite_arready,
  output logic [31:0]  s_lite_rdata,
  output logic [1:0]   s_lite_rresp,
  output logic         s_lite_rvalid,
  input  logic         s_lite_rready,

  input  logic [127:0] bypass_in_data,
  input  logic         bypass_in_valid,
  output logic [127:0] bypass_out_data,
  output logic         bypass_out_valid
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic lite_domain_rst_n;
  logic bypass_domain_rst_n;

  pqr_reset_sync u_rst_core (.clk(clk), .reset_n_in(rst_n), .test_mode(test_mode), .reset_n_out(core_rst_n));
  pqr_reset_sync u_rst_lite (.clk(lite_clk), .reset_n_in(lite_rst_n), .test_mode(test_mode), .reset_n_out(lite_domain_rst_n));
  pqr_reset_sync u_rst_bypass (.clk(bypass_clk), .reset_n_in(bypass_rst_n), .test_mode(test_mode), .reset_n_out(bypass_domain_rst_n));

  // bypass
  pqr_bypass u_bypass (
    .bypass_clk(bypass_clk),
    .bypass_rst_n(bypass_domain_rst_n),
    .bypass_in_data(bypass_in_data),
    .bypass_in_valid(bypass_in_valid),
    .bypass_out_data(bypass_out_data),
    .bypass_out_valid(bypass_out_valid)
  );

  // register file
  logic [7:0]  cfg_ns;
  logic [6:0]  cfg_nz;
  logic [15:0] cfg_ny;
  logic [2:0]  cfg_p;
  logic [3:0]  cfg_omega;
  logic [4:0]  cfg_nu_min;
  logic [4:0]  cfg_nu_max;
  logic [3:0]  cfg_tinc_exp;
  logic [4:0]  cfg_limit;
  logic        cfg_rate_enable;
  logic [11:0] cfg_target;
  logic        apply_pending;
  logic        apply_taken;
  logic        busy;
  logic        closed;
  logic [5:0]  count_missing;
  logic [5:0]  missing_clear;
  logic [15:0] count_drops;
  logic [15:0] sof_errors;
  logic [15:0] frames;
  logic [29:0] limits;

  pqr_regfile #(.P_MAX(P_MAX)) u_regfile (
    .lite_clk(lite_clk),
    .lite_rst_n(lite_domain_rst_n),
    .s_lite_awaddr(s_lite_awaddr),
    .s_lite_awvalid(s_lite_awvalid),
    .s_lite_awready(s_lite_awready),
    .s_lite_wdata(s_lite_wdata),
    .s_lite_wstrb(s_lite_wstrb),
    .s_lite_wvalid(s_lite_wvalid),
    .s_lite_wready(s_lite_wready),
    .s_lite_bresp(s_lite_bresp),
    .s_lite_bvalid(s_lite_bvalid),
    .s_lite_bready(s_lite_bready),
    .s_lite_araddr(s_lite_araddr),
    .s_lite_arvalid(s_lite_arvalid),
    .s_lite_arready(s_lite_arready),
    .s_lite_rdata(s_lite_rdata),
    .s_lite_rresp(s_lite_rresp),
    .s_lite_rvalid(s_lite_rvalid),
    .s_lite_rready(s_lite_rready),
    .cfg_ns(cfg_ns),
    .cfg_nz(cfg_nz),
    .cfg_ny(cfg_ny),
    .cfg_p(cfg_p),
    .cfg_omega(cfg_omega),
    .cfg_nu_min(cfg_nu_min),
    .cfg_nu_max(cfg_nu_max),
    .cfg_tinc_exp(cfg_tinc_exp),
    .cfg_limit(cfg_limit),
    .cfg_rate_enable(cfg_rate_enable),
    .cfg_target(cfg_target),
    .apply_pending(apply_pending),
    .apply_taken(apply_taken),
    .busy(busy),
    .closed(closed),
    .count_missing(count_missing),
    .missing_clear(missing_clear),
    .count_drops(count_drops),
    .sof_errors(sof_errors),
    .frames(frames),
    .limits(limits)
  );

  // entry and outputs
  logic [7:0]  shadow_ns;
  logic [6:0]  shadow_nz;
  logic [3:0]  shadow_omega;
  logic [4:0]  shadow_nu_min;
  logic [4:0]  shadow_limit;
  logic        shadow_rate_enable;
  logic [11:0] shadow_target;
  logic        frame_start;
  logic        take_valid;
  logic [2:0]  take_stripe;
  logic [29:0] limit;
  logic [5:0]  limit_ready;

  logic                     advance;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     e1_valid;
  logic [SAMPLE_WIDTH-1:0]  e1_sample;
  logic [SAMPLE_WIDTH-1:0]  e1_beat;
  logic                     e1_beat_taken;
  logic [ADDRESS_WIDTH-1:0] e1_address;
  logic                     e1_first_line;
  logic                     e1_first_column;
  logic                     e1_last_column;
  logic                     e1_first_pixel;
  logic [P_MAX-1:0]         e1_central_active;
  logic [LIMIT_WIDTH-1:0]   e1_limit;
  logic                     e1_rho_up;
  logic [3:0]               e1_tags;

  logic                     l7_valid;
  logic [SAMPLE_WIDTH-1:0]  l7_recon;
  logic [INDEX_WIDTH-1:0]   l7_index;
  logic [LIMIT_WIDTH-1:0]   l7_limit;
  logic                     l7_first_pixel;
  logic [3:0]               l7_tags;
  logic                     u3_valid;
  logic [ADDRESS_WIDTH-1:0] l7_address;
  logic [2:0]               l7_stripe;
  logic [6:0]               l7_band;

  pqr_core #(.P_MAX(P_MAX)) u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_sample_tdata(s_sample_tdata),
    .s_sample_tvalid(s_sample_tvalid),
    .s_sample_tready(s_sample_tready),
    .s_sample_tuser(s_sample_tuser),
    .s_sample_tlast(s_sample_tlast),
    .s_prevline_tdata(s_prevline_tdata),
    .s_prevline_tvalid(s_prevline_tvalid),
    .s_prevline_tready(s_prevline_tready),
    .s_prevline_tuser(s_prevline_tuser),
    .m_index_tdata(m_index_tdata),
    .m_index_tvalid(m_index_tvalid),
    .m_index_tready(m_index_tready),
    .m_index_tuser(m_index_tuser),
    .m_index_tlast(m_index_tlast),
    .m_recon_tdata(m_recon_tdata),
    .m_recon_tvalid(m_recon_tvalid),
    .m_recon_tready(m_recon_tready),
    .m_recon_tuser(m_recon_tuser),
    .cfg_ns(cfg_ns),
    .cfg_nz(cfg_nz),
    .cfg_ny(cfg_ny),
    .cfg_p(cfg_p),
    .cfg_omega(cfg_omega),
    .cfg_nu_min(cfg_nu_min),
    .cfg_nu_max(cfg_nu_max),
    .cfg_tinc_exp(cfg_tinc_exp),
    .cfg_limit(cfg_limit),
    .cfg_rate_enable(cfg_rate_enable),
    .cfg_target(cfg_target),
    .apply_pending(apply_pending),
    .apply_taken(apply_taken),
    .busy(busy),
    .closed(closed),
    .sof_errors(sof_errors),
    .frames(frames),
    .limits(limits),
    .shadow_ns(shadow_ns),
    .shadow_nz(shadow_nz),
    .shadow_omega(shadow_omega),
    .shadow_nu_min(shadow_nu_min),
    .shadow_limit(shadow_limit),
    .shadow_rate_enable(shadow_rate_enable),
    .shadow_target(shadow_target),
    .frame_start(frame_start),
    .take_valid(take_valid),
    .take_stripe(take_stripe),
    .limit(limit),
    .limit_ready(limit_ready),
    .advance(advance),
    .read_address(read_address),
    .e1_valid(e1_valid),
    .e1_sample(e1_sample),
    .e1_beat(e1_beat),
    .e1_beat_taken(e1_beat_taken),
    .e1_address(e1_address),
    .e1_first_line(e1_first_line),
    .e1_first_column(e1_first_column),
    .e1_last_column(e1_last_column),
    .e1_first_pixel(e1_first_pixel),
    .e1_central_active(e1_central_active),
    .e1_limit(e1_limit),
    .e1_rho_up(e1_rho_up),
    .e1_tags(e1_tags),
    .l7_valid(l7_valid),
    .l7_recon(l7_recon),
    .l7_index(l7_index),
    .l7_limit(l7_limit),
    .l7_tags(l7_tags),
    .u3_valid(u3_valid),
    .l7_address(l7_address),
    .l7_stripe(l7_stripe),
    .l7_band(l7_band)
  );

  // neighbourhood
  logic [SIGMA_WIDTH-1:0] s2_sigma;
  logic [DIFF_WIDTH-1:0]  s2_north_difference;
  logic [DIFF_WIDTH-1:0]  s2_west_difference;
  logic [DIFF_WIDTH-1:0]  s2_northwest_difference;

  pqr_neighbourhood u_neighbourhood (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .read_address(read_address),
    .e1_valid(e1_valid),
    .e1_beat(e1_beat),
    .e1_beat_taken(e1_beat_taken),
    .e1_address(e1_address),
    .e1_first_line(e1_first_line),
    .e1_first_column(e1_first_column),
    .e1_last_column(e1_last_column),
    .l7_valid(l7_valid),
    .l7_address(l7_address),
    .l7_recon(l7_recon),
    .s2_sigma(s2_sigma),
    .s2_north_difference(s2_north_difference),
    .s2_west_difference(s2_west_difference),
    .s2_northwest_difference(s2_northwest_difference)
  );

  // predictor
  logic                        l3_valid;
  logic [STILDE_WIDTH-1:0]     l3_stilde;
  logic [LIMIT_WIDTH-1:0]      l3_quant_limit;
  logic                        l4_valid;
  logic [RECIPROCAL_DIGITS-1:0] l4_reciprocal_negative;
  logic [RECIPROCAL_DIGITS-1:0] l4_reciprocal_one;
  logic [RECIPROCAL_DIGITS-1:0] l4_reciprocal_two;
  logic                        l5_valid;
  logic                        l6_valid;
  logic [DIVIDEND_WIDTH-1:0]   l6_quotient;
  logic                        l6_negative;

  pqr_predictor #(.P_MAX(P_MAX)) u_predictor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .read_address(read_address),
    .cfg_omega(shadow_omega),
    .cfg_nu_min(shadow_nu_min),
    .e1_valid(e1_valid),
    .e1_sample(e1_sample),
    .e1_first_pixel(e1_first_pixel),
    .e1_central_active(e1_central_active),
    .e1_limit(e1_limit),
    .e1_rho_up(e1_rho_up),
    .e1_tags(e1_tags),
    .s2_sigma(s2_sigma),
    .s2_north_difference(s2_north_difference),
    .s2_west_difference(s2_west_difference),
    .s2_northwest_difference(s2_northwest_difference),
    .l7_address(l7_address),
    .l3_valid(l3_valid),
    .l3_stilde(l3_stilde),
    .l3_quant_limit(l3_quant_limit),
    .l4_valid(l4_valid),
    .l4_reciprocal_negative(l4_reciprocal_negative),
    .l4_reciprocal_one(l4_reciprocal_one),
    .l4_reciprocal_two(l4_reciprocal_two),
    .l5_valid(l5_valid),
    .l6_valid(l6_valid),
    .l6_quotient(l6_quotient),
    .l6_negative(l6_negative),
    .l7_valid(l7_valid),
    .l7_recon(l7_recon),
    .l7_limit(l7_limit),
    .l7_first_pixel(l7_first_pixel),
    .l7_tags(l7_tags),
    .u3_valid(u3_valid)
  );

  // mapper
  pqr_mapper u_mapper (
    .clk(clk),
    .scan_en(scan_en),
    .advance(advance),
    .l3_valid(l3_valid),
    .l3_stilde(l3_stilde),
    .l3_quant_limit(l3_quant_limit),
    .l4_valid(l4_valid),
    .l4_reciprocal_negative(l4_reciprocal_negative),
    .l4_reciprocal_one(l4_reciprocal_one),
    .l4_reciprocal_two(l4_reciprocal_two),
    .l5_valid(l5_valid),
    .l6_valid(l6_valid),
    .l6_quotient(l6_quotient),
    .l6_negative(l6_negative),
    .l7_index(l7_index)
  );

  // rate estimate and control
  logic        close_valid;
  logic [2:0]  close_stripe;
  logic [23:0] close_estimate;

  pqr_rate_estimate u_rate_estimate (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(l7_valid),
    .in_stripe(l7_stripe),
    .in_band(l7_band),
    .in_first(l7_first_pixel),
    .in_stripe_start(l7_tags[0]),
    .in_close(l7_tags[1]),
    .in_index(l7_index),
    .close_valid(close_valid),
    .close_stripe(close_stripe),
    .close_estimate(close_estimate)
  );

  pqr_rate_control u_rate_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .closed(closed),
    .cfg_ns(shadow_ns),
    .cfg_nz(shadow_nz),
    .cfg_limit(shadow_limit),
    .cfg_rate_enable(shadow_rate_enable),
    .cfg_target(shadow_target),
    .close_valid(close_valid),
    .close_stripe(close_stripe),
    .close_estimate(close_estimate),
    .take_valid(take_valid),
    .take_stripe(take_stripe),
    .limit(limit),
    .limit_ready(limit_ready),
    .s_count_tdata(s_count_tdata),
    .s_count_tvalid(s_count_tvalid),
    .s_count_tready(s_count_tready),
    .missing_clear(missing_clear),
    .count_drops(count_drops),
    .count_missing(count_missing)
  );

endmodule
