// Farrow fractional delay

module dpd_farrow (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_mu,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic [31:0] sample_c,
  input  logic [31:0] sample_d,
  output logic        out_valid,
  output logic [31:0] out_xd
);

  localparam int LATENCY = 10;

  // Stage valids
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // Gate the datapath while no sample is in flight
  logic gated_clk;

  dpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | (|valid[LATENCY-2:0])),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Carry mu to the three Horner steps
  logic [15:0] mu_k1;
  logic [15:0] mu_k2;
  logic [15:0] mu_h1a;
  logic [15:0] mu_h1b;
  logic [15:0] mu_h2a;
  logic [15:0] mu_h2b;

  always_ff @(posedge gated_clk) begin
    mu_k1  <= in_mu;
    mu_k2  <= mu_k1;
    mu_h1a <= mu_k2;
    mu_h1b <= mu_h1a;
    mu_h2a <= mu_h1b;
    mu_h2b <= mu_h2a;
  end

  // Part 0 is Q in bits 15:0, part 1 is I in bits 31:16
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;

    assign a = sample_a[16*part +: 16];
    assign b = sample_b[16*part +: 16];
    assign c = sample_c[16*part +: 16];
    assign d = sample_d[16*part +: 16];

    // Form partial sums of the coefficients
    logic signed [16:0] e1;
    logic signed [16:0] e2;
    logic signed [18:0] e3;
    logic signed [17:0] e4;
    logic signed [17:0] e5;
    logic signed [15:0] b_k1;

    always_ff @(posedge gated_clk) begin
      e1   <= 17'(d) - 17'(a);
      e2   <= 17'(b) - 17'(c);
      e3   <= 19'(a) + 19'(c) - (19'(b) <<< 1);
      e4   <= (18'(c) <<< 1) - 18'(b);
      e5   <= (18'(a) <<< 1) + 18'(d);
      b_k1 <= b;
    end

    // Form k3, k2 and k1, and carry b for k0
    logic signed [18:0] k3;
    logic signed [19:0] k2;
    logic signed [19:0] k1;
    logic signed [15:0] b_k2;

    always_ff @(posedge gated_clk) begin
      k3   <= 19'(e1) + 19'(e2) + (19'(e2) <<< 1);
      k2   <= 20'(e3) + (20'(e3) <<< 1);
      k1   <= 20'(e4) + (20'(e4) <<< 1) - 20'(e5);
      b_k2 <= b_k1;
    end

    // Multiply k3 by both bytes of mu
    logic signed [26:0] h1_high;
    logic signed [26:0] h1_low;
    logic signed [19:0] k2_h1a;
    logic signed [19:0] k1_h1a;
    logic signed [15:0] b_h1a;

    always_ff @(posedge gated_clk) begin
      h1_high <= 27'(k3) * $signed({1'b0, mu_k2[15:8]});
      h1_low  <= 27'(k3) * $signed({1'b0, mu_k2[7:0]});
      k2_h1a  <= k2;
      k1_h1a  <= k1;
      b_h1a   <= b_k2;
    end

    // Add k2 above the product so that one floor shift serves both
    logic signed [36:0] h1_sum;
    logic signed [19:0] t2;
    logic signed [19:0] k1_h1b;
    logic signed [15:0] b_h1b;

    assign h1_sum = (37'(h1_high) <<< 8) + 37'(h1_low) + (37'(k2_h1a) <<< 16);

    always_ff @(posedge gated_clk) begin
      t2     <= 20'(h1_sum >>> 16);
      k1_h1b <= k1_h1a;
      b_h1b  <= b_h1a;
    end

    // Second Horner step
    logic signed [27:0] h2_high;
    logic signed [27:0] h2_low;
    logic signed [19:0] k1_h2a;
    logic signed [15:0] b_h2a;

    always_ff @(posedge gated_clk) begin
      h2_high <= 28'(t2) * $signed({1'b0, mu_h1b[15:8]});
      h2_low  <= 28'(t2) * $signed({1'b0, mu_h1b[7:0]});
      k1_h2a  <= k1_h1b;
      b_h2a   <= b_h1b;
    end

    logic signed [36:0] h2_sum;
    logic signed [19:0] t3;
    logic signed [18:0] k0;

    assign h2_sum = (37'(h2_high) <<< 8) + 37'(h2_low) + (37'(k1_h2a) <<< 16);

    always_ff @(posedge gated_clk) begin
      t3 <= 20'(h2_sum >>> 16);
      k0 <= (19'(b_h2a) <<< 2) + (19'(b_h2a) <<< 1);
    end

    // Third Horner step
    logic signed [27:0] h3_high;
    logic signed [27:0] h3_low;
    logic signed [18:0] k0_h3a;

    always_ff @(posedge gated_clk) begin
      h3_high <= 28'(t3) * $signed({1'b0, mu_h2b[15:8]});
      h3_low  <= 28'(t3) * $signed({1'b0, mu_h2b[7:0]});
      k0_h3a  <= k0;
    end

    logic signed [36:0] h3_sum;
    logic signed [18:0] t4;

    assign h3_sum = (37'(h3_high) <<< 8) + 37'(h3_low) + (37'(k0_h3a) <<< 16);

    always_ff @(posedge gated_clk) begin
      t4 <= 19'(h3_sum >>> 16);
    end

    // Scale by 5461 / 65536 with rounding, as (t + 8) * 4096 + 5t * 273
    logic signed [21:0] t4_times5;
    logic signed [18:0] t4_delayed;

    always_ff @(posedge gated_clk) begin
      t4_times5  <= 22'(t4) + (22'(t4) <<< 2);
      t4_delayed <= t4;
    end

    logic signed [36:0] scaled;

    assign scaled = 37'(t4_times5) + (37'(t4_times5) <<< 4) + (37'(t4_times5) <<< 8)
                  + (37'(t4_delayed) <<< 12) + 37'sd32768;

    always_ff @(posedge gated_clk) begin
      out_xd[16*part +: 16] <= 16'(scaled >>> 16);
    end

    // Check the bounds that the stage widths rely on
    always_ff @(posedge clk) begin
      if (!reset && valid[3]) begin
        assert (h1_sum[36:35] == {2{h1_sum[35]}});
      end
      if (!reset && valid[5]) begin
        assert (h2_sum[36:35] == {2{h2_sum[35]}});
      end
      if (!reset && valid[7]) begin
        assert (h3_sum[36:34] == {3{h3_sum[34]}});
      end
      if (!reset && valid[LATENCY-2]) begin
        assert (scaled[36:31] == {6{scaled[31]}});
      end
    end
  end

endmodule
