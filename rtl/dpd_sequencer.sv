// Chain sequencer

module dpd_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        enable,
  input  logic [63:0] chain_mask,
  input  logic [31:0] loading,
  input  logic        phase_known,

  output logic        arm,
  output logic [5:0]  arm_chain,
  output logic        arm_bank,
  output logic        proc_bank,
  input  logic        capture_busy,
  input  logic        capture_done,

  output logic        search_start,
  input  logic        search_done,
  input  logic        search_fail,
  input  logic [5:0]  lag0,
  input  logic [15:0] mu0,
  input  logic [5:0]  lag1,
  input  logic [15:0] mu1,

  output logic        terms_start,
  input  logic        terms_done,

  output logic        solve_start,
  output logic [31:0] solve_loading,
  input  logic        solve_done,
  input  logic [3:0]  solve_status,
  input  logic [31:0] solve_residual,
  output logic [5:0]  coef_chain_next,

  output logic        active,
  output logic [5:0]  last_chain,
  output logic        result_valid,
  output logic [7:0]  result_flags,
  output logic [31:0] delay0,
  output logic [31:0] delay1,
  output logic [31:0] residual
);

  typedef enum logic [1:0] {
    PROC_IDLE,
    PROC_SEARCH,
    PROC_TERMS,
    PROC_SOLVE
  } proc_state_t;

  proc_state_t proc_state;

  // ---------------------------------------------------------------
  // Chain choice
  // ---------------------------------------------------------------

  // The chosen chain is the lowest enabled one above the last chosen, else
  // the lowest enabled one. above_last marks the chains above the last
  // chosen, none after reset. The mask is registered in the cycle that finds it
  // nonzero, and the chain is encoded in the next.
  logic        choose_start;
  logic        choose_encode;
  logic [63:0] candidates;
  logic [63:0] above_last;
  logic [63:0] candidates_above;
  logic        ready_wait;
  logic        ready_bank;
  logic [5:0]  ready_chain;
  logic        bank_free;
  logic        disarmed;

  // The bank that is not processed is free unless a capture holds it
  assign bank_free = !arm && !disarmed && !ready_wait;

  assign candidates_above = chain_mask & above_last;
  assign choose_start = enable && phase_known && bank_free && !choose_encode && chain_mask != 64'd0;

  // Gate the choice registers between choices
  logic choice_clk;

  dpd_clock_gate u_choice_gate (
    .clk        (clk),
    .enable     (reset || choose_start || choose_encode),
    .test_enable(scan_en),
    .gated_clk  (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (choose_start) begin
      candidates <= (candidates_above != 64'd0) ? candidates_above : chain_mask;
    end
  end

  logic [5:0] lowest;

  always_comb begin
    lowest = 6'd0;
    for (int chain = 63; chain >= 0; chain--) begin
      if (candidates[chain]) begin
        lowest = 6'(chain);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choose_encode <= 1'b0;
    end else begin
      choose_encode <= choose_start;
    end
  end

  always_ff @(posedge choice_clk) begin
    if (reset) begin
      above_last <= 64'd0;
    end else if (choose_encode && enable) begin
      for (int chain = 0; chain < 64; chain++) begin
        above_last[chain] <= 6'(chain) > lowest;
      end
    end
  end

  // ---------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------

  // A done in the cycle after a disarm still belongs to the capture
  logic capture_taken;
  logic proc_finish;
  logic proc_free;
  logic start_ready;
  logic start_capture;
  logic disarm;

  // A cleared enable drops only a capture that has no half under way
  assign disarm = arm && !enable && !capture_busy && !capture_done;
  assign capture_taken = capture_done && (arm || disarmed);
  assign proc_free = proc_state == PROC_IDLE || proc_finish;
  assign start_ready = proc_free && ready_wait;
  assign start_capture = proc_free && !ready_wait && capture_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      arm <= 1'b0;
      arm_chain <= 6'd0;
      arm_bank <= 1'b0;
      disarmed <= 1'b0;
      ready_wait <= 1'b0;
      ready_bank <= 1'b0;
      ready_chain <= 6'd0;
    end else begin
      disarmed <= disarm;
      if (choose_encode && enable) begin
        arm <= 1'b1;
        arm_chain <= lowest;
        arm_bank <= !proc_bank;
      end else if (capture_taken || disarm) begin
        arm <= 1'b0;
      end
      if (capture_taken && !start_capture) begin
        ready_wait <= 1'b1;
        ready_bank <= arm_bank;
        ready_chain <= arm_chain;
      end else if (start_ready) begin
        ready_wait <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Processing
  // ---------------------------------------------------------------

  logic       finish_fail;

  assign proc_finish = (proc_state == PROC_SEARCH && search_done && search_fail)
                     || (proc_state == PROC_SOLVE && solve_done);
  assign finish_fail = proc_state == PROC_SEARCH;

  always_ff @(posedge clk) begin
    if (reset) begin
      proc_state <= PROC_IDLE;
      proc_bank <= 1'b0;
      coef_chain_next <= 6'd0;
      search_start <= 1'b0;
      terms_start <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      search_start <= start_ready || start_capture;
      terms_start <= proc_state == PROC_SEARCH && search_done && !search_fail;
      solve_start <= proc_state == PROC_TERMS && terms_done;
      if (start_ready) begin
        proc_state <= PROC_SEARCH;
        proc_bank <= ready_bank;
        coef_chain_next <= ready_chain;
      end else if (start_capture) begin
        proc_state <= PROC_SEARCH;
        proc_bank <= arm_bank;
        coef_chain_next <= arm_chain;
      end else if (proc_finish) begin
        proc_state <= PROC_IDLE;
      end else if (proc_state == PROC_SEARCH && search_done) begin
        proc_state <= PROC_TERMS;
      end else if (proc_state == PROC_TERMS && terms_done) begin
        proc_state <= PROC_SOLVE;
      end
    end
  end

  always_ff @(posedge clk) begin
    solve_loading <= loading;
  end

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      active <= arm || ready_wait || proc_state != PROC_IDLE;
      result_valid <= proc_finish;
    end
  end

  // Gate the result registers between chains
  logic result_clk;

  dpd_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (reset || proc_finish),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      last_chain <= 6'd0;
      result_flags <= 8'd0;
      delay0 <= 32'd0;
      delay1 <= 32'd0;
      residual <= 32'd0;
    end else if (proc_finish) begin
      last_chain <= coef_chain_next;
      delay0 <= {{2{lag0[5]}}, lag0, 8'd0, mu0};
      delay1 <= {{2{lag1[5]}}, lag1, 8'd0, mu1};

      // Report no residual for a withheld update
      if (finish_fail) begin
        result_flags <= 8'h10;
        residual <= 32'd0;
      end else begin
        result_flags <= {solve_status[3:1], 5'd0};
        residual <= (solve_status[2:1] != 2'd0) ? 32'd0 : solve_residual;
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // The arm and its chain and bank hold until the capture is done
  logic       arm_kept;
  logic [6:0] arm_seen;
  logic       proc_kept;
  logic       proc_bank_seen;

  always_ff @(posedge clk) begin
    arm_kept <= !reset && arm && !capture_done && enable;
    arm_seen <= {arm_chain, arm_bank};
    proc_kept <= !reset && proc_state != PROC_IDLE && !proc_finish;
    proc_bank_seen <= proc_bank;
    if (!reset) begin
      if (arm_kept) begin
        assert (arm && {arm_chain, arm_bank} == arm_seen);
      end
      if (proc_kept) begin
        assert (proc_bank == proc_bank_seen);
      end

      // Never capture into the bank that is processed
      if (arm && proc_state != PROC_IDLE) begin
        assert (arm_bank != proc_bank);
      end

      // Bit 0 of the solver status is reserved
      if (solve_done) begin
        assert (!solve_status[0]);
      end
    end
  end

endmodule
