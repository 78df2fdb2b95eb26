// Clock roots, dividers and resets

module dpd_clocking (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       test_mode,
  // Shift mode needs no control here, because every flop shifts through its own scan input
  // verilator lint_off UNUSEDSIGNAL
  input  logic       scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       div_sync,
  output logic       core_clk,
  output logic       smp_clk,
  output logic       obs_clk,
  output logic       ring_clk,
  output logic       core_reset,
  output logic       smp_reset,
  output logic       obs_reset,
  output logic       ring_reset,
  output logic       core_reset_ring,
  output logic       ring_reset_core,
  output logic [1:0] phase,
  output logic       phase_known,
  output logic       phase_error
);

  logic div_sync_q;
  logic [1:0] sync_phase;
  logic [1:0] sync_phase_next;
  logic [1:0] phase_step;
  logic [1:0] phase_next;
  logic smp_divider_q;
  logic obs_divider_q;
  logic core_reset_sync;
  logic core_reset_start;

  // Select the scan clock on every root
  dpd_clock_mux u_core_mux (
    .clk0   (clk_core),
    .clk1   (clk_scan),
    .select (test_mode),
    .clk_out(core_clk)
  );

  dpd_clock_mux u_smp_mux (
    .clk0   (smp_divider_q),
    .clk1   (clk_scan),
    .select (test_mode),
    .clk_out(smp_clk)
  );

  dpd_clock_mux u_obs_mux (
    .clk0   (obs_divider_q),
    .clk1   (clk_scan),
    .select (test_mode),
    .clk_out(obs_clk)
  );

  dpd_clock_mux u_ring_mux (
    .clk0   (clk_ring),
    .clk1   (clk_scan),
    .select (test_mode),
    .clk_out(ring_clk)
  );

  // Register the sync pulse beside the dividers
  always_ff @(posedge core_clk) begin
    div_sync_q <= div_sync;
  end

  // Step the phase only in agreement with the sync counter
  assign sync_phase_next = div_sync_q ? 2'd0 : sync_phase + 2'd1;
  assign phase_step = phase + 2'd1;

  always_comb begin
    if (core_reset && div_sync_q) begin
      phase_next = 2'd0;
    end else if (phase_step == sync_phase_next) begin
      phase_next = phase_step;
    end else begin
      phase_next = phase;
    end
  end

  // Run the counters and dividers without reset
  always_ff @(posedge core_clk) begin
    sync_phase <= sync_phase_next;
    phase <= phase_next;
    smp_divider_q <= ~phase_next[0];
    obs_divider_q <= ~phase_next[1];
  end

  // Flag a pulse that disagrees with the running phase
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase_error <= 1'b0;
    end else begin
      phase_error <= div_sync_q && (sync_phase != 2'd3);
    end
  end

  // Clear the known phase as the reset starts, so that a pulse inside the reset still counts
  assign core_reset_start = core_reset_sync && !core_reset;

  always_ff @(posedge core_clk) begin
    if (div_sync_q) begin
      phase_known <= 1'b1;
    end else if (core_reset_start) begin
      phase_known <= 1'b0;
    end
  end

  // Synchronize the core reset
  dpd_sync u_core_reset_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (~rst_core_n),
    .q    (core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_sync;
  end

  // Carry the core reset to the divided clocks
  always_ff @(posedge smp_clk) begin
    smp_reset <= core_reset;
  end

  always_ff @(posedge obs_clk) begin
    obs_reset <= core_reset;
  end

  // Synchronize the ring reset
  dpd_sync u_ring_reset_sync (
    .clk  (ring_clk),
    .reset(1'b0),
    .d    (~rst_ring_n),
    .q    (ring_reset)
  );

  // Cross each reset into the other domain
  dpd_sync u_core_reset_ring_sync (
    .clk  (ring_clk),
    .reset(1'b0),
    .d    (core_reset),
    .q    (core_reset_ring)
  );

  dpd_sync u_ring_reset_core_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (ring_reset),
    .q    (ring_reset_core)
  );

endmodule
