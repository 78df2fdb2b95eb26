// Solver scale path

module dpd_solver_scale #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        issue,
  input  logic signed [40:0]          value_i,
  input  logic signed [40:0]          value_q,
  input  logic [31:0]                 factor,
  input  logic [5:0]                  shift,
  input  logic                        round,
  input  logic [1:0]                  width,
  input  logic [TAG_WIDTH-1:0]        tag,
  output logic                        result_valid,
  output logic signed [33:0]          result_i,
  output logic signed [33:0]          result_q,
  output logic                        result_clipped,
  output logic [TAG_WIDTH-1:0]        result_tag
);

  // Stage valids
  logic operand_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  // Operand registers
  logic operand_clk;
  logic signed [40:0] operand_i;
  logic signed [40:0] operand_q;
  logic [31:0] operand_factor;
  logic [5:0] operand_shift;
  logic operand_round;
  logic [1:0] operand_width;
  logic [TAG_WIDTH-1:0] operand_tag;

  dpd_clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i <= value_i;
    operand_q <= value_q;
    operand_factor <= factor;
    operand_shift <= shift;
    operand_round <= round;
    operand_width <= width;
    operand_tag <= tag;
  end

  // Partial products of 16-bit factor halves
  logic signed [16:0] factor_high;
  logic signed [16:0] factor_low;
  logic signed [40:0] high_high_i;
  logic signed [40:0] high_low_i;
  logic [31:0] low_high_i;
  logic [31:0] low_low_i;
  logic signed [40:0] high_high_q;
  logic signed [40:0] high_low_q;
  logic [31:0] low_high_q;
  logic [31:0] low_low_q;
  logic [5:0] product_shift;
  logic product_round;
  logic [1:0] product_width;
  logic [TAG_WIDTH-1:0] product_tag;

  assign factor_high = signed'({1'b0, operand_factor[31:16]});
  assign factor_low = signed'({1'b0, operand_factor[15:0]});

  always_ff @(posedge clk) begin
    high_high_i <= 41'(signed'(operand_i[40:16]) * factor_high);
    high_low_i <= 41'(signed'(operand_i[40:16]) * factor_low);
    low_high_i <= operand_i[15:0] * operand_factor[31:16];
    low_low_i <= operand_i[15:0] * operand_factor[15:0];
    high_high_q <= 41'(signed'(operand_q[40:16]) * factor_high);
    high_low_q <= 41'(signed'(operand_q[40:16]) * factor_low);
    low_high_q <= operand_q[15:0] * operand_factor[31:16];
    low_low_q <= operand_q[15:0] * operand_factor[15:0];
    product_shift <= operand_shift;
    product_round <= operand_round;
    product_width <= operand_width;
    product_tag <= operand_tag;
  end

  // Sum with the rounding half
  logic signed [72:0] round_half;
  logic signed [72:0] sum_i;
  logic signed [72:0] sum_q;
  logic [5:0] sum_shift;
  logic [1:0] sum_width;
  logic [TAG_WIDTH-1:0] sum_tag;

  assign round_half = product_round ? (73'sd1 <<< (product_shift - 6'd1)) : 73'sd0;

  always_ff @(posedge clk) begin
    sum_i <= (73'(high_high_i) <<< 32) + (73'(high_low_i) <<< 16) + 73'(signed'({1'b0, low_high_i}) <<< 16)
             + 73'(signed'({1'b0, low_low_i})) + round_half;
    sum_q <= (73'(high_high_q) <<< 32) + (73'(high_low_q) <<< 16) + 73'(signed'({1'b0, low_high_q}) <<< 16)
             + 73'(signed'({1'b0, low_low_q})) + round_half;
    sum_shift <= product_shift;
    sum_width <= product_width;
    sum_tag <= product_tag;
  end

  // Shift and saturate
  logic signed [72:0] shifted_i;
  logic signed [72:0] shifted_q;
  logic signed [33:0] limited_i;
  logic signed [33:0] limited_q;
  logic clipped_i;
  logic clipped_q;

  assign shifted_i = sum_i >>> sum_shift;
  assign shifted_q = sum_q >>> sum_shift;

  dpd_solver_saturate u_saturate_i (
    .value(shifted_i),
    .width(sum_width),
    .result(limited_i),
    .clipped(clipped_i)
  );

  dpd_solver_saturate u_saturate_q (
    .value(shifted_q),
    .width(sum_width),
    .result(limited_q),
    .clipped(clipped_q)
  );

  always_ff @(posedge clk) begin
    result_i <= limited_i;
    result_q <= limited_q;
    result_clipped <= clipped_i | clipped_q;
    result_tag <= sum_tag;
  end

endmodule
