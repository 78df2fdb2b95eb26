// Delay search on the MAC lanes

module dpd_delay_search #(
  parameter int LANES = dpd_pkg::LANES,
  parameter int MAC_LATENCY = dpd_pkg::MAC_LATENCY
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  search_start,
  output logic                  search_done,
  output logic                  search_fail,
  output logic [5:0]            lag0,
  output logic [15:0]           mu0,
  output logic [5:0]            lag1,
  output logic [15:0]           mu1,

  output logic                  search_ref_rd_en,
  output logic                  search_ref_rd_half,
  output logic [7:0]            search_ref_rd_addr,
  output logic                  search_obs_rd_en,
  output logic [7:0]            search_obs_rd_addr,
  input  logic [63:0]           ref_rd_data,
  input  logic [63:0]           obs_rd_data,

  output logic                  search_active,
  output logic                  search_op_valid,
  output logic                  search_op_clear,
  output logic [LANES*32-1:0]   search_op_a,
  output logic [31:0]           search_op_b,
  input  logic [LANES*40-1:0]   lane_acc_i,
  input  logic [LANES*40-1:0]   lane_acc_q
);

  // Words of reference held behind the newest one
  localparam int EXTRA = LANES / 2;
  localparam int SLOTS = dpd_pkg::SEARCH_ROWS + EXTRA;
  localparam int PASSES = (dpd_pkg::LAG_COUNT + LANES - 1) / LANES;
  localparam int LAG_SLOTS = PASSES * LANES;
  localparam int LAG_LAST = dpd_pkg::LAG_COUNT - 1;
  localparam int ROW_FIRST = dpd_pkg::SEARCH_ROW_FIRST;

  // ---------------------------------------------------------------
  // Read schedule
  // ---------------------------------------------------------------

  // Pass p correlates lags LANES*p - 1 and up. For row m its newest sample is
  // x[2m + 1 - LANES*p], in word m - (LANES*p >> 1), and the first EXTRA
  // slots of a pass only fill the window.
  logic              issue_run;
  logic              issue_half;
  logic [2:0]        issue_pass;
  logic [7:0]        issue_slot;
  logic [5:0]        issue_lag_base;
  logic signed [9:0] issue_word;

  logic              next_run;
  logic              next_half;
  logic [2:0]        next_pass;
  logic [7:0]        next_slot;
  logic [5:0]        next_lag_base;
  logic signed [9:0] next_word;
  logic [7:0]        next_row;

  function automatic logic signed [9:0] first_word(input logic [5:0] lag_base);
    return 10'(ROW_FIRST - EXTRA) - 10'(lag_base >> 1);
  endfunction

  always_comb begin
    next_run = issue_run;
    next_half = issue_half;
    next_pass = issue_pass;
    next_slot = issue_slot;
    next_lag_base = issue_lag_base;
    next_word = issue_word;
    if (search_start) begin
      next_run = 1'b1;
      next_half = 1'b0;
      next_pass = 3'd0;
      next_slot = 8'd0;
      next_lag_base = 6'd0;
      next_word = first_word(6'd0);
    end else if (issue_run) begin
      next_slot = issue_slot + 8'd1;
      next_word = issue_word + 10'sd1;
      if (issue_slot == 8'(SLOTS - 1)) begin
        next_slot = 8'd0;
        next_pass = issue_pass + 3'd1;
        next_lag_base = issue_lag_base + 6'(LANES);
        if (issue_pass == 3'(PASSES - 1)) begin
          next_pass = 3'd0;
          next_lag_base = 6'd0;
          next_half = 1'b1;
          next_run = ~issue_half;
        end
        next_word = first_word(next_lag_base);
      end
    end
  end

  assign next_row = next_slot + 8'(ROW_FIRST - EXTRA);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_run <= 1'b0;
      issue_half <= 1'b0;
      issue_pass <= 3'd0;
      issue_slot <= 8'd0;
      issue_lag_base <= 6'd0;
      issue_word <= 10'sd0;
      search_ref_rd_en <= 1'b0;
      search_obs_rd_en <= 1'b0;
    end else begin
      issue_run <= next_run;
      issue_half <= next_half;
      issue_pass <= next_pass;
      issue_slot <= next_slot;
      issue_lag_base <= next_lag_base;
      issue_word <= next_word;
      search_ref_rd_en <= next_run && !next_word[9];
      search_obs_rd_en <= next_run && next_slot >= 8'(EXTRA) && !next_row[0];
    end
  end

  always_ff @(posedge clk) begin
    search_ref_rd_half <= next_half;
    search_ref_rd_addr <= next_word[7:0];
    search_obs_rd_addr <= {next_half, next_row[7:1]};
  end

  // Slot flags, carried to the cycle that holds the read data
  logic [1:0] slot_valid;
  logic [1:0] slot_zero;
  logic [1:0] slot_row;
  logic [1:0] slot_first;
  logic [1:0] slot_last;
  logic [1:0] slot_even;
  logic [1:0] slot_odd_newest;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= {slot_valid[0], issue_run};
    end
  end

  always_ff @(posedge clk) begin
    slot_zero   <= {slot_zero[0], issue_word[9]};
    slot_row    <= {slot_row[0], issue_slot >= 8'(EXTRA)};
    slot_first  <= {slot_first[0], issue_slot == 8'(EXTRA)};
    slot_last   <= {slot_last[0], issue_slot == 8'(SLOTS - 1)};
    slot_even   <= {slot_even[0], issue_slot[0] == 1'(EXTRA)};
    slot_odd_newest <= {slot_odd_newest[0], !issue_lag_base[0]};
  end

  // Gate the datapath outside a search
  logic gated_clk;

  dpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (search_active),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // ---------------------------------------------------------------
  // Lane operands
  // ---------------------------------------------------------------

  // Register the read data with nothing in front of it
  logic [63:0] ref_word;
  logic [63:0] obs_word;

  always_ff @(posedge gated_clk) begin
    ref_word <= ref_rd_data;
    obs_word <= obs_rd_data;
  end

  // Slide the window with the newest word on top. A word before the half
  // reads as zero.
  logic [63:0]                 newest;
  logic [64*EXTRA-1:0]         window;
  logic [64*(EXTRA+1)-1:0]     samples;
  logic [31:0]                 obs_odd;

  assign newest = slot_zero[1] ? 64'd0 : ref_word;
  assign samples = {newest, window};

  always_ff @(posedge gated_clk) begin
    if (slot_valid[1]) begin
      window <= samples[64*(EXTRA+1)-1:64];
    end
  end

  // Lane l takes sample 2m + 1 - LANES*p - l
  always_ff @(posedge gated_clk) begin
    if (slot_valid[1] && slot_row[1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_odd_newest[1]) begin
          search_op_a[32*lane +: 32] <= samples[32*(2*EXTRA+1-lane) +: 32];
        end else begin
          search_op_a[32*lane +: 32] <= samples[32*(2*EXTRA-lane) +: 32];
        end
      end
      if (slot_even[1]) begin
        search_op_b <= obs_word[31:0];
        obs_odd <= obs_word[63:32];
      end else begin
        search_op_b <= obs_odd;
      end
    end
  end

  logic op_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_op_valid <= 1'b0;
      search_op_clear <= 1'b0;
      op_last <= 1'b0;
    end else begin
      search_op_valid <= slot_valid[1] && slot_row[1];
      search_op_clear <= slot_valid[1] && slot_first[1];
      op_last <= slot_valid[1] && slot_last[1];
    end
  end

  // ---------------------------------------------------------------
  // Correlation power
  // ---------------------------------------------------------------

  // The sums are final MAC_LATENCY cycles after the last op of a pass
  logic [MAC_LATENCY-1:0] sum_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_ready <= '0;
    end else begin
      sum_ready <= {sum_ready[MAC_LATENCY-2:0], op_last};
    end
  end

  // Keep c = C >> 16 of every lane
  logic signed [23:0] c_i [LANES];
  logic signed [23:0] c_q [LANES];

  always_ff @(posedge gated_clk) begin
    if (sum_ready[MAC_LATENCY-1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        c_i[lane] <= lane_acc_i[40*lane+16 +: 24];
        c_q[lane] <= lane_acc_q[40*lane+16 +: 24];
      end
    end
  end

  // Walk through I then Q of each lane
  logic       walk_run;
  logic [2:0] walk_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_run <= 1'b0;
      walk_index <= 3'd0;
    end else if (sum_ready[MAC_LATENCY-1]) begin
      walk_run <= 1'b1;
      walk_index <= 3'd0;
    end else if (walk_run) begin
      walk_index <= walk_index + 3'd1;
      if (walk_index == 3'(2 * LANES - 1)) begin
        walk_run <= 1'b0;
      end
    end
  end

  logic signed [23:0] part_value;
  logic [2:0]         part_valid;
  logic [2:0]         part_is_q;

  always_ff @(posedge gated_clk) begin
    if (walk_index[0]) begin
      part_value <= c_q[walk_index[2:1]];
    end else begin
      part_value <= c_i[walk_index[2:1]];
    end
    part_is_q <= {part_is_q[1:0], walk_index[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 3'd0;
    end else begin
      part_valid <= {part_valid[1:0], walk_run};
    end
  end

  // Square in 12-bit pieces: c = s * 4096 + u
  logic signed [11:0] part_high;
  logic [11:0]        part_low;
  logic [23:0]        square_high;
  logic signed [24:0] square_cross;
  logic [23:0]        square_low;
  logic [47:0]        square;
  logic [47:0]        power;
  logic               power_valid;

  assign part_high = part_value[23:12];
  assign part_low = part_value[11:0];

  always_ff @(posedge gated_clk) begin
    square_high  <= 24'(25'(part_high) * 25'(part_high));
    square_cross <= 25'(part_high) * $signed({1'b0, part_low});
    square_low   <= 24'(part_low) * 24'(part_low);
  end

  always_ff @(posedge gated_clk) begin
    square <= {square_high, square_low} + 48'($signed({square_cross, 13'd0}));
  end

  // Add the Q square to the I square in place. The tracker reads the power
  // in the cycle that the next I square overwrites it.
  always_ff @(posedge gated_clk) begin
    if (part_valid[2]) begin
      if (part_is_q[2]) begin
        power <= power + square;
      end else begin
        power <= square;
      end
    end
  end

  // Lag of each power, counted from lag -1 in every half
  logic [4:0] power_index;
  logic [4:0] power_lag;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
      power_index <= 5'd0;
    end else begin
      power_valid <= part_valid[2] && part_is_q[2];
      if (search_start) begin
        power_index <= 5'd0;
      end else if (part_valid[2] && part_is_q[2]) begin
        power_index <= (power_index == 5'(LAG_SLOTS - 1)) ? 5'd0 : power_index + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (part_valid[2] && part_is_q[2]) begin
      power_lag <= power_index;
    end
  end

  // ---------------------------------------------------------------
  // Peak and fraction
  // ---------------------------------------------------------------

  // Track the first largest power with its neighbours as the lags go by
  logic [47:0] peak;
  logic [47:0] peak_below;
  logic [47:0] peak_above;
  logic [47:0] previous;
  logic [4:0]  peak_lag;
  logic        need_above;
  logic        track_done;

  always_ff @(posedge gated_clk) begin
    if (power_valid && power_lag <= 5'(LAG_LAST)) begin
      previous <= power;
      if (power_lag == 5'd0) begin
        peak <= power;
        peak_lag <= 5'd0;
        need_above <= 1'b1;
      end else if (power > peak) begin
        peak <= power;
        peak_lag <= power_lag;
        peak_below <= previous;
        need_above <= 1'b1;
      end else if (need_above) begin
        peak_above <= power;
        need_above <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      track_done <= 1'b0;
    end else begin
      track_done <= power_valid && power_lag == 5'(LAG_LAST);
    end
  end

  // den = 2 P(L0) - P(L0-1) - P(L0+1) and num = P(L0+1) - P(L0-1)
  logic              step1_valid;
  logic              step2_valid;
  logic signed [49:0] den_partial;
  logic signed [48:0] num_up;
  logic [47:0]       num_down;
  logic [48:0]       den;
  logic [47:0]       num_magnitude;
  logic              num_negative;
  logic              edge_fail;
  logic signed [5:0] peak_lag_signed;

  always_ff @(posedge gated_clk) begin
    if (track_done) begin
      den_partial <= $signed({1'b0, peak, 1'b0}) - $signed({2'b00, peak_below});
      num_up <= $signed({1'b0, peak_above}) - $signed({1'b0, peak_below});
      num_down <= peak_below - peak_above;
      edge_fail <= peak_lag == 5'd0 || peak_lag == 5'(LAG_LAST);
      peak_lag_signed <= 6'(peak_lag) - 6'sd1;
    end
    if (step1_valid) begin
      den <= 49'(den_partial - $signed({2'b00, peak_above}));
      num_negative <= num_up[48];
      num_magnitude <= num_up[48] ? num_down : num_up[47:0];
    end
  end

  // Restoring division q = |num| * 2^15 / den, one quotient bit every two
  // cycles. It runs in non-restoring form, which gives the same quotient
  // bits, with the remainder kept doubled and 2 den as the divisor. The
  // 52-bit add of a step is split at bit 26, the low half in the first
  // cycle and the high half with the registered carry in the second.
  logic        divide_run;
  logic [4:0]  divide_step;
  logic signed [51:0] remainder;
  logic [15:0] quotient;
  logic        den_zero;
  logic        fraction_done;
  logic [51:0] shifted;
  logic [51:0] divisor;
  logic [51:0] divisor_inverted;
  logic [26:0] low_add;
  logic [26:0] low_subtract;
  logic [25:0] high_add;
  logic [25:0] high_subtract;
  logic [26:0] low_sum;
  logic [25:0] low_part;
  logic        low_carry;
  logic [25:0] high_part;

  assign shifted = {remainder[50:0], 1'b0};
  assign divisor = {2'b00, den, 1'b0};
  assign divisor_inverted = ~divisor;

  // Form the add and the subtract side by side and pick one by the
  // remainder sign afterwards, to keep the sign's fan-out off the carry path
  assign low_add = 27'(shifted[25:0]) + 27'(divisor[25:0]);
  assign low_subtract = 27'(shifted[25:0]) + 27'(divisor_inverted[25:0]) + 27'd1;
  assign low_sum = remainder[51] ? low_add : low_subtract;
  assign high_add = shifted[51:26] + divisor[51:26] + 26'(low_carry);
  assign high_subtract = shifted[51:26] + divisor_inverted[51:26] + 26'(low_carry);
  assign high_part = remainder[51] ? high_add : high_subtract;

  always_ff @(posedge gated_clk) begin
    if (step2_valid) begin
      remainder <= $signed({4'd0, num_magnitude});
      den_zero <= den == 49'd0;
    end else if (divide_run && !divide_step[0]) begin
      low_part <= low_sum[25:0];
      low_carry <= low_sum[26];
    end else if (divide_run) begin
      remainder <= {high_part, low_part};
      quotient <= {quotient[14:0], !high_part[25]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step1_valid <= 1'b0;
      step2_valid <= 1'b0;
      divide_run <= 1'b0;
      divide_step <= 5'd0;
      fraction_done <= 1'b0;
    end else begin
      step1_valid <= track_done;
      step2_valid <= step1_valid;
      fraction_done <= divide_run && divide_step == 5'd31;
      if (step2_valid) begin
        divide_run <= 1'b1;
        divide_step <= 5'd0;
      end else if (divide_run) begin
        divide_step <= divide_step + 5'd1;
        if (divide_step == 5'd31) begin
          divide_run <= 1'b0;
        end
      end
    end
  end

  // A negative num with a nonzero q moves the delay into the lag below
  logic        round_down;
  logic        half_fail;
  logic [5:0]  half_lag;
  logic [15:0] half_mu;

  assign round_down = num_negative && quotient != 16'd0;
  assign half_fail = edge_fail || den_zero;
  assign half_lag = (round_down && !half_fail) ? peak_lag_signed - 6'sd1 : peak_lag_signed;
  assign half_mu = half_fail ? 16'd0 : (round_down ? 16'd0 - quotient : quotient);

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------

  logic fraction_half;
  logic fail0;

  always_ff @(posedge gated_clk) begin
    if (fraction_done && !fraction_half) begin
      lag0 <= half_lag;
      mu0 <= half_mu;
      fail0 <= half_fail;
    end
    if (fraction_done && fraction_half) begin
      lag1 <= half_lag;
      mu1 <= half_mu;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_active <= 1'b0;
      search_done <= 1'b0;
      search_fail <= 1'b0;
      fraction_half <= 1'b0;
    end else begin
      search_done <= fraction_done && fraction_half;
      if (search_start) begin
        search_active <= 1'b1;
        fraction_half <= 1'b0;
      end else if (fraction_done) begin
        fraction_half <= 1'b1;
        if (fraction_half) begin
          search_active <= 1'b0;
          search_fail <= fail0 || half_fail;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // The lane sums are taken once per pass, long before the next pass ends
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (search_start) begin
        assert (!search_active);
      end
      if (sum_ready[MAC_LATENCY-1]) begin
        assert (!walk_run && part_valid == 3'd0);
      end
      if (track_done) begin
        assert (!divide_run && !step1_valid && !step2_valid);
      end
    end
  end

endmodule
