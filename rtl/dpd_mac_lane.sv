// Complex MAC lane

module dpd_mac_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic        op_shift,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  output logic [39:0] acc_i,
  output logic [39:0] acc_q,
  output logic        acc_saturated,
  input  logic        bank_wr_en,
  input  logic [5:0]  bank_wr_addr,
  input  logic [63:0] bank_wr_data,
  input  logic        bank_rd_en,
  input  logic [5:0]  bank_rd_addr,
  output logic [63:0] bank_rd_data
);

  // Stage valids
  logic operand_valid;
  logic operand_clear;
  logic operand_shift;
  logic product_valid;
  logic product_clear;
  logic product_shift;
  logic sum_valid;
  logic sum_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_clear <= op_clear;
    operand_shift <= op_shift;
    product_clear <= operand_clear;
    product_shift <= operand_shift;
    sum_clear <= product_clear;
  end

  // Operand registers with the pre-adds of a three-multiply product
  logic operand_clk;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [16:0] a_sum;
  logic signed [16:0] b_sum;
  logic signed [16:0] b_difference;

  dpd_clock_gate u_operand_gate (
    .clk(clk),
    .enable(op_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_i <= op_a[31:16];
    a_q <= op_a[15:0];
    b_i <= op_b[31:16];
    a_sum <= 17'(signed'(op_a[31:16])) + 17'(signed'(op_a[15:0]));
    b_sum <= 17'(signed'(op_b[31:16])) + 17'(signed'(op_b[15:0]));
    b_difference <= 17'(signed'(op_b[15:0])) - 17'(signed'(op_b[31:16]));
  end

  // Partial products: real = b_i*(a_i + a_q) + a_q*(b_q - b_i),
  // imaginary = a_i*(b_i + b_q) - b_i*(a_i + a_q)
  logic product_clk;
  logic signed [32:0] product_shared;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;

  dpd_clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_shared <= 33'(b_i * a_sum);
    product_real <= 33'(a_q * b_difference);
    product_imag <= 33'(a_i * b_sum);
  end

  // Combine parts of conj(a) * b
  logic sum_clk;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [32:0] real_part;
  logic signed [32:0] imag_part;

  assign real_part = product_shared + product_real;
  assign imag_part = product_imag - product_shared;

  dpd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (product_shift) begin
      sum_i <= real_part >>> 15;
      sum_q <= imag_part >>> 15;
    end else begin
      sum_i <= real_part;
      sum_q <= imag_part;
    end
  end

  // Saturating accumulate
  logic acc_clk;
  logic signed [40:0] next_i;
  logic signed [40:0] next_q;
  logic overflow_i;
  logic overflow_q;

  assign next_i = sum_clear ? 41'(sum_i) : 41'($signed(acc_i)) + 41'(sum_i);
  assign next_q = sum_clear ? 41'(sum_q) : 41'($signed(acc_q)) + 41'(sum_q);
  assign overflow_i = next_i[40] ^ next_i[39];
  assign overflow_q = next_q[40] ^ next_q[39];

  dpd_clock_gate u_acc_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  // Clamp toward the sign of the exact sum
  always_ff @(posedge acc_clk) begin
    if (overflow_i) begin
      acc_i <= {next_i[40], {39{~next_i[40]}}};
    end else begin
      acc_i <= next_i[39:0];
    end
    if (overflow_q) begin
      acc_q <= {next_q[40], {39{~next_q[40]}}};
    end else begin
      acc_q <= next_q[39:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_saturated <= 1'b0;
    end else if (sum_valid) begin
      acc_saturated <= (acc_saturated & ~sum_clear) | overflow_i | overflow_q;
    end
  end

  // Factor bank
  dpd_rf_64x64 u_factor_ram (
    .clk(clk),
    .wr_en(bank_wr_en),
    .wr_addr(bank_wr_addr),
    .wr_data(bank_wr_data),
    .rd_en(bank_rd_en),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data)
  );

endmodule
