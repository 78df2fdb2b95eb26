// Reciprocal square root

module dpd_rsqrt
  import dpd_tables_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic [39:0]       value,
  output logic              done,
  output logic              fail,
  output logic [31:0]       root,
  output logic signed [4:0] half_shift,
  output logic [31:0]       normalized
);

  // One multiply every two cycles, root ready at step 10
  localparam int STEP_LAST = 10;

  // Seed and seed square tables
  logic [31:0] seed_table [256];
  logic [31:0] square_table [256];

  for (genvar index = 0; index < 256; index++) begin : tables
    localparam logic [31:0] SEED = rsqrt_seed(8'(index));
    localparam logic [63:0] SQUARE = 64'(SEED) * 64'(SEED);
    assign seed_table[index] = SEED;
    assign square_table[index] = SQUARE[61:30];
  end

  // Leading one and even shift
  logic [5:0] lead;
  logic signed [6:0] shift;
  logic [71:0] widened;
  logic [31:0] shifted;

  logic [39:0] leading;

  // Find the leading one as a one-hot word, then encode each bit of its
  // index with a balanced OR rather than a 40-deep priority chain
  always_comb begin
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      leading[bit_index] = value[bit_index] && ((value >> (bit_index + 1)) == 40'd0);
    end
  end

  for (genvar lead_bit = 0; lead_bit < 6; lead_bit++) begin : encode
    logic [39:0] positions;

    for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : positions_bits
      localparam logic [5:0] POSITION = 6'(bit_index);
      assign positions[bit_index] = leading[bit_index] & POSITION[lead_bit];
    end

    assign lead[lead_bit] = |positions;
  end

  assign shift = 7'(signed'({1'b0, lead})) - 7'sd30 - 7'(lead[0]);
  assign widened = {value, 32'd0};
  assign shifted = 32'(widened >> (7'd32 + 7'(shift)));

  // Step counter
  logic [3:0] step;
  logic busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 4'(STEP_LAST));
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(STEP_LAST)) busy <= 1'b0;
      end
    end
  end

  // Normalized input
  always_ff @(posedge clk) begin
    if (start) begin
      normalized <= shifted;
      half_shift <= 5'(shift >>> 1);
      fail <= (value == 40'd0);
    end
  end

  // Multiplier operands and mode
  typedef enum logic [1:0] {
    MODE_PRODUCT,
    MODE_SQUARE,
    MODE_NEWTON
  } mode_t;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  mode_t operand_mode;
  logic [31:0] stage_a;
  mode_t stage_mode;
  logic [63:0] rows [92];
  logic [63:0] product_sum;
  logic [63:0] product_carry;
  logic [33:0] product_top;
  logic [31:0] newton_sum;
  logic [31:0] multiply_result;

  // Reduce the partial products to carry-save form in the first stage so
  // that the second stage needs only one carry-propagate add. Each step
  // takes three rows from the head of the list and appends two.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      rows[index] = operand_b[index] ? (64'(operand_a) << index) : 64'd0;
    end
    for (int index = 0; index < 30; index++) begin
      rows[32 + 2 * index] = rows[3 * index] ^ rows[3 * index + 1] ^ rows[3 * index + 2];
      rows[33 + 2 * index] = ((rows[3 * index] & rows[3 * index + 1])
                             | (rows[3 * index] & rows[3 * index + 2])
                             | (rows[3 * index + 1] & rows[3 * index + 2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= rows[90];
    product_carry <= rows[91];
    stage_a <= operand_a;
    stage_mode <= operand_mode;
  end

  assign product_top = 34'((product_sum + product_carry) >> 30);

  // R * (3 * 2^30 - p) taken as 3 * 2^30 * R - R * p
  assign newton_sum = 32'(({1'b0, stage_a, 31'd0} + {2'b0, stage_a, 30'd0} - product_sum - product_carry) >> 31);

  always_comb begin
    case (stage_mode)
      MODE_SQUARE: multiply_result = product_top[31:0];
      MODE_NEWTON: multiply_result = newton_sum;
      default: multiply_result = product_top[33:2];
    endcase
  end

  // Step sequence: p0, R1, s1, p1, R2
  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        4'd0: begin
          root <= seed_table[normalized[31:24]];
          operand_a <= normalized;
          operand_b <= square_table[normalized[31:24]];
          operand_mode <= MODE_PRODUCT;
        end
        4'd2: begin
          operand_a <= root;
          operand_b <= multiply_result;
          operand_mode <= MODE_NEWTON;
        end
        4'd4: begin
          root <= multiply_result;
          operand_a <= multiply_result;
          operand_b <= multiply_result;
          operand_mode <= MODE_SQUARE;
        end
        4'd6: begin
          operand_a <= normalized;
          operand_b <= multiply_result;
          operand_mode <= MODE_PRODUCT;
        end
        4'd8: begin
          operand_a <= root;
          operand_b <= multiply_result;
          operand_mode <= MODE_NEWTON;
        end
        4'd10: begin
          root <= multiply_result;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
