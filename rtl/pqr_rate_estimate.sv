// Code-length estimate for the rate controller.
// Each slot reads its (stripe, band) statistics from RATE at R0, finds the code
// parameter k from the captured word at R2, and at R3 writes the updated
// statistics back and forms its length. At R4 the length is added to the
// stripe's line accumulator. The close sample's length completes E(y), which
// leaves on close_estimate while the accumulator starts over with the last K
// samples of the line.
module pqr_rate_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [2:0]  in_stripe,
  input  logic [6:0]  in_band,
  input  logic        in_first,
  input  logic        in_stripe_start,
  input  logic        in_close,
  input  logic [15:0] in_index,
  output logic        close_valid,
  output logic [2:0]  close_stripe,
  output logic [23:0] close_estimate
);

  localparam int STRIPES = 6;
  localparam int SUM_WIDTH = 19;

  localparam logic [22:0] INITIAL_ACCUMULATOR = 23'd23;
  localparam logic [5:0]  INITIAL_COUNTER     = 6'd2;
  localparam logic [5:0]  COUNTER_LIMIT       = 6'd63;
  localparam logic [5:0]  FIRST_LENGTH        = 6'd16;
  localparam logic [5:0]  MAX_LENGTH          = 6'd34;

  // Per-slot fields carried down the pipeline
  typedef struct packed {
    logic [8:0]  address;
    logic [2:0]  stripe;
    logic        first;
    logic        stripe_start;
    logic        close;
    logic [15:0] index;
  } slot_t;

  slot_t in_slot;
  slot_t r1_slot;
  slot_t r2_slot;
  slot_t r3_slot;
  logic  r1_valid;
  logic  r2_valid;
  logic  r3_valid;
  logic  r4_valid;

  assign in_slot = '{
    address:      {in_band, 2'b00} + {1'b0, in_band, 1'b0} + {6'b0, in_stripe},
    stripe:       in_stripe,
    first:        in_first,
    stripe_start: in_stripe_start,
    close:        in_close,
    index:        in_index
  };

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= in_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  // R1 and R2 slot registers
  logic r1_clk;
  logic r2_clk;

  pqr_clock_gate u_gate_r1 (.clk(clk), .enable(advance && in_valid), .scan_en(scan_en), .gated_clk(r1_clk));
  pqr_clock_gate u_gate_r2 (.clk(clk), .enable(advance && r1_valid), .scan_en(scan_en), .gated_clk(r2_clk));

  always_ff @(posedge r1_clk) r1_slot <= in_slot;
  always_ff @(posedge r2_clk) r2_slot <= r1_slot;

  // RATE memory
  logic [31:0] rate_read;
  logic [31:0] rate_write;
  logic        rate_write_enable;

  pqr_sram u_mem_rate (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .read_address  (in_slot.address),
    .read_data     (rate_read),
    .write_enable  (rate_write_enable),
    .write_address (r3_slot.address),
    .write_data    (rate_write)
  );

  // Code parameter at R2
  // The test G * 2^(j+1) <= A + floor(49 G / 128) passes for j = 1..k and
  // fails above, so the passes form a thermometer code and k is its length.
  // The j = 0 test is not needed because k is 0 whether it passes or not.
  // We make each test as A >= G * 2^(j+1) - c, with c = floor(49 G / 128),
  // whose bound depends on G alone, so no carry chain through A lies on the
  // path from the RATE read. The bound is never negative since c < 4 G.
  // From j = 4 on c (at most 24) is below 2^(j+1), so a nonzero c takes one
  // from G and leaves 2^(j+1) - c in the low bits.
  logic [22:0]       accumulator;
  logic [5:0]        counter;
  logic [11:0]       counter_times_49;
  logic [4:0]        offset;
  logic [5:0]        counter_less;
  logic [4:0]        offset_negated;
  logic [14:1][22:0] bound;
  logic [14:1]       fits;
  logic [3:0]        k;

  assign accumulator      = rate_read[22:0];
  assign counter          = rate_read[28:23];
  assign counter_times_49 = {counter, 5'b0} + {1'b0, counter, 4'b0} + {6'b0, counter};
  assign offset           = counter_times_49[11:7];
  assign counter_less     = counter - 6'(offset != '0);
  assign offset_negated   = 5'd0 - offset;

  always_comb begin
    for (int j = 1; j <= 3; j++) bound[j] = (23'(counter) << (j + 1)) - 23'(offset);
    for (int j = 4; j <= 14; j++) begin
      bound[j] = (23'(counter_less) << (j + 1)) | 23'(offset_negated);
      if (offset != '0) bound[j] = bound[j] | ((23'd1 << (j + 1)) - 23'd32);
    end
    for (int j = 1; j <= 14; j++) fits[j] = accumulator >= bound[j];
  end

  assign k[3] = fits[8];
  assign k[2] = (fits[4] && !fits[8]) || fits[12];
  assign k[1] = (fits[2] && !fits[4]) || (fits[6] && !fits[8]) || (fits[10] && !fits[12]) || fits[14];
  assign k[0] = (fits[1] && !fits[2]) || (fits[3] && !fits[4]) || (fits[5] && !fits[6]) || (fits[7] && !fits[8])
             || (fits[9] && !fits[10]) || (fits[11] && !fits[12]) || (fits[13] && !fits[14]);

  // Statistics update at R2
  logic [23:0] accumulator_sum;
  logic [22:0] next_accumulator;
  logic [5:0]  next_counter;

  assign accumulator_sum = {1'b0, accumulator} + {8'b0, r2_slot.index};

  always_comb begin
    if (r2_slot.first) begin
      next_accumulator = INITIAL_ACCUMULATOR;
      next_counter     = INITIAL_COUNTER;
    end else if (counter < COUNTER_LIMIT) begin
      next_accumulator = accumulator_sum[22:0];
      next_counter     = counter + 1'b1;
    end else begin
      next_accumulator = 23'((accumulator_sum + 1'b1) >> 1);
      next_counter     = 6'd32;
    end
  end

  // R3 registers
  logic       r3_clk;
  logic [3:0] r3_k;

  pqr_clock_gate u_gate_r3 (.clk(clk), .enable(advance && r2_valid), .scan_en(scan_en), .gated_clk(r3_clk));

  always_ff @(posedge r3_clk) begin
    r3_slot    <= r2_slot;
    r3_k       <= k;
    rate_write <= {3'b0, next_counter, next_accumulator};
  end

  assign rate_write_enable = advance && r3_valid;

  // Sample length at R3
  logic [15:0] shifted_index;
  logic [16:0] code_length;
  logic [5:0]  length;

  assign shifted_index = r3_slot.index >> r3_k;
  assign code_length   = {1'b0, shifted_index} + 17'(r3_k) + 17'd1;

  always_comb begin
    if (r3_slot.first) length = FIRST_LENGTH;
    else if (code_length > 17'(MAX_LENGTH)) length = MAX_LENGTH;
    else length = code_length[5:0];
  end

  // R4 registers
  logic       r4_clk;
  logic [2:0] r4_stripe;
  logic       r4_stripe_start;
  logic       r4_close;
  logic [5:0] r4_length;

  pqr_clock_gate u_gate_r4 (.clk(clk), .enable(advance && r3_valid), .scan_en(scan_en), .gated_clk(r4_clk));

  always_ff @(posedge r4_clk) begin
    r4_stripe       <= r3_slot.stripe;
    r4_stripe_start <= r3_slot.stripe_start;
    r4_close        <= r3_slot.close;
    r4_length       <= length;
  end

  // Line accumulators
  logic [STRIPES-1:0][SUM_WIDTH-1:0] line_sum;
  logic [SUM_WIDTH-1:0]              line_total;
  logic                              close_event;

  assign line_total  = (r4_stripe_start ? '0 : line_sum[r4_stripe]) + SUM_WIDTH'(r4_length);
  assign close_event = advance && r4_valid && r4_close;

  for (genvar s = 0; s < STRIPES; s++) begin : g_line
    logic                 sum_clk;
    logic [SUM_WIDTH-1:0] sum;

    pqr_clock_gate u_gate_sum (
      .clk       (clk),
      .enable    (advance && r4_valid && r4_stripe == 3'(s)),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= r4_close ? '0 : line_total;
    end

    assign line_sum[s] = sum;
  end

  // Close of E(y)
  // These registers take an enable, not a clock gate: a gated branch reaches
  // its registers later than the rest of the tree, and close_stripe starts
  // the rate controller's bias selection.
  always_ff @(posedge clk) begin
    if (close_event) begin
      close_stripe   <= r4_stripe;
      close_estimate <= 24'(line_total);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) close_valid <= 1'b0;
    else close_valid <= close_event;
  end

endmodule
