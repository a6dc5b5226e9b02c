// AXI4-Lite register file on lite_clk with the staging configuration and status.
// A write is held until both its address and data have arrived and then runs
// in one cycle from the holding registers. The new value is merged byte by byte
// under wstrb and range-checked as a whole before anything changes.
module pqr_regfile #(
  parameter int P_MAX = 3
) (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic [7:0]  s_lite_awaddr,
  input  logic        s_lite_awvalid,
  output logic        s_lite_awready,
  input  logic [31:0] s_lite_wdata,
  input  logic [3:0]  s_lite_wstrb,
  input  logic        s_lite_wvalid,
  output logic        s_lite_wready,
  output logic [1:0]  s_lite_bresp,
  output logic        s_lite_bvalid,
  input  logic        s_lite_bready,
  input  logic [7:0]  s_lite_araddr,
  input  logic        s_lite_arvalid,
  output logic        s_lite_arready,
  output logic [31:0] s_lite_rdata,
  output logic [1:0]  s_lite_rresp,
  output logic        s_lite_rvalid,
  input  logic        s_lite_rready,
  output logic [7:0]  cfg_ns,
  output logic [6:0]  cfg_nz,
  output logic [15:0] cfg_ny,
  output logic [2:0]  cfg_p,
  output logic [3:0]  cfg_omega,
  output logic [4:0]  cfg_nu_min,
  output logic [4:0]  cfg_nu_max,
  output logic [3:0]  cfg_tinc_exp,
  output logic [4:0]  cfg_limit,
  output logic        cfg_rate_enable,
  output logic [11:0] cfg_target,
  output logic        apply_pending,
  input  logic        apply_taken,
  input  logic        busy,
  input  logic        closed,
  input  logic [5:0]  count_missing,
  output logic [5:0]  missing_clear,
  input  logic [15:0] count_drops,
  input  logic [15:0] sof_errors,
  input  logic [15:0] frames,
  input  logic [29:0] limits
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses
  localparam logic [5:0] CTRL        = 6'h00;
  localparam logic [5:0] GEOMETRY    = 6'h01;
  localparam logic [5:0] LINES       = 6'h02;
  localparam logic [5:0] PREDICTOR   = 6'h03;
  localparam logic [5:0] LIMIT       = 6'h04;
  localparam logic [5:0] TARGET      = 6'h05;
  localparam logic [5:0] STATUS      = 6'h08;
  localparam logic [5:0] COUNT_DROPS = 6'h09;
  localparam logic [5:0] SOF_ERRORS  = 6'h0A;
  localparam logic [5:0] FRAMES      = 6'h0B;
  localparam logic [5:0] LIMITS      = 6'h0C;
  localparam logic [5:0] ID          = 6'h0F;

  localparam logic [31:0] ID_VALUE = 32'h5051_5201;

  logic apply_waiting;

  function automatic logic [31:0] register_value(logic [5:0] word);
    case (word)
      CTRL:        register_value = {31'b0, apply_pending | apply_waiting};
      GEOMETRY:    register_value = {17'b0, cfg_nz, cfg_ns};
      LINES:       register_value = {16'b0, cfg_ny};
      PREDICTOR:   register_value = {4'b0, cfg_tinc_exp, 3'b0, cfg_nu_max, 3'b0, cfg_nu_min,
                                     cfg_omega, 1'b0, cfg_p};
      LIMIT:       register_value = {23'b0, cfg_rate_enable, 3'b0, cfg_limit};
      TARGET:      register_value = {20'b0, cfg_target};
      STATUS:      register_value = {18'b0, count_missing, 5'b0, closed, apply_pending | apply_waiting, busy};
      COUNT_DROPS: register_value = {16'b0, count_drops};
      SOF_ERRORS:  register_value = {16'b0, sof_errors};
      FRAMES:      register_value = {16'b0, frames};
      LIMITS:      register_value = {2'b0, limits};
      ID:          register_value = ID_VALUE;
      default:     register_value = '0;
    endcase
  endfunction

  // Staging registers alone, for the write merge. Status and counters are
  // read-only or written one to clear, so a write never merges their value,
  // and the range check stays clear of the core's flops.
  function automatic logic [31:0] staging_value(logic [5:0] word);
    case (word)
      GEOMETRY:  staging_value = {17'b0, cfg_nz, cfg_ns};
      LINES:     staging_value = {16'b0, cfg_ny};
      PREDICTOR: staging_value = {4'b0, cfg_tinc_exp, 3'b0, cfg_nu_max, 3'b0, cfg_nu_min,
                                  cfg_omega, 1'b0, cfg_p};
      LIMIT:     staging_value = {23'b0, cfg_rate_enable, 3'b0, cfg_limit};
      TARGET:    staging_value = {20'b0, cfg_target};
      default:   staging_value = '0;
    endcase
  endfunction

  function automatic logic mapped(logic [5:0] word);
    case (word)
      CTRL, GEOMETRY, LINES, PREDICTOR, LIMIT, TARGET,
      STATUS, COUNT_DROPS, SOF_ERRORS, FRAMES, LIMITS, ID: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  // Write address and data holding
  logic        aw_held;
  logic        w_held;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_taken;
  logic        w_taken;
  logic        write_go;

  assign aw_taken = s_lite_awvalid && s_lite_awready;
  assign w_taken  = s_lite_wvalid && s_lite_wready;
  assign write_go = aw_held && w_held;

  always_ff @(posedge lite_clk) begin
    if (aw_taken) write_word <= s_lite_awaddr[7:2];
    if (w_taken) begin
      write_data   <= s_lite_wdata;
      write_strobe <= s_lite_wstrb;
    end
  end

  // Handshake state
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic rvalid_next;

  always_comb begin
    aw_held_next = (aw_held || aw_taken) && !write_go;
    w_held_next  = (w_held || w_taken) && !write_go;
    bvalid_next  = write_go || (s_lite_bvalid && !s_lite_bready);
    rvalid_next  = (s_lite_arvalid && s_lite_arready) || (s_lite_rvalid && !s_lite_rready);
  end

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_lite_awready <= 1'b0;
      s_lite_wready  <= 1'b0;
      s_lite_bvalid  <= 1'b0;
      s_lite_arready <= 1'b0;
      s_lite_rvalid  <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_lite_awready <= !aw_held_next && !bvalid_next;
      s_lite_wready  <= !w_held_next && !bvalid_next;
      s_lite_bvalid  <= bvalid_next;
      s_lite_arready <= !rvalid_next;
      s_lite_rvalid  <= rvalid_next;
    end
  end

  // Merge under wstrb and check the ranges
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic        in_range;
  logic        write_error;
  logic        write_ok;

  assign old_value = staging_value(write_word);

  always_comb begin
    for (int i = 0; i < 4; i++)
      new_value[8*i +: 8] = write_strobe[i] ? write_data[8*i +: 8] : old_value[8*i +: 8];
  end

  always_comb begin
    case (write_word)
      GEOMETRY:  in_range = new_value[7:0] >= 8'd8 && new_value[7:0] <= 8'd160
                         && new_value[14:8] >= 7'd4 && new_value[14:8] <= 7'd80;
      LINES:     in_range = new_value[15:0] != 16'd0;
      PREDICTOR: in_range = new_value[2:0] <= 3'(P_MAX)
                         && new_value[7:4] >= 4'd4
                         && $signed(new_value[12:8]) >= -5'sd6
                         && $signed(new_value[12:8]) <= 5'sd9
                         && $signed(new_value[20:16]) >= $signed(new_value[12:8])
                         && $signed(new_value[20:16]) <= 5'sd9
                         && new_value[27:24] >= 4'd4 && new_value[27:24] <= 4'd11;
      LIMIT:     in_range = new_value[4:0] <= 5'd16;
      default:   in_range = 1'b1;
    endcase
  end

  assign write_error = !mapped(write_word) || !in_range;
  assign write_ok    = write_go && !write_error;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) s_lite_bresp <= OKAY;
    else if (write_go) s_lite_bresp <= write_error ? SLVERR : OKAY;
  end

  // Staging registers
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      cfg_ns          <= 8'd160;
      cfg_nz          <= 7'd80;
      cfg_ny          <= 16'd1;
      cfg_p           <= 3'(P_MAX);
      cfg_omega       <= 4'd13;
      cfg_nu_min      <= 5'b11111;
      cfg_nu_max      <= 5'd3;
      cfg_tinc_exp    <= 4'd6;
      cfg_limit       <= 5'd0;
      cfg_rate_enable <= 1'b0;
      cfg_target      <= 12'h080;
    end else if (write_ok) begin
      case (write_word)
        GEOMETRY: begin
          cfg_ns <= new_value[7:0];
          cfg_nz <= new_value[14:8];
        end
        LINES: cfg_ny <= new_value[15:0];
        PREDICTOR: begin
          cfg_p        <= new_value[2:0];
          cfg_omega    <= new_value[7:4];
          cfg_nu_min   <= new_value[12:8];
          cfg_nu_max   <= new_value[20:16];
          cfg_tinc_exp <= new_value[27:24];
        end
        LIMIT: begin
          cfg_limit       <= new_value[4:0];
          cfg_rate_enable <= new_value[8];
        end
        TARGET: cfg_target <= new_value[11:0];
        default: ;
      endcase
    end
  end

  // Apply request
  // A request written while the core still holds apply_taken from the previous
  // one waits, because raising apply_pending then would be cleared at once.
  logic apply_write;

  assign apply_write = write_go && write_word == CTRL && write_strobe[0] && write_data[0];

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      apply_pending <= 1'b0;
      apply_waiting <= 1'b0;
    end else if (apply_pending) begin
      apply_pending <= !apply_taken;
    end else if (apply_taken) begin
      apply_waiting <= apply_waiting || apply_write;
    end else begin
      apply_pending <= apply_waiting || apply_write;
      apply_waiting <= 1'b0;
    end
  end

  // Write-1-to-clear of COUNT_MISSING
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) missing_clear <= '0;
    else if (write_go && write_word == STATUS && write_strobe[1]) missing_clear <= write_data[13:8];
    else missing_clear <= '0;
  end

  // Read channel
  always_ff @(posedge lite_clk) begin
    if (s_lite_arvalid && s_lite_arready) s_lite_rdata <= register_value(s_lite_araddr[7:2]);
  end

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) s_lite_rresp <= OKAY;
    else if (s_lite_arvalid && s_lite_arready) s_lite_rresp <= mapped(s_lite_araddr[7:2]) ? OKAY : SLVERR;
  end

endmodule
