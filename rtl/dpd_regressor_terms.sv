// Memory-polynomial terms of one sample

module dpd_regressor_terms (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_xd,
  output logic         word_next,
  output logic         out_valid,
  output logic [127:0] out_word
);

  localparam int LATENCY = 9;

  // Stage valids
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign word_next = valid[LATENCY-2];
  assign out_valid = valid[LATENCY-1];

  // Gate the datapath while no sample is in flight
  logic gated_clk;

  dpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | (|valid[LATENCY-2:0])),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Carry t1 to the output
  logic [31:0] t1_e1;
  logic [31:0] t1_e2;
  logic [31:0] t1_e3;
  logic [31:0] t1_t3a;
  logic [31:0] t1_t3b;
  logic [31:0] t1_t5a;
  logic [31:0] t1_t5b;
  logic [31:0] t1_t7a;

  always_ff @(posedge gated_clk) begin
    t1_e1  <= in_xd;
    t1_e2  <= t1_e1;
    t1_e3  <= t1_e2;
    t1_t3a <= t1_e3;
    t1_t3b <= t1_t3a;
    t1_t5a <= t1_t3b;
    t1_t5b <= t1_t5a;
    t1_t7a <= t1_t5b;
  end

  // Square both parts from byte products
  logic [15:0] square_high [2];
  logic signed [16:0] square_cross [2];
  logic [15:0] square_low [2];

  for (genvar part = 0; part < 2; part++) begin : g_square
    logic signed [7:0] high_byte;
    logic [7:0] low_byte;

    assign high_byte = in_xd[16*part+8 +: 8];
    assign low_byte = in_xd[16*part +: 8];

    always_ff @(posedge gated_clk) begin
      square_high[part]  <= 16'(17'(high_byte) * 17'(high_byte));
      square_cross[part] <= 17'(high_byte) * $signed({1'b0, low_byte});
      square_low[part]   <= 16'(low_byte) * 16'(low_byte);
    end
  end

  logic [31:0] square [2];

  for (genvar part = 0; part < 2; part++) begin : g_square_sum
    always_ff @(posedge gated_clk) begin
      square[part] <= 32'({square_high[part], 16'd0} + 32'($signed({square_cross[part], 9'd0})))
                    + 32'(square_low[part]);
    end
  end

  // Energy e = (u*u + v*v) >> 15
  logic [32:0] energy_sum;
  logic [14:0] energy_e3;

  assign energy_sum = 33'(square[0]) + 33'(square[1]);

  always_ff @(posedge gated_clk) begin
    energy_e3 <= 15'(energy_sum >> 15);
  end

  // Carry e to the last multiply
  logic [14:0] energy_t3a;
  logic [14:0] energy_t3b;
  logic [14:0] energy_t5a;
  logic [14:0] energy_t5b;
  logic [6:0]  energy_t7a;

  always_ff @(posedge gated_clk) begin
    energy_t3a <= energy_e3;
    energy_t3b <= energy_t3a;
    energy_t5a <= energy_t3b;
    energy_t5b <= energy_t5a;
    energy_t7a <= energy_t5b[14:8];
  end

  // Order 3, 5 and 7, each as the low byte of e in one cycle and the high
  // bits in the next. The low 8 bits of the first product only feed the
  // floor shift, so they are dropped there.
  logic [31:0] t3_t3b;
  logic [31:0] t3_t5a;
  logic [31:0] t3_t5b;
  logic [31:0] t3_t7a;
  logic [31:0] t5_t5b;
  logic [31:0] t5_t7a;
  logic [31:0] t7_out;

  for (genvar part = 0; part < 2; part++) begin : g_orders
    logic signed [15:0] t3_low;
    logic signed [15:0] t5_low;
    logic signed [15:0] t7_low;
    logic signed [23:0] t3_sum;
    logic signed [23:0] t5_sum;
    logic signed [23:0] t7_sum;

    // Multiply t1 by e
    always_ff @(posedge gated_clk) begin
      t3_low <= 16'((24'($signed(t1_e3[16*part +: 16])) * $signed({1'b0, energy_e3[7:0]})) >>> 8);
    end

    assign t3_sum = 24'(t3_low)
                  + 24'($signed(t1_t3a[16*part +: 16])) * $signed({1'b0, energy_t3a[14:8]});

    always_ff @(posedge gated_clk) begin
      t3_t3b[16*part +: 16] <= 16'(t3_sum >>> 7);
    end

    // Multiply t3 by e
    always_ff @(posedge gated_clk) begin
      t5_low <= 16'((24'($signed(t3_t3b[16*part +: 16])) * $signed({1'b0, energy_t3b[7:0]})) >>> 8);
    end

    assign t5_sum = 24'(t5_low)
                  + 24'($signed(t3_t5a[16*part +: 16])) * $signed({1'b0, energy_t5a[14:8]});

    always_ff @(posedge gated_clk) begin
      t5_t5b[16*part +: 16] <= 16'(t5_sum >>> 7);
    end

    // Multiply t5 by e
    always_ff @(posedge gated_clk) begin
      t7_low <= 16'((24'($signed(t5_t5b[16*part +: 16])) * $signed({1'b0, energy_t5b[7:0]})) >>> 8);
    end

    assign t7_sum = 24'(t7_low)
                  + 24'($signed(t5_t7a[16*part +: 16])) * $signed({1'b0, energy_t7a});

    always_ff @(posedge gated_clk) begin
      t7_out[16*part +: 16] <= 16'(t7_sum >>> 7);
    end
  end

  always_ff @(posedge gated_clk) begin
    t3_t5a <= t3_t3b;
    t3_t5b <= t3_t5a;
    t3_t7a <= t3_t5b;
    t5_t7a <= t5_t5b;
  end

  logic [31:0] t1_out;
  logic [31:0] t3_out;
  logic [31:0] t5_out;

  always_ff @(posedge gated_clk) begin
    t1_out <= t1_t7a;
    t3_out <= t3_t7a;
    t5_out <= t5_t7a;
  end

  assign out_word = {t7_out, t5_out, t3_out, t1_out};

  // Check that e stays below 2^15, so every order fits 16 bits
  always_ff @(posedge clk) begin
    if (!reset && valid[1]) begin
      assert (energy_sum[32:30] == 3'd0);
    end
  end

endmodule
