// Normal equations and solution on the MAC lanes

module dpd_solver
  import dpd_pkg::*;
  import dpd_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Search access to the lanes
  input  logic                  search_active,
  input  logic                  search_op_valid,
  input  logic                  search_op_clear,
  input  logic [LANES*32-1:0]   search_op_a,
  input  logic [31:0]           search_op_b,
  output logic [LANES*40-1:0]   lane_acc_i,
  output logic [LANES*40-1:0]   lane_acc_q,

  // Sequencer
  input  logic                  solve_start,
  input  logic [31:0]           loading,
  output logic                  solve_done,
  output logic [3:0]            solve_status,
  output logic [31:0]           residual,

  // Row stream from the regressor
  output logic                  pass_start,
  input  logic                  row_valid,
  input  logic                  row_last,
  input  logic [511:0]          row_terms,
  input  logic [31:0]           row_obs,

  // Coefficient buffer
  input  logic                  coef_buf_free,
  output logic                  coef_wr_en,
  output logic [3:0]            coef_wr_index,
  output logic [31:0]           coef_wr_data
);

  // Sizes
  localparam int PASSES = (LANES == 3) ? PASSES_3 : PASSES_4;
  localparam int TERMS = 16;
  localparam int SLOTS = 8;
  localparam int ENTRY_BITS = 7;
  localparam logic [2:0] LANE_COUNT = 3'(LANES);
  localparam logic [40:0] ONE_Q30 = 41'd1073741824;

  // Carry-select add in 10-bit blocks. Synthesis of the flat solver tends
  // to map a wide add as a ripple chain, and the blocks bound its depth.
  function automatic logic [79:0] select_sum(input logic [79:0] first, input logic [79:0] second,
                                             input logic carry_in);
    logic [79:0] total;
    logic carry;
    logic [10:0] without_carry;
    logic [10:0] with_carry;
    carry = carry_in;
    for (int block = 0; block < 8; block++) begin
      without_carry = 11'(first[10 * block +: 10]) + 11'(second[10 * block +: 10]);
      with_carry = 11'(first[10 * block +: 10]) + 11'(second[10 * block +: 10]) + 11'd1;
      total[10 * block +: 10] = carry ? with_carry[9:0] : without_carry[9:0];
      carry = carry ? with_carry[10] : without_carry[10];
    end
    return total;
  endfunction

  // Fields of the generated tables
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] place_lane(input logic [4:0] k, input logic [4:0] j);
    logic [8:0] place;
    place = entry_place(LANE_COUNT, k, j);
    return place[7:6];
  endfunction

  function automatic logic [5:0] table_address(input logic [4:0] k, input logic [4:0] j);
    logic [8:0] place;
    place = entry_place(LANE_COUNT, k, j);
    return place[5:0];
  endfunction

  function automatic logic [61:0] bank_to_word(input logic [63:0] bank);
    return {bank[62:32], bank[30:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int rows_after(input int lane, input int column);
    int count;
    count = 0;
    for (int k = column + 1; k <= TERMS; k++) begin
      if (int'(place_lane(5'(k), 5'(k))) == lane) count++;
    end
    return count;
  endfunction

  // Lane that forms pivot j, never the owner of row j + 1
  function automatic int pivot_lane(input int column);
    int best;
    int best_count;
    best = -1;
    best_count = 99;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != int'(place_lane(5'(column + 1), 5'(column + 1))) && rows_after(lane, column) < best_count) begin
        best = lane;
        best_count = rows_after(lane, column);
      end
    end
    return best;
  endfunction

  // Factor-bank address of entry (k, j) for j <= k. The entries of a row
  // below the diagonal lie at consecutive addresses, so the placement table
  // reduces to a diagonal address and a row base for each row.
  typedef logic [5:0] address_table_t [32];

  function automatic address_table_t build_diagonal_addresses();
    address_table_t addresses;
    for (int k = 0; k < 32; k++) begin
      addresses[k] = (k <= TERMS) ? table_address(5'(k), 5'(k)) : 6'd0;
    end
    return addresses;
  endfunction

  function automatic address_table_t build_row_bases();
    address_table_t addresses;
    for (int k = 0; k < 32; k++) begin
      addresses[k] = (k > 0 && k <= TERMS) ? table_address(5'(k), 5'd0) : 6'd0;
    end
    return addresses;
  endfunction

  localparam address_table_t DIAGONAL_ADDRESS = build_diagonal_addresses();
  localparam address_table_t ROW_BASE = build_row_bases();

  function automatic logic [5:0] place_address(input logic [4:0] k, input logic [4:0] j);
    if (k == j) return DIAGONAL_ADDRESS[k];
    return ROW_BASE[k] + 6'(j);
  endfunction

  // Tables indexed by {column or step, lane, slot}
  typedef logic [ENTRY_BITS-1:0] entry_table_t [TERMS*4*SLOTS];
  typedef logic [3:0] count_table_t [TERMS];
  typedef logic [LANES-1:0] mask_table_t [TERMS];

  function automatic int table_index(input int group, input int lane, input int slot);
    return (group * 4 + lane) * SLOTS + slot;
  endfunction

  // Cholesky jobs as {valid, pivot, row}
  function automatic entry_table_t build_jobs();
    entry_table_t entries;
    int slot;
    for (int index = 0; index < TERMS * 4 * SLOTS; index++) begin
      entries[index] = '0;
    end
    for (int column = 0; column < TERMS; column++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot = 0;
        if (column > 0 && pivot_lane(column) == lane) begin
          entries[table_index(column, lane, slot)] = {2'b11, 5'(column)};
          slot++;
        end
        for (int k = column + 1; k <= TERMS; k++) begin
          if (int'(place_lane(5'(k), 5'(k))) == lane) begin
            entries[table_index(column, lane, slot)] = {2'b10, 5'(k)};
            slot++;
          end
        end
      end
    end
    return entries;
  endfunction

  function automatic count_table_t build_slot_counts();
    count_table_t counts;
    int count;
    for (int column = 0; column < TERMS; column++) begin
      count = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rows_after(lane, column) + ((column > 0 && pivot_lane(column) == lane) ? 1 : 0) > count) begin
          count = rows_after(lane, column) + ((column > 0 && pivot_lane(column) == lane) ? 1 : 0);
        end
      end
      counts[column] = 4'(count);
    end
    return counts;
  endfunction

  // Back substitution terms as {valid, first, row}, right-aligned so that
  // every lane ends a step together and row k + 1 comes last
  function automatic int back_count(input int lane, input int step);
    int count;
    count = 0;
    for (int i = step + 1; i < TERMS; i++) begin
      if (int'(place_lane(5'(i), 5'(i))) == lane) count++;
    end
    return count;
  endfunction

  function automatic int back_positions(input int step);
    int count;
    count = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (back_count(lane, step) > count) count = back_count(lane, step);
    end
    return count;
  endfunction

  function automatic entry_table_t build_back();
    entry_table_t entries;
    int position;
    int first;
    for (int index = 0; index < TERMS * 4 * SLOTS; index++) begin
      entries[index] = '0;
    end
    for (int step = 0; step < TERMS; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        first = back_positions(step) - back_count(lane, step);
        position = first;
        for (int i = step + 2; i < TERMS; i++) begin
          if (int'(place_lane(5'(i), 5'(i))) == lane) begin
            entries[table_index(step, lane, position)] = {1'b1, position == first, 5'(i)};
            position++;
          end
        end
        if (step + 1 < TERMS && int'(place_lane(5'(step + 1), 5'(step + 1))) == lane) begin
          entries[table_index(step, lane, position)] = {1'b1, position == first, 5'(step + 1)};
        end
      end
    end
    return entries;
  endfunction

  function automatic count_table_t build_back_positions();
    count_table_t counts;
    for (int step = 0; step < TERMS; step++) begin
      counts[step] = 4'(back_positions(step));
    end
    return counts;
  endfunction

  function automatic mask_table_t build_back_masks();
    mask_table_t masks;
    logic [LANES-1:0] mask;
    for (int step = 0; step < TERMS; step++) begin
      mask = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (back_count(lane, step) != 0) mask = mask | LANES'(1 << lane);
      end
      masks[step] = mask;
    end
    return masks;
  endfunction

  localparam entry_table_t JOB_TABLE = build_jobs();
  localparam count_table_t SLOT_COUNTS = build_slot_counts();
  localparam entry_table_t BACK_TABLE = build_back();
  localparam count_table_t BACK_POSITIONS = build_back_positions();
  localparam mask_table_t BACK_MASKS = build_back_masks();

  // Lane that owns each row
  typedef logic [1:0] owner_table_t [32];

  function automatic owner_table_t build_owners();
    owner_table_t owners;
    for (int k = 0; k < 32; k++) begin
      owners[k] = (k <= TERMS) ? place_lane(5'(k), 5'(k)) : 2'd0;
    end
    return owners;
  endfunction

  localparam owner_table_t ROW_OWNER = build_owners();

  function automatic logic [ENTRY_BITS-1:0] job_entry(input logic [3:0] column, input logic [1:0] lane,
                                                      input logic [2:0] slot);
    return JOB_TABLE[{column, lane, slot}];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] back_entry(input logic [3:0] step, input logic [1:0] lane,
                                                       input logic [2:0] position);
    return BACK_TABLE[{step, lane, position}];
  endfunction

  // Halves of a 31-bit complex word {I[30:0], Q[30:0]}
  function automatic logic [31:0] word_half(input logic [61:0] word, input logic low);
    if (low) begin
      return {1'b0, word[45:31], 1'b0, word[14:0]};
    end
    return {word[61:46], word[30:15]};
  endfunction

  // Phases
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PASSES,
    PHASE_SETTLE,
    PHASE_SOLVE,
    PHASE_COEF_WAIT,
    PHASE_COEF_WRITE,
    PHASE_ABORT
  } phase_t;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_CHOLESKY,
    GEN_RESIDUAL,
    GEN_BACK
  } generate_t;

  // Scale-path operations
  typedef enum logic [2:0] {
    SCALE_NORM_W,
    SCALE_NORM_A,
    SCALE_SIGMA,
    SCALE_CHOLESKY,
    SCALE_BACK,
    SCALE_COEF_U,
    SCALE_COEF_V
  } scale_kind_t;

  typedef struct packed {
    scale_kind_t kind;
    logic [1:0] lane;
    logic [4:0] row;
    logic [4:0] column;
    logic [5:0] address;
  } scale_tag_t;

  // Operand sources
  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_BROADCAST = 2'd1;
  localparam logic [1:0] SOURCE_BANK = 2'd2;
  localparam logic [1:0] SOURCE_SOLUTION = 2'd3;

  typedef struct packed {
    logic last;
    generate_t mode;
    logic [4:0] column;
    logic [2:0] slot;
    logic [3:0] index;
    logic buffer;
    logic copy;
    logic [1:0] copy_lane;
  } control_t;

  typedef struct packed {
    logic op;
    logic clear;
    logic shift;
    logic a_low;
    logic b_low;
    logic [1:0] a_source;
    logic [1:0] b_source;
    logic [3:0] solution_index;
    logic read_factor;
    logic read_entry;
  } lane_control_t;

  control_t control_1;
  control_t control_2;
  control_t control_3;

  phase_t phase;
  generate_t gen_mode;
  logic root_start_solve;
  logic root_value_bad;
  logic settle_ready;
  logic [31:0] residual_value;
  logic [LANES-1:0] row_waiting;
  logic column_zero_result;
  logic [LANES-1:0] result_pass;
  logic back_landed;
  logic op_last;
  logic [MAC_LATENCY-1:0] last_delay;

  // Lanes

  logic [LANES-1:0] op_valid;
  logic [LANES-1:0] op_clear;
  logic [LANES-1:0] op_shift;
  logic [31:0] op_a [LANES];
  logic [31:0] op_b [LANES];
  logic [39:0] acc_i [LANES];
  logic [39:0] acc_q [LANES];
  logic [LANES-1:0] acc_saturated;
  logic [LANES-1:0] bank_wr_en;
  logic [5:0] bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic [LANES-1:0] bank_rd_en;
  logic [5:0] bank_rd_addr [LANES];
  logic [63:0] bank_rd_data [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lanes
    dpd_mac_lane u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .op_valid(search_active ? search_op_valid : op_valid[l]),
      .op_clear(search_active ? search_op_clear : op_clear[l]),
      .op_shift(search_active ? 1'b0 : op_shift[l]),
      .op_a(search_active ? search_op_a[32*l +: 32] : op_a[l]),
      .op_b(search_active ? search_op_b : op_b[l]),
      .acc_i(acc_i[l]),
      .acc_q(acc_q[l]),
      .acc_saturated(acc_saturated[l]),
      .bank_wr_en(bank_wr_en[l]),
      .bank_wr_addr(bank_wr_addr),
      .bank_wr_data(bank_wr_data),
      .bank_rd_en(bank_rd_en[l]),
      .bank_rd_addr(bank_rd_addr[l]),
      .bank_rd_data(bank_rd_data[l])
    );

    assign lane_acc_i[40*l +: 40] = acc_i[l];
    assign lane_acc_q[40*l +: 40] = acc_q[l];
  end

  // Solve state

  logic [32:0] diagonal_load;
  logic saturation_flag;
  logic pivot_fail_flag;
  logic clipped_flag;
  logic [5:0] pass_count;
  logic first_row;
  logic [4:0] columns_done;
  logic [4:0] column_writes;
  logic [TERMS:0] row_done;
  logic [TERMS-1:0] pivot_ready;
  logic [4:0] solution_lowest;
  logic [4:0] coef_count;
  logic [3:0] write_index;
  logic [4:0] abort_count;

  // Roots of the diagonals and of the pivots
  logic [31:0] diagonal_root [TERMS+1];
  logic signed [4:0] diagonal_shift [TERMS+1];
  logic [31:0] pivot_root [TERMS];
  logic signed [4:0] pivot_shift [TERMS];
  logic [31:0] scaled_energy;
  logic [31:0] sigma_m;

  // Root unit

  logic root_start;
  logic [39:0] root_value;
  logic root_done;
  logic root_fail;
  logic [31:0] root_result;
  logic signed [4:0] root_shift;
  logic [31:0] root_normalized;
  logic root_busy;
  logic root_for_pivot;
  logic [4:0] root_index;
  logic root_forward;
  logic root_direct;
  logic [1:0] direct_lane;

  dpd_rsqrt u_rsqrt (
    .clk(clk),
    .reset(reset),
    .start(root_start),
    .value(root_value),
    .done(root_done),
    .fail(root_fail),
    .root(root_result),
    .half_shift(root_shift),
    .normalized(root_normalized)
  );

  // Scale path

  logic scale_issue;
  logic signed [40:0] scale_value_i;
  logic signed [40:0] scale_value_q;
  logic [31:0] scale_factor;
  logic [5:0] scale_shift;
  logic scale_round;
  logic [1:0] scale_width;
  scale_tag_t scale_tag;
  logic scale_valid;
  logic signed [33:0] scale_result_i;
  logic signed [33:0] scale_result_q;
  logic scale_clipped;
  scale_tag_t scale_result_tag;
  logic [2:0] scale_in_flight;

  dpd_solver_scale #(
    .TAG_WIDTH($bits(scale_tag_t))
  ) u_scale (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue(scale_issue),
    .value_i(scale_value_i),
    .value_q(scale_value_q),
    .factor(scale_factor),
    .shift(scale_shift),
    .round(scale_round),
    .width(scale_width),
    .tag(scale_tag),
    .result_valid(scale_valid),
    .result_i(scale_result_i),
    .result_q(scale_result_q),
    .result_clipped(scale_clipped),
    .result_tag(scale_result_tag)
  );

  // Broadcast rows and solution

  logic [61:0] broadcast [2][TERMS];
  logic [TERMS-1:0] broadcast_copy_hit [2];
  logic [TERMS-1:0] broadcast_scale_hit [2];
  logic [61:0] copy_word;
  logic [61:0] scale_word;
  logic broadcast_copy;
  logic [61:0] broadcast_write_word;

  // Copies of row j + 1 end before L[j+1][j] is scaled, and the next copies
  // wait for it, so a copy and a scale write never meet and share one word
  assign broadcast_copy = control_3.copy && (control_3.mode == GEN_CHOLESKY);
  assign broadcast_write_word = broadcast_copy ? copy_word : scale_word;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(broadcast_copy && (|broadcast_scale_hit[0] || |broadcast_scale_hit[1])));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : buffers
    for (genvar e = 0; e < TERMS; e++) begin : entries
      logic entry_clk;

      dpd_clock_gate u_entry_gate (
        .clk(clk),
        .enable(broadcast_copy_hit[b][e] | broadcast_scale_hit[b][e]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [61:0] value;

      always_ff @(posedge entry_clk) begin
        value <= broadcast_write_word;
      end

      assign broadcast[b][e] = value;
    end
  end

  // Sequencer for the solution ops (stage G)

  logic [4:0] gen_column;
  logic [2:0] gen_slot;
  logic [3:0] gen_index;
  logic [1:0] gen_phase;
  logic [2:0] slot_age;
  logic [2:0] outstanding [LANES];

  logic [ENTRY_BITS-1:0] gen_entry [LANES];
  logic gen_slot_first;
  logic gen_op_last;
  logic gen_group_last;
  logic gen_ready;
  logic gen_go;
  control_t gen_control;
  lane_control_t gen_lane [LANES];
  logic [LANES-1:0] gen_read;
  logic [4:0] gen_read_row [LANES];
  logic [4:0] gen_read_column [LANES];
  logic [LANES-1:0] gen_slot_jobs;
  logic [LANES-1:0] consume;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (gen_mode == GEN_BACK) begin
        gen_entry[l] = back_entry(gen_column[3:0], 2'(l), gen_slot);
      end else begin
        gen_entry[l] = job_entry(gen_column[3:0], 2'(l), gen_slot);
      end
      gen_slot_jobs[l] = gen_entry[l][6];
    end
  end

  assign gen_slot_first = (gen_index == 4'd0) && (gen_phase == 2'd0);

  always_comb begin
    gen_op_last = 1'b0;
    gen_group_last = 1'b0;
    case (gen_mode)
      GEN_CHOLESKY: begin
        gen_op_last = (gen_column == 5'd0) || ((gen_index == 4'(gen_column - 5'd1)) && (gen_phase == 2'd2));
        gen_group_last = gen_op_last && (4'(gen_slot) == SLOT_COUNTS[gen_column[3:0]] - 4'd1);
      end
      GEN_RESIDUAL: begin
        gen_op_last = (gen_index == 4'd15);
        gen_group_last = gen_op_last;
      end
      GEN_BACK: begin
        gen_op_last = ((gen_phase == 2'd2) || !(|gen_slot_jobs))
                      && (4'(gen_slot) == BACK_POSITIONS[gen_column[3:0]] - 4'd1);
        gen_group_last = gen_op_last;
      end
      default: begin
      end
    endcase
  end

  // Hold back a slot, or a read of data not yet written
  always_comb begin
    gen_ready = 1'b1;
    case (gen_mode)
      GEN_CHOLESKY: begin
        if (gen_slot_first) begin
          if (slot_age < 3'd5) gen_ready = 1'b0;
          if (gen_slot == 3'd0 && !row_done[gen_column]) gen_ready = 1'b0;
          for (int l = 0; l < LANES; l++) begin
            if (outstanding[l] > 3'd1) gen_ready = 1'b0;
          end
        end
        if (gen_column != 5'd0 && gen_phase == 2'd0 && columns_done <= 5'(gen_index)) begin
          for (int l = 0; l < LANES; l++) begin
            if (gen_entry[l][6] && !gen_entry[l][5]) gen_ready = 1'b0;
          end
        end
      end
      GEN_RESIDUAL: begin
        if (columns_done != 5'd16) gen_ready = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (outstanding[l] != 3'd0) gen_ready = 1'b0;
        end
      end
      GEN_BACK: begin
        // Let the residual land before the first step, whose sum comes at once
        if (gen_column == 5'd15 && (control_1.last || control_2.last || control_3.last || op_last || (|last_delay))) begin
          gen_ready = 1'b0;
        end
        if (gen_phase == 2'd0) begin
          for (int l = 0; l < LANES; l++) begin
            if (gen_entry[l][6] && gen_entry[l][4:0] < solution_lowest
                && !(scale_valid && scale_result_tag.kind == SCALE_BACK && scale_result_tag.row == gen_entry[l][4:0])) begin
              gen_ready = 1'b0;
            end
          end
        end
      end
      default: gen_ready = 1'b0;
    endcase
  end

  assign gen_go = (gen_mode != GEN_IDLE) && gen_ready;

  // Op control of every lane
  always_comb begin
    gen_control = '0;
    gen_control.last = gen_go && gen_op_last;
    gen_control.mode = gen_mode;
    gen_control.column = gen_column;
    gen_control.slot = gen_slot;
    // Back substitution reads z[k] from buffer 0 through the broadcast port
    gen_control.index = (gen_mode == GEN_BACK) ? gen_column[3:0] : gen_index;
    gen_control.buffer = (gen_mode == GEN_CHOLESKY) ? gen_column[0] : 1'b0;
    gen_control.copy_lane = ROW_OWNER[gen_column + 5'd1];
    gen_control.copy = gen_go && (gen_mode == GEN_CHOLESKY) && (gen_column != 5'd0) && (gen_phase == 2'd0)
                       && (gen_slot == 3'd0);
    for (int l = 0; l < LANES; l++) begin
      gen_lane[l] = '0;
      gen_read[l] = 1'b0;
      gen_read_row[l] = gen_entry[l][4:0];
      gen_read_column[l] = 5'(gen_index);
      gen_lane[l].solution_index = gen_entry[l][3:0];
      case (gen_mode)
        GEN_CHOLESKY: begin
          gen_lane[l].op = gen_go && gen_entry[l][6];
          gen_lane[l].clear = gen_slot_first;
          gen_lane[l].shift = (gen_phase != 2'd0);
          gen_lane[l].a_low = (gen_phase == 2'd2);
          gen_lane[l].b_low = (gen_phase == 2'd1);
          if (gen_column == 5'd0) begin
            gen_lane[l].a_source = SOURCE_ZERO;
            gen_lane[l].b_source = SOURCE_ZERO;
          end else begin
            gen_lane[l].a_source = SOURCE_BROADCAST;
            gen_lane[l].b_source = gen_entry[l][5] ? SOURCE_BROADCAST : SOURCE_BANK;
          end
          if (gen_entry[l][6] && !gen_entry[l][5]) begin
            if (gen_column == 5'd0 || (gen_index == 4'd0 && gen_phase == 2'd1)) begin
              gen_read[l] = gen_go;
              gen_read_column[l] = gen_column;
              gen_lane[l].read_entry = gen_go;
            end else if (gen_phase == 2'd0) begin
              gen_read[l] = gen_go;
              gen_lane[l].read_factor = gen_go;
            end
          end
        end
        GEN_RESIDUAL: begin
          gen_lane[l].op = gen_go && (l < 3);
          gen_lane[l].clear = (gen_index == 4'd0);
          gen_lane[l].shift = (l != 0);
          gen_lane[l].a_low = (l == 2);
          gen_lane[l].b_low = (l == 1);
          gen_lane[l].a_source = SOURCE_BROADCAST;
          gen_lane[l].b_source = SOURCE_BROADCAST;
        end
        GEN_BACK: begin
          gen_lane[l].op = gen_go && gen_entry[l][6];
          gen_lane[l].clear = gen_entry[l][5] && (gen_phase == 2'd0);
          gen_lane[l].shift = (gen_phase != 2'd0);
          gen_lane[l].a_low = (gen_phase == 2'd2);
          gen_lane[l].b_low = (gen_phase == 2'd1);
          gen_lane[l].a_source = SOURCE_BANK;
          gen_lane[l].b_source = SOURCE_SOLUTION;
          gen_read_column[l] = gen_column;
          if (gen_entry[l][6] && gen_phase == 2'd0) begin
            gen_read[l] = gen_go;
            gen_lane[l].read_factor = gen_go;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Advance the sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      gen_mode <= GEN_IDLE;
      gen_column <= 5'd0;
      gen_slot <= 3'd0;
      gen_index <= 4'd0;
      gen_phase <= 2'd0;
      slot_age <= 3'd0;
    end else begin
      if (slot_age != 3'd7) slot_age <= slot_age + 3'd1;
      if (phase == PHASE_SETTLE && settle_ready && !saturation_flag && !pivot_fail_flag) begin
        gen_mode <= GEN_CHOLESKY;
        gen_column <= 5'd1;
        gen_slot <= 3'd0;
        gen_index <= 4'd0;
        gen_phase <= 2'd0;
        slot_age <= 3'd7;
      end else if (phase == PHASE_ABORT || phase == PHASE_IDLE) begin
        gen_mode <= GEN_IDLE;
      end else if (gen_go) begin
        if (gen_mode == GEN_CHOLESKY && gen_slot_first) slot_age <= 3'd1;
        case (gen_mode)
          GEN_CHOLESKY: begin
            if (gen_op_last) begin
              gen_index <= 4'd0;
              gen_phase <= 2'd0;
              if (gen_group_last) begin
                gen_slot <= 3'd0;
                if (gen_column == 5'd15) begin
                  gen_mode <= GEN_RESIDUAL;
                  gen_column <= 5'd16;
                end else begin
                  gen_column <= gen_column + 5'd1;
                end
              end else begin
                gen_slot <= gen_slot + 3'd1;
              end
            end else if (gen_phase == 2'd2) begin
              gen_phase <= 2'd0;
              gen_index <= gen_index + 4'd1;
            end else begin
              gen_phase <= gen_phase + 2'd1;
            end
          end
          GEN_RESIDUAL: begin
            gen_index <= gen_index + 4'd1;
            if (gen_op_last) begin
              gen_mode <= GEN_BACK;
              gen_column <= 5'd15;
              gen_slot <= 3'd0;
              gen_index <= 4'd0;
              gen_phase <= 2'd0;
            end
          end
          GEN_BACK: begin
            if (gen_op_last) begin
              gen_phase <= 2'd0;
              gen_slot <= 3'd0;
              if (gen_column == 5'd0) begin
                gen_mode <= GEN_IDLE;
              end else begin
                gen_column <= gen_column - 5'd1;
              end
            end else if (gen_phase == 2'd2) begin
              gen_phase <= 2'd0;
              gen_slot <= gen_slot + 3'd1;
            end else begin
              gen_phase <= gen_phase + 2'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Results in flight per lane, from the last op to their use
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset || phase == PHASE_IDLE) begin
        outstanding[l] <= 3'd0;
      end else begin
        outstanding[l] <= outstanding[l] + 3'(gen_go && gen_op_last && gen_mode == GEN_CHOLESKY && gen_slot_jobs[l])
                          - 3'((consume[l] && !result_pass[l]) || (root_direct && direct_lane == 2'(l)));
      end
    end
  end

  // Read and op pipeline (stages 1 to 3, then the op registers)

  lane_control_t lane_1 [LANES];
  lane_control_t lane_2 [LANES];
  lane_control_t lane_3 [LANES];
  logic [61:0] factor_word [LANES];
  logic [61:0] entry_word [LANES];
  logic [61:0] solution_word [LANES];
  logic [61:0] broadcast_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_1 <= '0;
      control_2 <= '0;
      control_3 <= '0;
      bank_rd_en <= '0;
    end else begin
      control_1 <= gen_control;
      control_2 <= control_1;
      control_3 <= control_2;
      for (int l = 0; l < LANES; l++) begin
        bank_rd_en[l] <= gen_read[l];
      end
    end
  end

  // Read the coefficients through the broadcast port, because coefficient k
  // replaces z[k] in buffer 0 once back substitution step k has read it
  logic broadcast_buffer;
  logic [3:0] broadcast_index;

  assign broadcast_buffer = (phase == PHASE_COEF_WRITE) ? 1'b0 : control_2.buffer;
  assign broadcast_index = (phase == PHASE_COEF_WRITE) ? write_index : control_2.index;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      bank_rd_addr[l] <= place_address(gen_read_row[l], gen_read_column[l]);
      lane_1[l] <= gen_lane[l];
      lane_2[l] <= lane_1[l];
      lane_3[l] <= lane_2[l];
    end
    broadcast_word <= broadcast[broadcast_buffer][broadcast_index];
  end

  // Bank words land straight in gated registers
  for (genvar l = 0; l < LANES; l++) begin : read_words
    logic factor_clk;
    logic entry_clk;

    dpd_clock_gate u_factor_gate (
      .clk(clk),
      .enable(lane_2[l].read_factor),
      .test_enable(scan_en),
      .gated_clk(factor_clk)
    );

    dpd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(lane_2[l].read_entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [61:0] factor_value;
    logic [61:0] entry_value;

    always_ff @(posedge factor_clk) begin
      factor_value <= bank_to_word(bank_rd_data[l]);
    end

    always_ff @(posedge entry_clk) begin
      entry_value <= bank_to_word(bank_rd_data[l]);
    end

    assign factor_word[l] = factor_value;
    assign entry_word[l] = entry_value;

    // Select among the lane's own rows only, because a lane reads the
    // solution of its own rows and nothing else
    logic [61:0] solution_select;

    always_comb begin
      solution_select = '0;
      for (int e = 0; e < TERMS; e++) begin
        if (ROW_OWNER[e] == 2'(l) && lane_2[l].solution_index == 4'(e)) begin
          solution_select = solution_select | broadcast[1][e];
        end
      end
    end

    always_ff @(posedge clk) begin
      solution_word[l] <= solution_select;
    end
  end

  // Ops of the row passes and of the solution
  logic [31:0] row_vector [TERMS+1];
  logic [10:0] pass_entry [LANES];
  logic [61:0] entry_pending [LANES];

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      row_vector[t] = row_terms[32*t +: 32];
    end
    row_vector[TERMS] = {16'($signed(row_obs[31:16]) >>> 1), 16'($signed(row_obs[15:0]) >>> 1)};
  end

  // Row operand of each lane among the rows it owns
  logic [31:0] pass_row [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pass_row[l] = '0;
      for (int k = 0; k <= TERMS; k++) begin
        if (ROW_OWNER[k] == 2'(l) && pass_entry[l][9:5] == 5'(k)) begin
          pass_row[l] = pass_row[l] | row_vector[k];
        end
      end
    end
  end

  // Check an entry only with a row, since pass_entry loads one cycle into the pass
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!reset && phase == PHASE_PASSES && row_valid && pass_entry[l][10]) begin
        assert (ROW_OWNER[pass_entry[l][9:5]] == 2'(l));
      end
      if (!reset && lane_3[l].op && lane_3[l].b_source == SOURCE_SOLUTION) begin
        assert (ROW_OWNER[5'(lane_3[l].solution_index)] == 2'(l));
      end
    end
  end

  function automatic logic [31:0] pick_operand(input logic [1:0] source, input logic low,
                                               input logic [61:0] broadcast_value,
                                               input logic [61:0] bank_value,
                                               input logic [61:0] solution_value);
    case (source)
      SOURCE_BROADCAST: return word_half(broadcast_value, low);
      SOURCE_BANK: return word_half(bank_value, low);
      SOURCE_SOLUTION: return word_half(solution_value, low);
      default: return 32'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (phase == PHASE_PASSES) begin
        op_a[l] <= pass_row[l];
        op_b[l] <= row_vector[pass_entry[l][4:0]];
        op_clear[l] <= first_row;
        op_shift[l] <= 1'b0;
      end else begin
        op_a[l] <= pick_operand(lane_3[l].a_source, lane_3[l].a_low, broadcast_word, factor_word[l],
                                solution_word[l]);
        op_b[l] <= pick_operand(lane_3[l].b_source, lane_3[l].b_low, broadcast_word, factor_word[l],
                                solution_word[l]);
        op_clear[l] <= lane_3[l].clear;
        op_shift[l] <= lane_3[l].shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        op_valid[l] <= 1'b0;
      end else if (phase == PHASE_PASSES) begin
        op_valid[l] <= row_valid && pass_entry[l][10];
      end else begin
        op_valid[l] <= lane_3[l].op;
      end
    end
  end

  // Keep each slot's entry until its sum lands
  logic pending_clk;

  dpd_clock_gate u_pending_gate (
    .clk(clk),
    .enable(control_3.last),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    entry_pending <= entry_word;
  end

  // Copy row j + 1 into the broadcast buffer as its owner reads it
  assign copy_word = factor_word[control_3.copy_lane];

  // Sums landing in the accumulators

  logic sum_landed;
  generate_t capture_mode;
  logic [4:0] capture_column;
  logic [2:0] capture_slot;
  logic [5:0] capture_pass;
  logic [10:0] capture_entry [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      op_last <= 1'b0;
      last_delay <= '0;
    end else begin
      op_last <= (phase == PHASE_PASSES) ? (row_valid && row_last) : control_3.last;
      last_delay <= {last_delay[MAC_LATENCY-2:0], op_last};
    end
  end

  assign sum_landed = last_delay[MAC_LATENCY-1];
  assign back_landed = sum_landed && capture_mode == GEN_BACK;

  always_ff @(posedge clk) begin
    if (phase == PHASE_PASSES && row_valid && row_last) begin
      capture_mode <= GEN_IDLE;
      capture_pass <= pass_count;
      capture_entry <= pass_entry;
    end else if (control_3.last) begin
      capture_mode <= control_3.mode;
      capture_column <= control_3.column;
      capture_slot <= control_3.slot;
    end
  end

  // Lane results waiting for the root unit or the scale path
  typedef struct packed {
    logic valid;
    logic pivot;
    logic pass;
    logic signed [40:0] value_i;
    logic signed [40:0] value_q;
    logic [4:0] row;
    logic [4:0] column;
    logic [5:0] address;
  } lane_result_t;

  lane_result_t landed [LANES];
  lane_result_t result [LANES];
  lane_result_t spare [LANES];
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_pivot;
  logic signed [40:0] result_i [LANES];
  logic signed [40:0] result_q [LANES];
  logic [4:0] result_row [LANES];
  logic [4:0] result_column [LANES];
  logic [5:0] result_address [LANES];
  logic [42:0] back_target_i;
  logic [42:0] back_target_q;
  logic [LANES-1:0] back_mask;
  logic back_pending;
  logic signed [40:0] back_value_i;
  logic signed [40:0] back_value_q;
  logic [4:0] back_index;
  logic residual_summed;

  // Look up the step's lanes behind the capture, well before the sums land
  always_ff @(posedge clk) begin
    back_mask <= BACK_MASKS[capture_column[3:0]];
  end

  logic back_word_clk;

  dpd_clock_gate u_back_word_gate (
    .clk(clk),
    .enable(control_3.last && control_3.mode == GEN_BACK),
    .test_enable(scan_en),
    .gated_clk(back_word_clk)
  );

  // Keep z[k] >> 10 rather than the word, to take the negation off the
  // back-substitution add. The target also holds the +1 of every inverted
  // lane sum below.
  always_ff @(posedge back_word_clk) begin
    back_target_i <= 43'(signed'(broadcast_word[61:31]) >>> 10) + 43'(LANES);
    back_target_q <= 43'((-42'(signed'(broadcast_word[30:0]))) >>> 10) + 43'(LANES);
  end

  // Look up each lane's job, address and minuend behind the capture
  logic [ENTRY_BITS-1:0] capture_job [LANES];
  logic [5:0] capture_address [LANES];
  logic signed [40:0] capture_minuend [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [ENTRY_BITS-1:0] job;
      job = job_entry(capture_column[3:0], 2'(l), capture_slot);
      capture_job[l] <= job;
      capture_address[l] <= place_address(job[4:0], capture_column);
      // Share one subtractor between the pivot and the entry, because a
      // pivot's imaginary part is never read
      capture_minuend[l] <= job[5] ? 41'(diagonal_load) : 41'(signed'(entry_pending[l][61:31]));
    end
  end

  // Each lane holds its sum in a result register and one spare, so that a
  // slot can land while the sums of the slot before wait for their root
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [10:0] entry;
      logic [ENTRY_BITS-1:0] job;
      entry = capture_entry[l];
      job = capture_job[l];
      landed[l] = '0;
      if (capture_mode == GEN_IDLE) begin
        landed[l].valid = sum_landed && entry[10];
        landed[l].pivot = (entry[9:5] == entry[4:0]);
        landed[l].pass = 1'b1;
        landed[l].value_i = 41'(signed'(acc_i[l]));
        landed[l].value_q = 41'(signed'(acc_q[l]));
        landed[l].row = entry[9:5];
        landed[l].column = entry[4:0];
        landed[l].address = capture_pass;
      end else begin
        landed[l].valid = sum_landed && (capture_mode == GEN_CHOLESKY) && job[6];
        landed[l].pivot = job[5];
        landed[l].value_i = 41'(select_sum(80'(capture_minuend[l]), ~80'(signed'(acc_i[l])), 1'b1));
        landed[l].value_q = 41'(select_sum(80'(signed'(entry_pending[l][30:0])), ~80'(signed'(acc_q[l])), 1'b1));
        landed[l].row = job[4:0];
        landed[l].column = capture_column;
        landed[l].address = capture_address[l];
      end
    end
  end

  // Send a landing pivot straight to the root unit, which is free by then,
  // rather than through its result register
  logic [LANES-1:0] pivot_landing;
  logic [LANES-1:0] kept;

  always_comb begin
    direct_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      pivot_landing[l] = landed[l].valid && landed[l].pivot && !landed[l].pass;
      if (pivot_landing[l]) direct_lane = 2'(l);
    end
    root_direct = (|pivot_landing) && !root_busy && !root_start_solve;
    for (int l = 0; l < LANES; l++) begin
      kept[l] = landed[l].valid && !(root_direct && direct_lane == 2'(l));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset || phase == PHASE_IDLE) begin
        result[l].valid <= 1'b0;
        spare[l].valid <= 1'b0;
      end else if (kept[l]) begin
        if (result[l].valid && !consume[l]) begin
          spare[l] <= landed[l];
        end else if (spare[l].valid) begin
          result[l] <= spare[l];
          spare[l] <= landed[l];
        end else begin
          result[l] <= landed[l];
        end
      end else if (consume[l]) begin
        result[l] <= spare[l];
        spare[l].valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result_valid[l] = result[l].valid;
      result_pivot[l] = result[l].pivot;
      result_pass[l] = result[l].pass;
      result_i[l] = result[l].value_i;
      result_q[l] = result[l].value_q;
      result_row[l] = result[l].row;
      result_column[l] = result[l].column;
      result_address[l] = result[l].address;
    end
  end

  // Subtract the step's lane sums from the target in carry-save form, then
  // resolve once. Each step takes three rows from the head of the list and
  // appends two.
  localparam int BACK_ROWS = LANES + 1;

  logic [42:0] back_rows_i [3*BACK_ROWS-4];
  logic [42:0] back_rows_q [3*BACK_ROWS-4];

  always_comb begin
    back_rows_i[0] = back_target_i;
    back_rows_q[0] = back_target_q;
    for (int l = 0; l < LANES; l++) begin
      back_rows_i[l + 1] = back_mask[l] ? ~43'(signed'(acc_i[l])) : '1;
      back_rows_q[l + 1] = back_mask[l] ? ~43'(signed'(acc_q[l])) : '1;
    end
    for (int index = 0; index < BACK_ROWS - 2; index++) begin
      back_rows_i[BACK_ROWS + 2 * index] = back_rows_i[3 * index] ^ back_rows_i[3 * index + 1]
                                           ^ back_rows_i[3 * index + 2];
      back_rows_i[BACK_ROWS + 2 * index + 1] = ((back_rows_i[3 * index] & back_rows_i[3 * index + 1])
                                               | (back_rows_i[3 * index] & back_rows_i[3 * index + 2])
                                               | (back_rows_i[3 * index + 1] & back_rows_i[3 * index + 2])) << 1;
      back_rows_q[BACK_ROWS + 2 * index] = back_rows_q[3 * index] ^ back_rows_q[3 * index + 1]
                                           ^ back_rows_q[3 * index + 2];
      back_rows_q[BACK_ROWS + 2 * index + 1] = ((back_rows_q[3 * index] & back_rows_q[3 * index + 1])
                                               | (back_rows_q[3 * index] & back_rows_q[3 * index + 2])
                                               | (back_rows_q[3 * index + 1] & back_rows_q[3 * index + 2])) << 1;
    end
  end

  // Add the residual's three lane sums in carry-save form
  logic [42:0] residual_rows [3];
  logic [42:0] residual_partial_sum;
  logic [42:0] residual_partial_carry;
  logic signed [42:0] residual_total;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      residual_rows[l] = 43'(signed'(acc_i[l]));
    end
    residual_partial_sum = residual_rows[0] ^ residual_rows[1] ^ residual_rows[2];
    residual_partial_carry = ((residual_rows[0] & residual_rows[1]) | (residual_rows[0] & residual_rows[2])
                              | (residual_rows[1] & residual_rows[2])) << 1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_summed <= 1'b0;
    end else begin
      residual_summed <= sum_landed && capture_mode == GEN_RESIDUAL;
    end
  end

  logic residual_clk;

  dpd_clock_gate u_residual_gate (
    .clk(clk),
    .enable(sum_landed && capture_mode == GEN_RESIDUAL),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_total <= signed'(43'(select_sum(80'(residual_partial_sum), 80'(residual_partial_carry), 1'b0)));
  end

  // Use of the lane results

  logic norm_pending;
  logic signed [33:0] norm_value_i;
  logic signed [33:0] norm_value_q;
  scale_tag_t norm_tag;
  logic coef_u_pending;
  logic signed [33:0] coef_u_value_i;
  logic signed [33:0] coef_u_value_q;
  logic [4:0] coef_u_index;
  logic coef_v_pending;
  logic signed [33:0] coef_v_value_i;
  logic signed [33:0] coef_v_value_q;
  logic [4:0] coef_v_index;
  logic sigma_pending;
  logic scale_spacing;
  logic [LANES-1:0] eligible_scale;
  logic [LANES-1:0] eligible_root;
  logic [1:0] scale_lane;
  logic scale_from_lane;
  logic [1:0] root_lane;
  logic root_from_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_waiting[l] = result_valid[l] && !result_pivot[l] && !result_pass[l]
                       && (result_row[l] == result_column[l] + 5'd1);
      eligible_scale[l] = result_valid[l] && !result_pivot[l]
                          && (result_pass[l]
                              || (result_column[l] == columns_done
                                  && (pivot_ready[result_column[l][3:0]]
                                      || (root_forward && root_index[3:0] == result_column[l][3:0]))));
      eligible_root[l] = result_valid[l] && result_pivot[l];
    end
  end

  // Pick the scale-path op of this cycle
  logic [4:0] pick_row;
  logic [4:0] pick_column;
  logic factor_sigma;
  logic factor_pivot;
  logic [4:0] factor_index;
  logic [1:0] shift_kind;
  logic [4:0] shift_first;
  logic [4:0] shift_second;
  logic [6:0] shift_base;

  // Shift kinds: fixed, pivot root, sum of two diagonal shifts, difference
  localparam logic [1:0] SHIFT_FIXED = 2'd0;
  localparam logic [1:0] SHIFT_PIVOT = 2'd1;
  localparam logic [1:0] SHIFT_SUM = 2'd2;
  localparam logic [1:0] SHIFT_DIFFERENCE = 2'd3;

  always_comb begin
    scale_issue = 1'b0;
    scale_from_lane = 1'b0;
    scale_lane = 2'd0;
    scale_value_i = '0;
    scale_value_q = '0;
    scale_round = 1'b0;
    scale_width = 2'd2;
    scale_tag = '0;
    pick_row = '0;
    pick_column = '0;
    factor_sigma = 1'b0;
    factor_pivot = 1'b0;
    factor_index = '0;
    shift_kind = SHIFT_FIXED;
    shift_first = '0;
    shift_second = '0;
    shift_base = 7'd31;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (eligible_scale[l]) begin
        scale_lane = 2'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (eligible_scale[l] && row_waiting[l]) begin
        scale_lane = 2'(l);
      end
    end
    pick_row = result_row[scale_lane];
    pick_column = result_column[scale_lane];
    if (norm_pending) begin
      scale_issue = 1'b1;
      scale_value_i = 41'(norm_value_i);
      scale_value_q = 41'(norm_value_q);
      if (norm_tag.kind == SCALE_CHOLESKY) begin
        factor_pivot = 1'b1;
        shift_kind = SHIFT_PIVOT;
      end else begin
        factor_index = norm_tag.column;
      end
      scale_width = 2'd1;
      scale_tag = norm_tag;
    end else if (back_pending) begin
      scale_issue = 1'b1;
      scale_value_i = back_value_i;
      scale_value_q = back_value_q;
      factor_pivot = 1'b1;
      factor_index = back_index;
      shift_kind = SHIFT_PIVOT;
      scale_width = 2'd1;
      scale_tag.kind = SCALE_BACK;
      scale_tag.row = back_index;
    end else if (coef_v_pending) begin
      scale_issue = 1'b1;
      scale_value_i = 41'(coef_v_value_i);
      scale_value_q = 41'(coef_v_value_q);
      factor_sigma = 1'b1;
      shift_kind = SHIFT_DIFFERENCE;
      shift_first = coef_v_index;
      shift_second = 5'(TERMS);
      shift_base = 7'd36 + 7'({coef_v_index[3:2], 1'b1});
      scale_round = 1'b1;
      scale_width = 2'd0;
      scale_tag.kind = SCALE_COEF_V;
      scale_tag.row = coef_v_index;
    end else if (coef_u_pending) begin
      scale_issue = 1'b1;
      scale_value_i = 41'(coef_u_value_i);
      scale_value_q = 41'(coef_u_value_q);
      factor_index = coef_u_index;
      scale_tag.kind = SCALE_COEF_U;
      scale_tag.row = coef_u_index;
    end else if (|eligible_scale) begin
      scale_issue = 1'b1;
      scale_from_lane = 1'b1;
      scale_value_i = result_i[scale_lane];
      scale_value_q = result_q[scale_lane];
      scale_tag.lane = scale_lane;
      scale_tag.row = pick_row;
      scale_tag.column = pick_column;
      scale_tag.address = result_address[scale_lane];
      if (result_pass[scale_lane]) begin
        factor_index = pick_row;
        shift_kind = SHIFT_SUM;
        shift_first = pick_row;
        shift_second = pick_column;
        scale_width = 2'd2;
        scale_tag.kind = SCALE_NORM_W;
      end else begin
        factor_pivot = 1'b1;
        factor_index = pick_column;
        shift_kind = SHIFT_PIVOT;
        scale_width = 2'd1;
        scale_tag.kind = SCALE_CHOLESKY;
      end
    end else if (sigma_pending) begin
      scale_issue = 1'b1;
      scale_value_i = 41'(scaled_energy);
      factor_index = 5'(TERMS);
      shift_base = 7'd32;
      scale_tag.kind = SCALE_SIGMA;
    end
    if (scale_spacing) begin
      scale_issue = 1'b0;
      scale_from_lane = 1'b0;
    end
  end

  // Read each root table once, at the index of the chosen op. A pivot root
  // is taken from the root unit in the cycle it completes, a cycle before
  // its table entry holds it.
  logic factor_forward;

  assign factor_forward = root_forward && (factor_index[3:0] == root_index[3:0]);

  always_comb begin
    if (factor_sigma) begin
      scale_factor = sigma_m;
    end else if (factor_pivot && factor_forward) begin
      scale_factor = root_result;
    end else if (factor_pivot) begin
      scale_factor = pivot_root[factor_index[3:0]];
    end else begin
      scale_factor = diagonal_root[factor_index];
    end
    case (shift_kind)
      SHIFT_PIVOT: scale_shift = 6'(shift_base + 7'(signed'(factor_forward ? root_shift
                                                                           : pivot_shift[factor_index[3:0]])));
      SHIFT_SUM: scale_shift = 6'(shift_base + 7'(signed'(diagonal_shift[shift_first]))
                                  + 7'(signed'(diagonal_shift[shift_second])));
      SHIFT_DIFFERENCE: scale_shift = 6'(shift_base + 7'(signed'(diagonal_shift[shift_first]))
                                         - 7'(signed'(diagonal_shift[shift_second])));
      default: scale_shift = 6'(shift_base);
    endcase
  end

  // Space the issues by two cycles for the shared multiplier
  always_ff @(posedge clk) begin
    if (reset) begin
      scale_spacing <= 1'b0;
    end else begin
      scale_spacing <= scale_issue;
    end
  end

  // Pick the root of this cycle
  always_comb begin
    root_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (eligible_root[l]) root_lane = 2'(l);
    end
    root_from_lane = (|eligible_root) && !root_busy && !root_start_solve && !root_direct;
  end

  assign root_start_solve = (phase == PHASE_IDLE) && solve_start;
  assign root_value_bad = result_i[root_lane][40] || (result_i[root_lane] == 41'd0);

  always_comb begin
    consume = '0;
    if (scale_from_lane) consume[scale_lane] = 1'b1;
    if (root_from_lane) consume[root_lane] = 1'b1;
  end

  // A direct pivot is checked for sign at once, and a zero pivot fails in
  // the root unit
  assign root_start = root_start_solve || root_direct || (root_from_lane && !root_value_bad);

  always_comb begin
    if (root_start_solve) begin
      root_value = 40'(33'h40000000 + 33'(loading));
    end else if (root_direct) begin
      root_value = landed[direct_lane].value_i[39:0];
    end else begin
      root_value = result_i[root_lane][39:0];
    end
  end

  assign root_forward = root_done && !root_fail && root_for_pivot && !pivot_fail_flag;

  // Root bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      root_busy <= 1'b0;
    end else if (root_start) begin
      root_busy <= 1'b1;
    end else if (root_done) begin
      root_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (root_start_solve) begin
      root_for_pivot <= 1'b1;
      root_index <= 5'd0;
    end else if (root_direct) begin
      root_for_pivot <= 1'b1;
      root_index <= capture_column;
    end else if (root_from_lane) begin
      root_for_pivot <= !result_pass[root_lane];
      root_index <= result_pass[root_lane] ? result_row[root_lane] : result_column[root_lane];
    end
  end

  // Root tables in gated registers, one gate per entry
  for (genvar e = 0; e <= TERMS; e++) begin : diagonal_roots
    logic root_clk;

    dpd_clock_gate u_root_gate (
      .clk(clk),
      .enable(root_done && !root_fail && !root_for_pivot && root_index == 5'(e)),
      .test_enable(scan_en),
      .gated_clk(root_clk)
    );

    logic [31:0] entry_root;
    logic signed [4:0] entry_shift;

    always_ff @(posedge root_clk) begin
      entry_root <= root_result;
      entry_shift <= root_shift;
    end

    assign diagonal_root[e] = entry_root;
    assign diagonal_shift[e] = entry_shift;

    if (e == TERMS) begin : energy
      logic [31:0] energy_value;

      always_ff @(posedge root_clk) begin
        energy_value <= root_normalized;
      end

      assign scaled_energy = energy_value;
    end
  end

  for (genvar e = 0; e < TERMS; e++) begin : pivot_roots
    logic root_clk;

    dpd_clock_gate u_root_gate (
      .clk(clk),
      .enable(root_done && !root_fail && root_for_pivot && root_index[3:0] == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(root_clk)
    );

    logic [31:0] entry_root;
    logic signed [4:0] entry_shift;

    always_ff @(posedge root_clk) begin
      entry_root <= root_result;
      entry_shift <= root_shift;
    end

    assign pivot_root[e] = entry_root;
    assign pivot_shift[e] = entry_shift;
  end

  // Pending scale-path ops fed by earlier results
  always_ff @(posedge clk) begin
    if (reset || phase == PHASE_IDLE) begin
      norm_pending <= 1'b0;
      coef_u_pending <= 1'b0;
      coef_v_pending <= 1'b0;
      back_pending <= 1'b0;
    end else begin
      if (scale_valid && (scale_result_tag.kind == SCALE_NORM_W || column_zero_result)) begin
        norm_pending <= 1'b1;
      end else if (norm_pending && !scale_spacing) begin
        norm_pending <= 1'b0;
      end
      if (scale_valid && scale_result_tag.kind == SCALE_COEF_U) begin
        coef_v_pending <= 1'b1;
      end else if (coef_v_pending && !norm_pending && !back_pending && !scale_spacing) begin
        coef_v_pending <= 1'b0;
      end
      if (back_landed) begin
        back_pending <= 1'b1;
      end else if (back_pending && !norm_pending && !scale_spacing) begin
        back_pending <= 1'b0;
      end
      if (scale_valid && scale_result_tag.kind == SCALE_BACK) begin
        coef_u_pending <= 1'b1;
      end else if (coef_u_pending && !norm_pending && !coef_v_pending && !back_pending && !scale_spacing) begin
        coef_u_pending <= 1'b0;
      end
    end
  end

  // Hold the operands of the pending ops in gated registers
  logic norm_clk;
  logic coef_v_clk;
  logic coef_u_clk;
  logic back_clk;

  dpd_clock_gate u_norm_gate (
    .clk(clk),
    .enable(scale_valid && (scale_result_tag.kind == SCALE_NORM_W || column_zero_result)),
    .test_enable(scan_en),
    .gated_clk(norm_clk)
  );

  dpd_clock_gate u_coef_v_gate (
    .clk(clk),
    .enable(scale_valid && scale_result_tag.kind == SCALE_COEF_U),
    .test_enable(scan_en),
    .gated_clk(coef_v_clk)
  );

  dpd_clock_gate u_coef_u_gate (
    .clk(clk),
    .enable(scale_valid && scale_result_tag.kind == SCALE_BACK),
    .test_enable(scan_en),
    .gated_clk(coef_u_clk)
  );

  dpd_clock_gate u_back_gate (
    .clk(clk),
    .enable(back_landed),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_value_i <= scale_result_i;
    norm_value_q <= scale_result_q;
    norm_tag <= scale_result_tag;
    norm_tag.kind <= column_zero_result ? SCALE_CHOLESKY : SCALE_NORM_A;
  end

  always_ff @(posedge coef_v_clk) begin
    coef_v_value_i <= scale_result_i;
    coef_v_value_q <= scale_result_q;
    coef_v_index <= scale_result_tag.row;
  end

  always_ff @(posedge coef_u_clk) begin
    coef_u_value_i <= scale_result_i;
    coef_u_value_q <= scale_result_q;
    coef_u_index <= scale_result_tag.row;
  end

  always_ff @(posedge back_clk) begin
    back_value_i <= 41'(select_sum(80'(back_rows_i[3 * BACK_ROWS - 6]), 80'(back_rows_i[3 * BACK_ROWS - 5]), 1'b0));
    back_value_q <= 41'(select_sum(80'(back_rows_q[3 * BACK_ROWS - 6]), 80'(back_rows_q[3 * BACK_ROWS - 5]), 1'b0));
    back_index <= capture_column;
  end

  // Column 0 of the factor needs no sums, so each A[k][0] is scaled by the
  // root of 2^30 + LOADING as soon as it is normalized
  assign column_zero_result = scale_valid && scale_result_tag.kind == SCALE_NORM_A && scale_result_tag.column == 5'd0;

  // Scale results into the banks, the broadcast rows and the coefficients
  assign scale_word = {scale_result_i[30:0], scale_result_q[30:0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < TERMS; e++) begin
        broadcast_copy_hit[b][e] = control_3.copy && (control_3.buffer != 1'(b)) && (control_3.index == 4'(e))
                                   && (control_3.mode == GEN_CHOLESKY);
        broadcast_scale_hit[b][e] = 1'b0;
        if (scale_valid && scale_result_tag.kind == SCALE_CHOLESKY
            && scale_result_tag.row == scale_result_tag.column + 5'd1) begin
          broadcast_scale_hit[b][e] = (scale_result_tag.row[0] == 1'(b)) && (scale_result_tag.column == 5'(e));
        end
        if (scale_valid && scale_result_tag.kind == SCALE_BACK) begin
          broadcast_scale_hit[b][e] = (b == 1) && (scale_result_tag.row == 5'(e));
        end
        if (scale_valid && scale_result_tag.kind == SCALE_COEF_V) begin
          broadcast_scale_hit[b][e] = (b == 0) && (scale_result_tag.row == 5'(e));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wr_en <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bank_wr_en[l] <= scale_valid && (scale_result_tag.lane == 2'(l))
                         && ((scale_result_tag.kind == SCALE_NORM_A && !column_zero_result)
                             || scale_result_tag.kind == SCALE_CHOLESKY);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_addr <= scale_result_tag.address;
    bank_wr_data <= {scale_result_i[31:0], scale_result_q[31:0]};
  end

  always_ff @(posedge clk) begin
    if (scale_valid && scale_result_tag.kind == SCALE_SIGMA) begin
      sigma_m <= scale_result_i[31:0];
    end
  end

  // Phase control

  assign settle_ready = !op_last && !(|last_delay) && !(|result_valid) && !root_busy && !norm_pending
                        && (scale_in_flight == 3'd0) && !scale_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_in_flight <= 3'd0;
    end else begin
      scale_in_flight <= scale_in_flight + 3'(scale_issue) - 3'(scale_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (pass_start) begin
        pass_entry[l] <= schedule_entry(LANE_COUNT, 2'(l), pass_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      pass_start <= 1'b0;
      solve_done <= 1'b0;
      coef_wr_en <= 1'b0;
      sigma_pending <= 1'b0;
      first_row <= 1'b0;
      pass_count <= 6'd0;
    end else begin
      pass_start <= 1'b0;
      solve_done <= 1'b0;
      coef_wr_en <= 1'b0;
      if (scale_issue && scale_tag.kind == SCALE_SIGMA) sigma_pending <= 1'b0;
      if (row_valid) first_row <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (solve_start) begin
            phase <= PHASE_PASSES;
            pass_start <= 1'b1;
            pass_count <= 6'd0;
            first_row <= 1'b1;
          end
        end
        PHASE_PASSES: begin
          if (row_valid && row_last) begin
            first_row <= 1'b1;
            if (pass_count == 6'(PASSES - 1)) begin
              phase <= PHASE_SETTLE;
            end else begin
              pass_count <= pass_count + 6'd1;
              pass_start <= 1'b1;
            end
          end
        end
        PHASE_SETTLE: begin
          if (settle_ready) begin
            if (saturation_flag || pivot_fail_flag) begin
              phase <= PHASE_ABORT;
            end else begin
              phase <= PHASE_SOLVE;
              sigma_pending <= 1'b1;
            end
          end
        end
        PHASE_SOLVE: begin
          if (pivot_fail_flag) begin
            phase <= PHASE_ABORT;
          end else if (coef_count == 5'd16) begin
            phase <= PHASE_COEF_WAIT;
          end
        end
        PHASE_COEF_WAIT: begin
          if (coef_buf_free) begin
            phase <= PHASE_COEF_WRITE;
          end
        end
        PHASE_COEF_WRITE: begin
          coef_wr_en <= 1'b1;
          if (write_index == 4'd15) begin
            phase <= PHASE_IDLE;
            solve_done <= 1'b1;
          end
        end
        PHASE_ABORT: begin
          if (abort_count == 5'd31) begin
            phase <= PHASE_IDLE;
            solve_done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_COEF_WRITE) begin
      coef_wr_index <= write_index;
    end
  end

  assign coef_wr_data = {broadcast_word[46:31], broadcast_word[15:0]};

  // Flags and counters of one solve
  always_ff @(posedge clk) begin
    if (reset || (phase == PHASE_IDLE && solve_start)) begin
      saturation_flag <= 1'b0;
      pivot_fail_flag <= 1'b0;
      clipped_flag <= 1'b0;
      columns_done <= 5'd0;
      column_writes <= 5'd0;
      row_done <= {{TERMS{1'b0}}, 1'b1};
      pivot_ready <= '0;
      solution_lowest <= 5'd16;
      coef_count <= 5'd0;
      write_index <= 4'd0;
      abort_count <= 5'd0;
      diagonal_load <= 33'h40000000 + 33'(loading);
    end else begin
      if (sum_landed && capture_mode == GEN_IDLE) begin
        for (int l = 0; l < LANES; l++) begin
          if (capture_entry[l][10] && acc_saturated[l]) saturation_flag <= 1'b1;
        end
      end
      if (root_from_lane && root_value_bad) pivot_fail_flag <= 1'b1;
      if (root_direct && landed[direct_lane].value_i[40]) pivot_fail_flag <= 1'b1;
      if (root_done && root_fail) pivot_fail_flag <= 1'b1;
      if (root_forward) pivot_ready[root_index[3:0]] <= 1'b1;
      if (scale_valid && scale_result_tag.kind == SCALE_CHOLESKY) begin
        if (scale_result_tag.row == scale_result_tag.column + 5'd1) row_done[scale_result_tag.row] <= 1'b1;
        if (column_writes + 5'd1 == 5'd16 - columns_done) begin
          column_writes <= 5'd0;
          columns_done <= columns_done + 5'd1;
        end else begin
          column_writes <= column_writes + 5'd1;
        end
      end
      if (scale_valid && scale_result_tag.kind == SCALE_BACK) solution_lowest <= scale_result_tag.row;
      if (scale_valid && scale_result_tag.kind == SCALE_COEF_V) begin
        coef_count <= coef_count + 5'd1;
        if (scale_clipped) clipped_flag <= 1'b1;
      end
      if (phase == PHASE_COEF_WRITE) write_index <= write_index + 4'd1;
      if (phase == PHASE_ABORT) abort_count <= abort_count + 5'd1;
    end
  end

  // Status and residual, valid with solve_done
  always_ff @(posedge clk) begin
    if (reset) begin
      solve_status <= 4'd0;
      residual <= 32'd0;
    end else if (phase == PHASE_COEF_WRITE && write_index == 4'd15) begin
      solve_status <= {clipped_flag, 3'b000};
      residual <= residual_value;
    end else if (phase == PHASE_ABORT && abort_count == 5'd31) begin
      solve_status <= {1'b0, !saturation_flag && pivot_fail_flag, saturation_flag, 1'b0};
      residual <= 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_summed) residual_value <= 32'(43'(ONE_Q30) - residual_total);
  end

  // Checks

  // The row turnaround is a fixed pipeline of 15 cycles when the root unit
  // is free as the pivot lands and the sum of row j + 1 waits in its result
  // register as the root completes. Neither Verilator nor read_slang accepts
  // a cycle-range property, so these two conditions are asserted instead.
  always_ff @(posedge clk) begin
    if (!reset && sum_landed && capture_mode == GEN_CHOLESKY && capture_slot == 3'd0 && capture_column != 5'd0) begin
      assert (!root_busy);
    end
    if (!reset && root_done && root_for_pivot && root_index != 5'd0 && !root_fail) begin
      assert (|row_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && sum_landed && capture_mode == GEN_CHOLESKY) begin
      for (int l = 0; l < LANES; l++) begin
        assert (!(landed[l].valid && result[l].valid && spare[l].valid && !consume[l]));
      end
    end
  end

  // Count the edges from the one at which the accumulator takes the last
  // term of pivot j to the one at which the factor bank stores L[j+1][j],
  // and fail any row that takes more than 16. The bank stores the word one
  // edge after the scale result is registered on the write port.
  localparam int TURNAROUND_LIMIT = 16;

  logic turnaround_open;
  logic [4:0] turnaround_edges;
  logic turnaround_start;
  logic turnaround_end;

  assign turnaround_start = sum_landed && capture_mode == GEN_CHOLESKY && capture_slot == 3'd0
                            && capture_column != 5'd0;
  assign turnaround_end = scale_valid && scale_result_tag.kind == SCALE_CHOLESKY
                          && scale_result_tag.row == scale_result_tag.column + 5'd1
                          && scale_result_tag.column != 5'd0;

  always_ff @(posedge clk) begin
    if (reset || phase != PHASE_SOLVE || pivot_fail_flag) begin
      turnaround_open <= 1'b0;
      turnaround_edges <= 5'd0;
    end else if (turnaround_start) begin
      turnaround_open <= 1'b1;
      turnaround_edges <= 5'd1;
    end else if (turnaround_end) begin
      turnaround_open <= 1'b0;
    end else if (turnaround_open && turnaround_edges != 5'd31) begin
      turnaround_edges <= turnaround_edges + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && turnaround_start) begin
      assert (!turnaround_open);
    end
    if (!reset && turnaround_open) begin
      assert (32'(turnaround_edges) + 2 <= TURNAROUND_LIMIT);
    end
  end

endmodule
