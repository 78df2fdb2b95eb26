// Tranent-DPD top-level testbench

module tranent_dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Ring node and register map
  localparam logic [7:0] NODE_ADDRESS = 8'h2D;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MASK_LO = 8'h02;
  localparam logic [7:0] REG_MASK_HI = 8'h03;
  localparam logic [7:0] REG_LOADING = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_CHAINS_DONE = 8'h06;
  localparam logic [7:0] REG_DELAY_0 = 8'h07;
  localparam logic [7:0] REG_DELAY_1 = 8'h08;
  localparam logic [7:0] REG_RESIDUAL = 8'h09;
  localparam logic [7:0] REG_SNAPSHOT_LOAD = 8'h10;
  localparam logic [7:0] REG_SNAPSHOT_CHAIN = 8'h11;
  localparam logic [7:0] REG_SNAPSHOT_COEF = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5444_0001;
  localparam logic [31:0] LOADING_RESET = 32'h0000_0400;

  // STATUS fields
  localparam logic [31:0] STATUS_PHASE_KNOWN = 32'h0000_0001;
  localparam logic [31:0] STATUS_ACTIVE = 32'h0000_0002;
  localparam logic [31:0] STATUS_PHASE_ERROR = 32'h0000_0004;
  localparam logic [31:0] STATUS_CAPTURE_ABORT = 32'h0000_0008;
  localparam logic [31:0] STATUS_WITHHELD = 32'h0000_0070;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_00FC;
  localparam logic [31:0] STATUS_LAST_CHAIN = 32'h0000_3F00;

  // Case storage
  localparam int SLOTS = 2;
  localparam int MAX_CHAINS = 16;
  localparam int REF_WORDS = 1024;
  localparam int OBS_WORDS = 512;
  localparam int EXP_WORDS = 24;
  localparam int CAPTURE_CYCLES = 2 * REF_WORDS;

  // Measured cycle budget of the workload sweep at three lanes
  localparam longint BUDGET_CHAIN_CYCLES = 32570;
  localparam longint BUDGET_PERIOD_CYCLES = 30208;

  // Port drive instants after the clock edges
  localparam real CORE_TICK_NS = 0.15;
  localparam real RING_TICK_NS = 1.0;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic div_sync = 1'b0;
  logic [31:0] ref_data = '0;
  logic [5:0] ref_chain = '0;
  logic ref_valid = 1'b0;
  logic [31:0] coef_data;
  logic [3:0] coef_index;
  logic [5:0] coef_chain;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [31:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tranent_dpd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .div_sync(div_sync),
    .ref_data(ref_data),
    .ref_chain(ref_chain),
    .ref_valid(ref_valid),
    .coef_data(coef_data),
    .coef_index(coef_index),
    .coef_chain(coef_chain),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting
  string test_name = "workload";
  bit verbose = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    if (finished) return;
    finished = 1'b1;
    $display("[%0.3f ns] BENCH FAIL %s: %s", $realtime, test_name, message);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word[30:0]) % limit;
  endfunction

  // Clocks
  real core_period_ns = 1.017253;
  real core_high_ns = 0.508;
  real core_low_ns = 0.509;
  bit core_clock_hold = 1'b0;
  bit scan_clock_run = 1'b0;

  initial begin : core_clock_source
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.017253;
    end
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(2.0);
    forever begin
      if (core_clock_hold) wait (!core_clock_hold);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin : ring_clock_source
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    #(3.0 + real'(seed_value % 9) * 0.37);
    forever begin
      clk_ring = 1'b1;
      #(5.0);
      clk_ring = 1'b0;
      #(5.0);
    end
  end

  initial begin : scan_clock_source
    forever begin
      if (!scan_clock_run) wait (scan_clock_run);
      clk_scan = 1'b1;
      #(5.0);
      clk_scan = 1'b0;
      #(5.0);
    end
  end

  // Case files
  logic [31:0] ref_memory [SLOTS * MAX_CHAINS * REF_WORDS];
  logic [31:0] obs_memory [SLOTS * MAX_CHAINS * OBS_WORDS];
  logic [31:0] exp_memory [SLOTS * MAX_CHAINS * EXP_WORDS];
  int case_chains [SLOTS];
  string case_names [SLOTS];

  function automatic bit is_space(input byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
  endfunction

  function automatic bit is_hex_digit(input byte character);
    return (character >= 8'h30 && character <= 8'h39) || (character >= 8'h41 && character <= 8'h46) ||
           (character >= 8'h61 && character <= 8'h66) || character == 8'h5F;
  endfunction

  function automatic int read_hex_file(input string path, input int kind, input int base, input int limit);
    int descriptor;
    string line;
    string rest;
    logic [31:0] word;
    int count;
    int line_number;
    int first;
    int last;
    int token_end;
    int digits;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 0;
    end
    count = 0;
    line_number = 0;
    while ($fgets(line, descriptor) > 0) begin
      line_number++;

      // Trim the line
      first = 0;
      last = line.len() - 1;
      while (first <= last && is_space(line[first])) first++;
      while (last >= first && is_space(line[last])) last--;
      if (last < first) continue;
      if (last > first && line[first] == 8'h2F && line[first + 1] == 8'h2F) continue;

      // Take one hex word and allow a trailing comment
      token_end = first;
      digits = 0;
      while (token_end <= last && !is_space(line[token_end])) begin
        if (!is_hex_digit(line[token_end])) begin
          fail($sformatf("%s line %0d cannot be parsed: %s", path, line_number, line.substr(first, last)));
          $fclose(descriptor);
          return 0;
        end
        if (line[token_end] != 8'h5F) digits++;
        token_end++;
      end
      if (digits == 0 || digits > 8) begin
        fail($sformatf("%s line %0d is not a 32-bit hex word", path, line_number));
        $fclose(descriptor);
        return 0;
      end
      rest = (token_end <= last) ? line.substr(token_end, last) : "";
      first = 0;
      while (first < rest.len() && is_space(rest[first])) first++;
      if (first < rest.len() && !(first + 1 < rest.len() && rest[first] == 8'h2F && rest[first + 1] == 8'h2F)) begin
        fail($sformatf("%s line %0d has trailing text", path, line_number));
        $fclose(descriptor);
        return 0;
      end
      void'($sscanf(line, "%h", word));
      if (count >= limit) begin
        fail($sformatf("%s holds more than %0d words", path, limit));
        $fclose(descriptor);
        return 0;
      end
      case (kind)
        0: ref_memory[base + count] = word;
        1: obs_memory[base + count] = word;
        default: exp_memory[base + count] = word;
      endcase
      count++;
    end
    $fclose(descriptor);
    return count;
  endfunction

  function automatic logic [31:0] expected_word(input int slot, input int index, input int word);
    return exp_memory[(slot * MAX_CHAINS + index) * EXP_WORDS + word];
  endfunction

  function automatic int case_chain(input int slot, input int index);
    return int'(expected_word(slot, index, 0));
  endfunction

  function automatic logic [31:0] case_flags(input int slot, input int index);
    return expected_word(slot, index, 1);
  endfunction

  function automatic bit case_withheld(input int slot, input int index);
    return (case_flags(slot, index) & STATUS_WITHHELD) != 0;
  endfunction

  function automatic void load_case(input int slot, input string name);
    string stem;
    int words;
    int chains;
    stem = {"tests/cases/", name};
    case_names[slot] = name;
    words = read_hex_file({stem, ".exp.hex"}, 2, slot * MAX_CHAINS * EXP_WORDS, MAX_CHAINS * EXP_WORDS);
    if (words == 0 || words % EXP_WORDS != 0) begin
      fail($sformatf("%s.exp.hex holds %0d words, not a multiple of %0d", name, words, EXP_WORDS));
      return;
    end
    chains = words / EXP_WORDS;
    case_chains[slot] = chains;
    for (int index = 0; index < chains; index++) begin
      if (expected_word(slot, index, 6) != 32'(chains) || expected_word(slot, index, 7) != 0 ||
          expected_word(slot, index, 0) > 63 || (expected_word(slot, index, 1) & ~32'h0000_00F0) != 0) begin
        fail($sformatf("%s.exp.hex chain entry %0d is malformed", name, index));
        return;
      end
    end
    words = read_hex_file({stem, ".ref.hex"}, 0, slot * MAX_CHAINS * REF_WORDS, MAX_CHAINS * REF_WORDS);
    if (words != chains * REF_WORDS) begin
      fail($sformatf("%s.ref.hex holds %0d words, expected %0d", name, words, chains * REF_WORDS));
      return;
    end
    words = read_hex_file({stem, ".obs.hex"}, 1, slot * MAX_CHAINS * OBS_WORDS, MAX_CHAINS * OBS_WORDS);
    if (words != chains * OBS_WORDS) begin
      fail($sformatf("%s.obs.hex holds %0d words, expected %0d", name, words, chains * OBS_WORDS));
      return;
    end
    note($sformatf("case %s: %0d chains", name, chains));
  endfunction

  // Divider model
  longint core_cycle = 0;
  logic div_sync_seen = 1'b0;
  logic div_sync_seen_in_reset = 1'b0;
  logic [1:0] sync_phase_model = 2'd0;
  logic [1:0] phase_model = 2'd0;
  bit core_reset_held = 1'b0;
  event core_ticked;

  initial begin : core_tick
    logic [1:0] next_sync;
    logic [1:0] next_phase;
    bit smp_rise;
    bit obs_rise;
    forever begin
      @(posedge clk_core);
      core_cycle++;

      // Advance the phase counters as the plan defines them
      next_sync = div_sync_seen ? 2'd0 : sync_phase_model + 2'd1;
      if (div_sync_seen && div_sync_seen_in_reset) begin
        next_phase = 2'd0;
      end else if (phase_model + 2'd1 == next_sync) begin
        next_phase = phase_model + 2'd1;
      end else begin
        next_phase = phase_model;
      end
      smp_rise = phase_model[0] && !next_phase[0];
      obs_rise = phase_model[1] && !next_phase[1];
      sync_phase_model = next_sync;
      phase_model = next_phase;
      div_sync_seen = div_sync;
      div_sync_seen_in_reset = div_sync && core_reset_held;

      #(CORE_TICK_NS);
      if (smp_rise) smp_tick(obs_rise);
      -> core_ticked;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_ticked);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) @(core_ticked);
  endtask

  // Coefficient expectations
  localparam int SET_QUEUE = 64;
  int set_queue_chain [SET_QUEUE];
  logic [31:0] set_queue_coef [SET_QUEUE * 16];
  int set_queue_head = 0;
  int set_queue_tail = 0;

  localparam int HISTORY = 256;
  int sets_done = 0;
  int sets_since_reset = 0;
  int history_chain [HISTORY];
  logic [31:0] history_coef [HISTORY * 16];
  longint history_done_cycle [HISTORY];

  function automatic void expect_set(input int slot, input int index);
    int entry;
    if (set_queue_tail - set_queue_head >= SET_QUEUE) begin
      fail("expected set queue overflow");
      return;
    end
    entry = set_queue_tail % SET_QUEUE;
    set_queue_chain[entry] = case_chain(slot, index);
    for (int word = 0; word < 16; word++) begin
      set_queue_coef[entry * 16 + word] = expected_word(slot, index, 8 + word);
    end
    set_queue_tail++;
  endfunction

  function automatic int sets_pending();
    return set_queue_tail - set_queue_head;
  endfunction

  // Coefficient port monitor
  bit coef_check_on = 1'b0;
  bit coef_low_check = 1'b0;
  bit seen_valid = 1'b0;
  logic [31:0] seen_data = '0;
  logic [3:0] seen_index = '0;
  logic [5:0] seen_chain = '0;
  bit seen_ready = 1'b0;
  int word_next = 0;
  longint transfers = 0;
  int ready_mode = 1;
  int ready_percent = 50;

  function automatic void coef_transfer(input logic [31:0] data, input logic [3:0] index, input logic [5:0] chain);
    int entry;
    transfers++;
    if (word_next == 0 && set_queue_head == set_queue_tail) begin
      fail($sformatf("unexpected coefficient word, chain %0d index %0d", chain, index));
      return;
    end
    entry = set_queue_head % SET_QUEUE;
    if (int'(index) != word_next) begin
      fail($sformatf("coefficient index %0d transferred where %0d was due (chain %0d)", index, word_next, chain));
      return;
    end
    if (int'(chain) != set_queue_chain[entry]) begin
      fail($sformatf("coefficient of chain %0d transferred where chain %0d was due", chain, set_queue_chain[entry]));
      return;
    end
    if (data != set_queue_coef[entry * 16 + word_next]) begin
      fail($sformatf("chain %0d coefficient %0d is %08h, expected %08h", chain, index, data,
                     set_queue_coef[entry * 16 + word_next]));
      return;
    end
    history_coef[(sets_done % HISTORY) * 16 + word_next] = data;
    word_next++;
    if (word_next == 16) begin
      word_next = 0;
      set_queue_head++;
      history_chain[sets_done % HISTORY] = int'(chain);
      history_done_cycle[sets_done % HISTORY] = core_cycle;
      sets_done++;
      sets_since_reset++;
      note($sformatf("chain %0d: 16 coefficients accepted at cycle %0d", chain, core_cycle));
    end
  endfunction

  // Core reset watch. It numbers the clk_core edges from e0, the first after rst_core_n falls.
  longint reset_fall_cycle = 0;
  bit reset_watch = 1'b0;
  bit watch_third_smp = 1'b0;
  int watch_valid_edges = 0;
  int watch_transfers = 0;
  string watch_first_valid = "";
  string watch_first_transfer = "";

  function automatic void watch_reset_edge();
    longint number;
    number = core_cycle - reset_fall_cycle - 1;
    if (number == 2) watch_third_smp = 1'b1;
    if (seen_valid && seen_ready) begin
      if (watch_transfers == 0) begin
        watch_first_transfer = $sformatf("at e%0d (index %0d, chain %0d, data %08h)", number, seen_index, seen_chain,
                                         seen_data);
      end
      watch_transfers++;
    end
    if (coef_valid) begin
      if (watch_valid_edges == 0) begin
        watch_first_valid = $sformatf("from e%0d (index %0d, chain %0d, data %08h)", number, coef_index, coef_chain,
                                      coef_data);
      end
      watch_valid_edges++;
    end
  endfunction

  function automatic void coef_monitor();
    if (reset_watch) begin
      watch_reset_edge();
    end else if (coef_low_check && coef_valid) begin
      fail("coef_valid is high while the core is in reset or has no divider phase");
      return;
    end
    if (coef_check_on) begin
      if (seen_valid && seen_ready) begin
        coef_transfer(seen_data, seen_index, seen_chain);
      end else if (seen_valid) begin
        if (!coef_valid) begin
          fail($sformatf("coef_valid fell before word %0d of chain %0d was transferred", seen_index, seen_chain));
        end else if (coef_data != seen_data || coef_index != seen_index || coef_chain != seen_chain) begin
          fail($sformatf("coefficient word changed before its transfer (chain %0d index %0d)", seen_chain, seen_index));
        end
      end
    end
    seen_valid = coef_valid;
    seen_data = coef_data;
    seen_index = coef_index;
    seen_chain = coef_chain;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b0;
      1: return 1'b1;
      default: return random_below(100) < ready_percent;
    endcase
  endfunction

  // Radio model
  //
  // The reference tap shows the chains that no test is capturing, with random
  // data and gaps, and switches to a chain under test only when the block is
  // known to be armed for it: after ENABLE for the first chain, after the
  // previous capture for the second, and once the chain two places earlier
  // has finished for every later one. The workload run times that switch so
  // that the capture ends shortly before the block needs it, which keeps the
  // runs short and the latency figure equal to capture plus processing.
  int radio_state = 0;
  int present_slot = 0;
  int present_index = 0;
  int present_chain = 0;
  int present_from = 0;
  int present_to = 0;
  int glitch_at = -1;
  int glitch_kind = 0;
  int cursor = 0;
  bit present_done = 1'b1;
  bit stamp_start = 1'b0;
  bit stamp_end = 1'b0;
  longint present_start_cycle = 0;
  longint present_end_cycle = 0;
  int filler_mode = 0;
  bit decoy = 1'b0;
  logic [63:0] avoid_tags = '0;

  localparam int GLITCH_REF_VALID = 1;
  localparam int GLITCH_TAG = 2;
  localparam int GLITCH_OBS_VALID = 3;

  function automatic logic [5:0] filler_tag();
    logic [5:0] tag;
    for (int attempt = 0; attempt < 64; attempt++) begin
      tag = 6'(random_below(64));
      if (!avoid_tags[tag]) return tag;
    end
    return 6'd63;
  endfunction

  // Fill the tap between captures; values driven now meet the next edge,
  // and an observation value driven at a clk_obs tick meets the clk_obs
  // edge after the next clk_smp edge
  function automatic void drive_filler(input bit obs_edge);
    logic [5:0] tag;
    bit masked;

    // A decoy is a valid sample of the chain under test that no capture may take
    if (decoy) begin
      ref_data = random_word();
      ref_chain = 6'(present_chain);
      ref_valid = 1'b1;
      if (obs_edge) begin
        obs_data = random_word();
        obs_valid = 1'b1;
      end
      return;
    end
    masked = filler_mode == 1 && random_below(4) == 0;
    tag = masked ? 6'(present_chain) : filler_tag();
    ref_data = random_word();
    ref_chain = tag;
    ref_valid = random_below(8) != 0;
    if (avoid_tags[tag] && !masked) ref_valid = 1'b0;
    if (obs_edge) begin
      obs_data = random_word();
      obs_valid = random_below(8) != 0;
    end

    // Keep a chain under test from meeting a start edge
    if (!obs_edge && avoid_tags[tag] && ref_valid && obs_valid) ref_valid = 1'b0;
  endfunction

  // Drive the values for the next edges: a reference sample is driven in
  // the tick before the clk_smp edge that registers it, and an observation
  // sample in the tick of the clk_obs edge before the one that registers it.
  function automatic void radio_drive(input bit obs_edge);
    int reference_base;
    int observation_base;
    bit next_is_obs;
    next_is_obs = !obs_edge;
    if (stamp_start) present_start_cycle = core_cycle;
    if (stamp_end) present_end_cycle = core_cycle;
    stamp_start = 1'b0;
    stamp_end = 1'b0;
    reference_base = (present_slot * MAX_CHAINS + present_index) * REF_WORDS;
    observation_base = (present_slot * MAX_CHAINS + present_index) * OBS_WORDS;

    // Start with the first observation sample, one clk_obs period ahead
    if (radio_state == 1 && obs_edge) begin
      drive_filler(1'b0);
      if (avoid_tags[ref_chain] && !decoy) ref_valid = 1'b0;
      decoy = 1'b0;
      obs_data = obs_memory[observation_base + present_from / 2];
      obs_valid = !(glitch_kind == GLITCH_OBS_VALID && glitch_at == present_from);
      radio_state = 2;
      cursor = present_from;
      return;
    end
    if (radio_state != 2) begin
      drive_filler(obs_edge);
      return;
    end
    if (next_is_obs != (cursor % 2 == 0)) fail("presentation lost its clk_obs alignment");
    ref_data = ref_memory[reference_base + cursor];
    ref_chain = 6'(present_chain);
    ref_valid = 1'b1;
    if (cursor == present_from) stamp_start = 1'b1;
    if (cursor == glitch_at) begin
      case (glitch_kind)
        GLITCH_REF_VALID: ref_valid = 1'b0;
        GLITCH_TAG: ref_chain = 6'(present_chain + 1 + random_below(62));
        default: ;
      endcase
    end
    if (obs_edge) begin
      if (cursor + 1 < present_to && cursor + 1 != glitch_at + 1) begin
        obs_data = obs_memory[observation_base + (cursor + 1) / 2];
        obs_valid = !(glitch_kind == GLITCH_OBS_VALID && glitch_at == cursor + 1);
      end else begin
        obs_data = random_word();
        obs_valid = 1'b0;
      end
    end
    cursor++;
    if (cursor == present_to || cursor == glitch_at + 1) begin
      radio_state = 0;
      present_done = 1'b1;
      stamp_end = 1'b1;
    end
  endfunction

  function automatic void smp_tick(input bit obs_edge);
    coef_monitor();
    radio_drive(obs_edge);
    seen_ready = next_ready();
    coef_ready = seen_ready;
  endfunction

  // Start presenting part of a chain's capture at the next observation edge
  task automatic present_start(input int slot, input int index, input int from, input int to,
                               input int glitch_position, input int glitch_type);
    if (!present_done) wait (present_done);
    present_slot = slot;
    present_index = index;
    present_chain = case_chain(slot, index);
    present_from = from;
    present_to = to;
    glitch_at = glitch_position;
    glitch_kind = glitch_type;
    present_done = 1'b0;
    radio_state = 1;
  endtask

  // Present part of a chain's capture, starting at an observation edge
  task automatic present(input int slot, input int index, input int from, input int to,
                         input int glitch_position, input int glitch_type);
    longint deadline;
    if (!present_done) wait (present_done);
    present_slot = slot;
    present_index = index;
    present_chain = case_chain(slot, index);
    present_from = from;
    present_to = to;
    glitch_at = glitch_position;
    glitch_kind = glitch_type;
    present_done = 1'b0;
    radio_state = 1;
    deadline = core_cycle + longint'(4 * to - 4 * from + 64);
    while (!present_done && core_cycle < deadline) @(core_ticked);
    if (!present_done) fail("capture presentation did not finish");

    // Let the next clk_smp edge stamp the end of the presentation
    wait_core(3);
  endtask

  function automatic void radio_stop();
    radio_state = 0;
    present_done = 1'b1;
  endfunction

  // Ring transmit queue
  localparam int RING_QUEUE = 512;
  logic [7:0] queue_data [RING_QUEUE];
  bit queue_frame [RING_QUEUE];
  bit queue_random [RING_QUEUE];
  int queue_seq [RING_QUEUE];
  int queue_head = 0;
  int queue_tail = 0;

  function automatic int queue_level();
    return queue_tail - queue_head;
  endfunction

  function automatic void queue_push(input bit frame, input logic [7:0] data, input bit random_data, input int seq);
    int entry;
    if (queue_level() >= RING_QUEUE) begin
      fail("ring transmit queue overflow");
      return;
    end
    entry = queue_tail % RING_QUEUE;
    queue_frame[entry] = frame;
    queue_data[entry] = data;
    queue_random[entry] = random_data;
    queue_seq[entry] = seq;
    queue_tail++;
  endfunction

  function automatic void queue_flush();
    queue_head = queue_tail;
  endfunction

  // Ring driver
  longint ring_cycle = 0;
  bit ring_live = 1'b0;
  bit ring_hold = 1'b0;
  logic [7:0] driven_data = '0;
  bit driven_frame = 1'b0;
  int driven_seq = -1;
  bit driven_live = 1'b0;
  int drive_position = -1;
  int ticks_since_release = 0;
  bit driven_early = 1'b0;
  bit driven_parse = 1'b0;
  bit frame_checked = 1'b0;
  realtime command_drive_time = 0.0;
  event ring_ticked;

  function automatic void ring_drive();
    int entry;
    logic [31:0] word;
    word = random_word();
    if (!ring_hold && queue_level() > 0) begin
      entry = queue_head % RING_QUEUE;
      queue_head++;
      ring_in_frame = queue_frame[entry];
      ring_in_data = queue_random[entry] ? word[7:0] : queue_data[entry];
      driven_seq = queue_seq[entry];
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = word[7:0];
      driven_seq = -1;
    end
    driven_data = ring_in_data;
    driven_frame = ring_in_frame;
    // Bytes in the ring cycles before the node leaves reset are not forwarded
    ticks_since_release = rst_ring_n ? ticks_since_release + 1 : 0;
    driven_early = ticks_since_release <= 3;
    driven_parse = ring_live && rst_ring_n;
    driven_live = driven_parse && !driven_early;
    if (ring_in_frame) drive_position = 0;
    else if (drive_position >= 0) drive_position++;
    if (drive_position == 1) command_drive_time = $realtime;
  endfunction

  // Ring monitor
  bit ring_zero_check = 1'b0;
  int frame_position = -1;
  bit frame_to_node = 1'b0;
  bit frame_read = 1'b0;
  bit frame_busy = 1'b0;
  int frame_seq = -1;
  logic [31:0] frame_read_data = '0;
  int busy_count = 0;
  int command_busy_count = 0;
  int frames_returned = 0;
  bit first_read_zero = 1'b0;

  function automatic void expect_forwarded();
    if (ring_out_data != driven_data && driven_early) begin
      fail($sformatf("ring byte %02h driven in the first cycles after rst_ring_n rose was forwarded as %02h, %s",
                     driven_data, ring_out_data, "so the first frame after the ring reset is not decoded"));
    end else if (ring_out_data != driven_data) begin
      fail($sformatf("ring byte %02h forwarded as %02h", driven_data, ring_out_data));
    end
  endfunction

  // Treat a frame whose first bytes were not checked as dropped, so the controller resends it
  function automatic void frame_unchecked(input int seq, input bit is_read);
    command_seen(seq, 1'b1);
    frame_returned(seq, 1'b0, 1'b1, 32'h0);
    if (is_read) begin
      pending_read_valid = 1'b0;
      lost_reads = 1'b1;
      first_read_zero = 1'b0;
    end
  endfunction

  function automatic void ring_monitor();
    if (ring_zero_check && (ring_out_data != 8'h00 || ring_out_frame != 1'b0)) begin
      fail("ring output is not 0 during the ring reset");
      return;
    end
    if (!driven_parse) begin
      frame_position = -1;
      return;
    end
    if (driven_live && ring_out_frame != driven_frame) begin
      if (driven_early) fail("ring_out_frame lost in the first cycles after rst_ring_n rose");
      fail($sformatf("ring_out_frame is %0d one cycle after ring_in_frame %0d", ring_out_frame, driven_frame));
      return;
    end
    if (driven_frame) begin
      frame_position = 0;
      frame_to_node = driven_data == NODE_ADDRESS;
      frame_seq = driven_seq;
      frame_read = 1'b0;
      frame_busy = 1'b0;
      frame_checked = driven_live;
      if (driven_live) expect_forwarded();
      return;
    end
    if (frame_position < 0) begin
      if (driven_live) expect_forwarded();
      return;
    end
    frame_position++;
    case (frame_position)
      1: begin
        frame_read = driven_data[0];
        if (frame_to_node && frame_checked) begin
          if (ring_out_data[6:0] != driven_data[6:0]) begin
            fail($sformatf("command byte %02h forwarded as %02h", driven_data, ring_out_data));
          end
          frame_busy = ring_out_data[7];
          command_seen(frame_seq, frame_busy);
        end else if (driven_live) begin
          expect_forwarded();
        end
      end
      2: if (driven_live) expect_forwarded();
      default: begin
        if (frame_to_node && frame_read) frame_read_data = {frame_read_data[23:0], ring_out_data};
        else if (driven_live) expect_forwarded();
      end
    endcase
    if (frame_position == 6) begin
      if (frame_to_node && frame_checked) frame_returned(frame_seq, frame_read, frame_busy, frame_read_data);
      else if (frame_to_node) frame_unchecked(frame_seq, frame_read);
      frame_position = -1;
    end
  endfunction

  initial begin : ring_tick
    forever begin
      @(posedge clk_ring);
      #(RING_TICK_NS);
      ring_cycle++;
      ring_monitor();
      ring_drive();
      -> ring_ticked;
    end
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(ring_ticked);
  endtask

  // Ring controller
  localparam int BATCH_MAX = 64;
  localparam int SEQ_SLOTS = 4096;
  bit command_read [BATCH_MAX];
  logic [7:0] command_address [BATCH_MAX];
  logic [31:0] command_write_data [BATCH_MAX];
  int command_seq [BATCH_MAX];
  bit command_returned [BATCH_MAX];
  bit command_busy [BATCH_MAX];
  bit read_got [BATCH_MAX];
  logic [31:0] read_data [BATCH_MAX];
  logic [31:0] command_frame_data [BATCH_MAX];
  int batch_size = 0;
  int batch_id = 0;
  int batch_gap = 0;
  bit batch_keep_busy = 1'b0;
  bit batch_aborted = 1'b0;
  bit ring_abort = 1'b0;
  bit lost_reads = 1'b0;
  int rewind_to = -1;
  int seq_counter = 0;
  int seq_batch [SEQ_SLOTS];
  int seq_command [SEQ_SLOTS];
  bit seq_probe [SEQ_SLOTS];
  int probe_seq = -1;
  bit probe_outstanding = 1'b0;
  bit pending_read_valid = 1'b0;
  int pending_read_seq = -1;

  function automatic void deliver_read(input int seq, input logic [31:0] data);
    int slot;
    int command;
    if (seq < 0) return;
    slot = seq % SEQ_SLOTS;
    if (seq_probe[slot]) begin
      if (data != ID_VALUE) fail($sformatf("read of ID returned %08h", data));
      return;
    end
    if (seq_batch[slot] != batch_id) return;
    command = seq_command[slot];
    if (command_seq[command] != seq) return;
    read_data[command] = data;
    read_got[command] = 1'b1;
  endfunction

  function automatic void command_seen(input int seq, input bit busy);
    int slot;
    int command;
    if (busy) busy_count++;
    if (busy && verbose) note($sformatf("busy answer to frame %0d (ring cycle %0d)", seq, ring_cycle));
    if (seq < 0) return;
    slot = seq % SEQ_SLOTS;
    if (seq_probe[slot] || seq_batch[slot] != batch_id) return;
    command = seq_command[slot];
    if (command_seq[command] != seq) return;
    command_busy[command] = busy;
    if (busy) command_busy_count++;
    if (busy && !batch_keep_busy && (rewind_to < 0 || command < rewind_to)) rewind_to = command;
  endfunction

  function automatic void frame_returned(input int seq, input bit is_read, input bit busy, input logic [31:0] data);
    int slot;
    int command;
    frames_returned++;
    if (is_read) begin
      if (first_read_zero) begin
        if (data != 0) fail($sformatf("first read after the ring reset returned %08h, not 0", data));
        first_read_zero = 1'b0;
      end
      if (!busy) begin
        if (pending_read_valid) deliver_read(pending_read_seq, data);
        pending_read_valid = 1'b1;
        pending_read_seq = seq;
      end
    end
    if (seq < 0) return;
    slot = seq % SEQ_SLOTS;
    if (seq == probe_seq) probe_outstanding = 1'b0;
    if (seq_probe[slot] || seq_batch[slot] != batch_id) return;
    command = seq_command[slot];
    if (command_seq[command] != seq) return;
    command_returned[command] = 1'b1;
    command_frame_data[command] = data;
  endfunction

  function automatic void push_frame(input int seq, input bit is_read, input logic [7:0] address,
                                     input logic [31:0] data);
    queue_push(1'b1, NODE_ADDRESS, 1'b0, seq);
    queue_push(1'b0, is_read ? 8'h01 : 8'h00, 1'b0, seq);
    queue_push(1'b0, address, 1'b0, seq);
    for (int part = 3; part >= 0; part--) queue_push(1'b0, data[8 * part +: 8], is_read, seq);
  endfunction

  function automatic void push_gap(input int bytes);
    for (int count = 0; count < bytes; count++) queue_push(1'b0, 8'h00, 1'b1, -1);
  endfunction

  function automatic void push_command(input int command);
    int slot;
    if (verbose) note($sformatf("frame %0d: %s %02h at ring cycle %0d", seq_counter, command_read[command] ? "read" : "write",
                                command_address[command], ring_cycle));
    slot = seq_counter % SEQ_SLOTS;
    seq_batch[slot] = batch_id;
    seq_command[slot] = command;
    seq_probe[slot] = 1'b0;
    command_seq[command] = seq_counter;
    command_returned[command] = 1'b0;
    command_busy[command] = 1'b0;
    read_got[command] = 1'b0;
    push_frame(seq_counter, command_read[command], command_address[command], command_write_data[command]);
    seq_counter++;
    push_gap(batch_gap < 0 ? random_below(4) : batch_gap);
  endfunction

  function automatic void push_probe();
    int slot;
    slot = seq_counter % SEQ_SLOTS;
    seq_batch[slot] = batch_id;
    seq_command[slot] = -1;
    seq_probe[slot] = 1'b1;
    probe_seq = seq_counter;
    probe_outstanding = 1'b1;
    push_frame(seq_counter, 1'b1, REG_ID, 32'h0);
    seq_counter++;
  endfunction

  function automatic void batch_begin();
    batch_size = 0;
  endfunction

  function automatic int batch_write(input logic [7:0] address, input logic [31:0] data);
    command_read[batch_size] = 1'b0;
    command_address[batch_size] = address;
    command_write_data[batch_size] = data;
    batch_size++;
    return batch_size - 1;
  endfunction

  function automatic int batch_read(input logic [7:0] address);
    command_read[batch_size] = 1'b1;
    command_address[batch_size] = address;
    command_write_data[batch_size] = 32'h0;
    batch_size++;
    return batch_size - 1;
  endfunction

  // Run the batch, resending a busy command and every later one
  task automatic batch_run();
    int next;
    int waited;
    bit complete;
    bit missing;
    batch_id++;
    for (int command = 0; command < batch_size; command++) begin
      command_seq[command] = -1;
      command_returned[command] = 1'b0;
      command_busy[command] = 1'b0;
      read_got[command] = 1'b0;
    end
    rewind_to = -1;
    batch_aborted = 1'b0;
    probe_outstanding = 1'b0;
    lost_reads = 1'b0;
    next = 0;
    waited = 0;
    forever begin
      if (ring_abort) begin
        batch_aborted = 1'b1;
        break;
      end
      if (lost_reads) begin
        for (int command = batch_size - 1; command >= 0; command--) begin
          if (command_read[command] && command_returned[command] && !read_got[command]) rewind_to = command;
        end
        lost_reads = 1'b0;
      end
      if (rewind_to >= 0) begin
        for (int command = rewind_to; command < batch_size; command++) begin
          command_seq[command] = -1;
          command_returned[command] = 1'b0;
          read_got[command] = 1'b0;
        end
        if (rewind_to < next) next = rewind_to;
        rewind_to = -1;
      end
      complete = 1'b1;
      missing = 1'b0;
      for (int command = 0; command < batch_size; command++) begin
        if (!command_returned[command] || (command_busy[command] && !batch_keep_busy)) complete = 1'b0;
        if (command_read[command] && !read_got[command] && !batch_keep_busy) missing = 1'b1;
      end
      if (complete && !missing) break;
      if (queue_level() <= 1) begin
        if (next < batch_size) begin
          push_command(next);
          next++;
        end else if (complete && missing && !probe_outstanding) begin
          push_probe();
        end
      end
      @(ring_ticked);
      waited++;
      if (waited > 3000 + 40 * batch_size) begin
        fail("ring commands did not complete");
        break;
      end
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    batch_begin();
    void'(batch_write(address, data));
    batch_run();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    batch_begin();
    void'(batch_read(address));
    batch_run();
    data = read_data[0];
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
    end
  endtask

  function automatic void ring_forget_reads();
    pending_read_valid = 1'b0;
    lost_reads = 1'b1;
  endfunction

  // Configuration shadow
  logic [63:0] mask_shadow = '0;
  logic [31:0] loading_shadow = LOADING_RESET;
  bit phase_known_expected = 1'b0;
  logic [31:0] sticky_expected = '0;

  task automatic write_mask(input logic [63:0] mask);
    batch_begin();
    void'(batch_write(REG_MASK_LO, mask[31:0]));
    void'(batch_write(REG_MASK_HI, mask[63:32]));
    batch_run();
    mask_shadow = mask;
    avoid_tags = avoid_tags | mask;
  endtask

  task automatic write_loading(input logic [31:0] loading);
    ring_write(REG_LOADING, loading);
    loading_shadow = loading;
  endtask

  task automatic clear_sticky();
    ring_write(REG_STATUS, STATUS_STICKY);
    sticky_expected = '0;
  endtask

  // Read STATUS and compare everything but ACTIVE
  task automatic check_status(input bit check_last, input int last_chain, input string where);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    ring_read(REG_STATUS, value);
    expected = sticky_expected | (phase_known_expected ? STATUS_PHASE_KNOWN : 32'h0);
    mask = ~STATUS_ACTIVE;
    if (check_last) expected = expected | (32'(last_chain) << 8);
    else mask = mask & ~STATUS_LAST_CHAIN;
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h (mask %08h)", where, value, expected, mask));
    end
  endtask

  // Divider sync pulses
  //
  // A pulse raised while sync_phase reads (2 + shift) mod 4 is registered
  // when sync_phase is 3 + shift, so shift 0 agrees with the running phase.
  task automatic pulse_div_sync(input int shift);
    do @(core_ticked); while (sync_phase_model != 2'(2 + shift));
    div_sync = 1'b1;
    @(core_ticked);
    div_sync = 1'b0;
  endtask

  // Pulse div_sync in every second cycle while sync_train is set. Outside the
  // core reset such a train holds the divided clocks, with phase at 1 once the
  // train has run from phase 3, 0 or 1.
  bit sync_train = 1'b0;

  initial begin : sync_train_driver
    forever begin
      wait (sync_train);
      while (sync_train) begin
        div_sync = 1'b1;
        @(core_ticked);
        div_sync = 1'b0;
        @(core_ticked);
      end
    end
  end

  // Resets
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    coef_check_on = 1'b0;
    set_queue_head = set_queue_tail;
    word_next = 0;
    radio_stop();
    phase_known_expected = 1'b0;
    sticky_expected = '0;
    sets_since_reset = 0;
    mask_shadow = '0;
    loading_shadow = LOADING_RESET;

    // The reset reaches the core at the third clk_core edge after the fall, or the fourth as
    // its synchronizer resolves, and coef_valid is low from the next clk_smp edge on
    reset_fall_cycle = core_cycle;
    fork
      begin
        while (core_cycle < reset_fall_cycle + 4) @(core_ticked);
        if (!rst_core_n) coef_low_check = 1'b1;
      end
    join_none
    wait_core(5);
    core_reset_held = 1'b1;
  endtask

  task automatic core_reset_end();
    core_reset_held = 1'b0;
    rst_core_n = 1'b1;
    fork
      begin
        wait_core(8);
        seen_valid = 1'b0;
        coef_low_check = !phase_known_expected;
        coef_check_on = 1'b1;
      end
      begin
        wait_ring(8);
        ring_forget_reads();
      end
    join_none
  endtask

  // Hold the core reset for low_ns, with a div_sync pulse of the given shift inside when shift >= 0
  task automatic core_reset(input real low_ns, input int shift);
    realtime start;
    start = $realtime;
    core_reset_begin();
    if (shift >= 0) begin
      wait_core(4);
      pulse_div_sync(shift);
      phase_known_expected = 1'b1;
    end
    if ($realtime - start < low_ns) #(low_ns - ($realtime - start));
    core_reset_end();
  endtask

  // Minimum core reset with the stream idle after an odd number of sets. Its third clk_core
  // edge, where the reset reaches the core, is a clk_smp edge when third_on_smp is set and
  // lies between two otherwise. No word may be presented or transferred until the reset ends.
  task automatic reset_idle_stream(input bit third_on_smp);
    string where;
    string transferred;
    int sets;
    sets = sets_since_reset;
    if (third_on_smp) where = "idle-stream core reset with its third clk_core edge on a clk_smp edge";
    else where = "idle-stream core reset with its third clk_core edge between clk_smp edges";
    if (sets % 2 == 0) begin
      fail($sformatf("%s: %0d sets accepted since the last core reset, not an odd number", where, sets));
      return;
    end
    if (word_next != 0 || sets_pending() != 0 || coef_valid || ready_mode != 1) begin
      fail("the coefficient stream is not idle with coef_ready high before the reset");
      return;
    end

    // Fall inside a cycle whose edge three ahead is, or is not, a clk_smp edge. clk_smp rises
    // where the phase turns even, so that edge is one when the phase now is odd.
    do @(core_ticked); while (phase_model[0] != third_on_smp);
    #(random_below(700) / 1000.0);
    watch_third_smp = 1'b0;
    watch_valid_edges = 0;
    watch_transfers = 0;
    reset_watch = 1'b1;
    core_reset(40.0, random_below(4));

    // Watch until the port checks take over after the reset
    wait_core(8);
    reset_watch = 1'b0;
    if (watch_third_smp != third_on_smp) begin
      fail($sformatf("%s: the reset did not fall where intended", where));
      return;
    end
    if (watch_valid_edges != 0 || watch_transfers != 0) begin
      transferred = "";
      if (watch_transfers != 0) transferred = {" ", watch_first_transfer};
      fail($sformatf("%s, %0d sets accepted before it: coef_valid high at %0d clk_smp edges %s, %0d words transferred%s",
                     where, sets, watch_valid_edges, watch_first_valid, watch_transfers, transferred));
      return;
    end
    note($sformatf("%s, %0d sets accepted before it: coef_valid low at every clk_smp edge, no word transferred", where,
                   sets));
  endtask

  task automatic ring_reset_begin();
    rst_ring_n = 1'b0;
    driven_live = 1'b0;
    driven_parse = 1'b0;
    ring_abort = 1'b1;
    queue_flush();
    fork
      begin
        wait_ring(3);
        if (!rst_ring_n) ring_zero_check = 1'b1;
      end
    join_none
  endtask

  // The node leaves reset on the fourth clk_ring edge after rst_ring_n rises, through its
  // synchronizer, so the reset ends there and the next frame starts on that edge
  task automatic ring_reset_end();
    ring_zero_check = 1'b0;
    rst_ring_n = 1'b1;
    wait_ring(3);
    pending_read_valid = 1'b0;
    first_read_zero = 1'b1;
    ring_abort = 1'b0;
  endtask

  task automatic ring_reset(input real low_ns);
    ring_reset_begin();
    #(low_ns);
    ring_reset_end();
  endtask

  // Power-up: both resets, a div_sync pulse inside, ring checks from the release on
  bit assertions_on = 1'b0;

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    coef_ready = 1'b1;
    wait_core(4);
    core_reset_held = 1'b1;
    wait_ring(4);
    ring_zero_check = 1'b1;

    // Judge the design's assertions once the reset holds every domain. Until then the
    // registers, the reset synchronizers among them, keep their start values, so an
    // assertion that the reset disables can fire at the first edges from a random start.
    if (!assertions_on) begin
      $asserton;
      assertions_on = 1'b1;
      note("power-up reset holds every domain, assertions on");
    end
    pulse_div_sync(random_below(4));
    phase_known_expected = 1'b1;
    wait_core(30);
    ring_zero_check = 1'b0;
    core_reset_held = 1'b0;
    rst_core_n = 1'b1;
    #(random_below(10000) / 1000.0);
    rst_ring_n = 1'b1;
    ring_live = 1'b1;
    first_read_zero = 1'b1;
    wait_core(8);
    coef_low_check = 1'b0;
    seen_valid = 1'b0;
    coef_check_on = 1'b1;
    note("power-up reset released");
  endtask

  task automatic enable_sweep(input logic [63:0] mask, input logic [31:0] loading);
    batch_begin();
    void'(batch_write(REG_MASK_LO, mask[31:0]));
    void'(batch_write(REG_MASK_HI, mask[63:32]));
    void'(batch_write(REG_LOADING, loading));
    void'(batch_write(REG_CONTROL, 32'h1));
    batch_run();
    mask_shadow = mask;
    avoid_tags = avoid_tags | mask;
    loading_shadow = loading;
  endtask

  function automatic logic [63:0] case_mask(input int slot, input int first, input int last);
    logic [63:0] mask;
    mask = '0;
    for (int index = first; index <= last; index++) mask[case_chain(slot, index)] = 1'b1;
    return mask;
  endfunction

  // Register reset values after a core reset
  task automatic check_reset_values(input string where);
    batch_begin();
    void'(batch_read(REG_ID));
    void'(batch_read(REG_CONTROL));
    void'(batch_read(REG_MASK_LO));
    void'(batch_read(REG_MASK_HI));
    void'(batch_read(REG_LOADING));
    void'(batch_read(REG_CHAINS_DONE));
    void'(batch_read(REG_DELAY_0));
    void'(batch_read(REG_DELAY_1));
    void'(batch_read(REG_RESIDUAL));
    void'(batch_read(REG_SNAPSHOT_CHAIN));
    void'(batch_read(REG_SNAPSHOT_COEF));
    void'(batch_read(REG_SNAPSHOT_COEF + 8'd15));
    batch_run();
    if (read_data[0] != ID_VALUE) fail($sformatf("%s: ID reads %08h", where, read_data[0]));
    if (read_data[1] != 0 || read_data[2] != 0 || read_data[3] != 0) fail($sformatf("%s: CONTROL or CHAIN_MASK not 0", where));
    if (read_data[4] != LOADING_RESET) fail($sformatf("%s: LOADING reads %08h", where, read_data[4]));
    for (int command = 5; command < 12; command++) begin
      if (read_data[command] != 0) begin
        fail($sformatf("%s: register %02h reads %08h, not its reset value 0", where, command_address[command],
                       read_data[command]));
      end
    end
    check_status(1'b1, 0, where);
  endtask

  // Chain results

  // Check STATUS, the delays, RESIDUAL and CHAINS_DONE of the chain just processed
  task automatic check_chain_registers(input int slot, input int index);
    logic [31:0] status;
    logic [31:0] expected_status;
    int chain;
    chain = case_chain(slot, index);
    batch_begin();
    void'(batch_read(REG_STATUS));
    void'(batch_read(REG_DELAY_0));
    void'(batch_read(REG_DELAY_1));
    void'(batch_read(REG_RESIDUAL));
    void'(batch_read(REG_CHAINS_DONE));
    batch_run();
    status = read_data[0];
    expected_status = sticky_expected | 32'(chain) << 8 | (phase_known_expected ? STATUS_PHASE_KNOWN : 32'h0);
    if ((status & ~STATUS_ACTIVE) != expected_status) begin
      fail($sformatf("chain %0d: STATUS reads %08h, expected %08h", chain, status, expected_status));
    end
    if (read_data[1] != expected_word(slot, index, 2)) begin
      fail($sformatf("chain %0d: DELAY_0 reads %08h, expected %08h", chain, read_data[1], expected_word(slot, index, 2)));
    end
    if (read_data[2] != expected_word(slot, index, 3)) begin
      fail($sformatf("chain %0d: DELAY_1 reads %08h, expected %08h", chain, read_data[2], expected_word(slot, index, 3)));
    end
    if (read_data[3] != expected_word(slot, index, 4)) begin
      fail($sformatf("chain %0d: RESIDUAL reads %08h, expected %08h", chain, read_data[3], expected_word(slot, index, 4)));
    end
    if (read_data[4] != 32'(sets_since_reset)) begin
      fail($sformatf("chain %0d: CHAINS_DONE reads %0d, expected %0d", chain, read_data[4], sets_since_reset));
    end
    note($sformatf("chain %0d: STATUS %08h DELAY_0 %08h DELAY_1 %08h RESIDUAL %08h", chain, status, read_data[1],
                   read_data[2], read_data[3]));
  endtask

  // Snapshot readback
  logic [31:0] snapshot_chain_word = '0;
  logic [31:0] snapshot_words [16];

  // Return the accepted set that the last readback equals, or -1
  function automatic int snapshot_match();
    for (int entry = sets_done - 1; entry >= 0 && entry >= sets_done - 4; entry--) begin
      bit same;
      same = snapshot_chain_word == (32'h100 | 32'(history_chain[entry % HISTORY]));
      for (int word = 0; word < 16; word++) begin
        if (snapshot_words[word] != history_coef[(entry % HISTORY) * 16 + word]) same = 1'b0;
      end
      if (same) return entry;
    end
    return -1;
  endfunction

  // Optionally load the snapshot, then read it back in the same batch
  task automatic snapshot_fetch(input bit load);
    int base;
    batch_begin();
    if (load) void'(batch_write(REG_SNAPSHOT_LOAD, random_word()));
    base = batch_size;
    void'(batch_read(REG_SNAPSHOT_CHAIN));
    for (int word = 0; word < 16; word++) void'(batch_read(REG_SNAPSHOT_COEF + 8'(word)));
    batch_run();
    snapshot_chain_word = read_data[base];
    for (int word = 0; word < 16; word++) snapshot_words[word] = read_data[base + 1 + word];
  endtask

  task automatic snapshot_read(input bit load, output int matched, output logic [31:0] chain_word);
    snapshot_fetch(load);
    matched = snapshot_match();
    chain_word = snapshot_chain_word;
  endtask

  // Snapshot after a completed set must hold exactly that set
  task automatic check_snapshot_of_last();
    int matched;
    logic [31:0] chain_word;
    snapshot_read(1'b1, matched, chain_word);
    if (matched != sets_done - 1) begin
      fail($sformatf("snapshot holds chain word %08h, not the last accepted set (match %0d of %0d)", chain_word,
                     matched, sets_done));
    end
  endtask

  // Wait for the stream of the next expected set, or for the flags of a withheld chain
  task automatic wait_chain_result(input int slot, input int index, input int target_sets);
    longint deadline;
    logic [31:0] status;
    deadline = core_cycle + 80000;
    if (!case_withheld(slot, index)) begin
      while (sets_done < target_sets && core_cycle < deadline) @(core_ticked);
      if (sets_done < target_sets) fail($sformatf("no coefficients for chain %0d", case_chain(slot, index)));
      return;
    end
    status = '0;
    while ((status & STATUS_WITHHELD) == 0 && core_cycle < deadline) begin
      wait_core(400);
      ring_read(REG_STATUS, status);
    end
    if ((status & STATUS_WITHHELD) == 0) fail($sformatf("chain %0d was not withheld", case_chain(slot, index)));
    wait_core(200);
  endtask

  // Capture one chain of a case and check everything it produces
  task automatic run_chain(input int slot, input int index);
    int chain;
    int target;
    chain = case_chain(slot, index);
    if (expected_word(slot, index, 5) != loading_shadow) write_loading(expected_word(slot, index, 5));
    target = sets_done;
    if (!case_withheld(slot, index)) begin
      expect_set(slot, index);
      target = sets_done + 1;
    end
    note($sformatf("chain %0d of %s: capture", chain, case_names[slot]));
    present(slot, index, 0, REF_WORDS, -1, 0);
    wait_chain_result(slot, index, target);
    sticky_expected = sticky_expected | case_flags(slot, index);
    check_chain_registers(slot, index);
  endtask

  // Run every chain of a case in file order; a chain number that does not
  // ascend starts a new sweep after a core reset, because the block takes
  // its chains in ascending order.
  task automatic run_case(input int slot);
    int first;
    int last;
    first = 0;
    while (first < case_chains[slot]) begin
      last = first;
      while (last + 1 < case_chains[slot] && case_chain(slot, last + 1) > case_chain(slot, last)) last++;
      if (first > 0) begin
        core_reset(60.0, random_below(4));
        wait_ring(10);
      end
      enable_sweep(case_mask(slot, first, last), expected_word(slot, first, 5));
      clear_sticky();
      wait_core(40);
      for (int index = first; index <= last; index++) begin
        clear_sticky();
        run_chain(slot, index);
      end
      first = last + 1;
    end
  endtask

  // Run one case from power-up, then another after a core reset
  task automatic run_two_cases(input string first, input string second);
    load_case(0, first);
    load_case(1, second);
    power_up();
    run_case(0);
    core_reset(60.0, random_below(4));
    wait_ring(10);
    run_case(1);
  endtask

  // Check the coefficient port stays idle for a while
  task automatic expect_quiet(input int cycles, input string where);
    repeat (cycles) begin
      @(core_ticked);
      if (coef_valid) begin
        fail($sformatf("%s: coef_valid high when no set is due", where));
        return;
      end
    end
  endtask

  // Clear ENABLE once the tap has shown the given sample of the next chain presented. The
  // chain's capture has started, so it must finish and stay active.
  bit enable_cleared = 1'b0;

  task automatic clear_enable_at(input int sample, input int half_end, input string where);
    int cleared_at;
    enable_cleared = 1'b0;
    while (radio_state != 2 || cursor < sample) @(core_ticked);
    ring_write(REG_CONTROL, 32'h0);
    cleared_at = cursor;

    // Check that the write lands inside the half, one held-word transfer after its frame
    if (present_done || cleared_at > half_end - 64) begin
      fail($sformatf("ENABLE clear %s came at sample %0d, too late for the half ending at %0d", where, cleared_at,
                     half_end));
      return;
    end
    note($sformatf("ENABLE cleared %s, frame done at sample %0d of chain %0d", where, cleared_at, present_chain));
    check_register(REG_STATUS, STATUS_ACTIVE, STATUS_ACTIVE, $sformatf("STATUS.ACTIVE after the ENABLE clear %s", where));
    enable_cleared = 1'b1;
  endtask

  // Show the chain that would come next with a break, and check that the block stays idle.
  // A capture that started would abort at the break.
  task automatic expect_sweep_stopped(input int slot, input int index, input int last_chain);
    logic [31:0] expected;
    if (!enable_cleared) begin
      fail("ENABLE was not cleared during the capture");
      return;
    end
    present(slot, index, 0, REF_WORDS, 300, GLITCH_TAG);
    wait_core(200);
    batch_begin();
    void'(batch_read(REG_STATUS));
    void'(batch_read(REG_CHAINS_DONE));
    batch_run();
    expected = sticky_expected | (phase_known_expected ? STATUS_PHASE_KNOWN : 32'h0) | 32'(last_chain) << 8;
    if (read_data[0] != expected) begin
      fail($sformatf("STATUS reads %08h after the sweep stopped, expected %08h", read_data[0], expected));
    end
    if (read_data[1] != 32'(sets_since_reset)) begin
      fail($sformatf("CHAINS_DONE reads %0d after the sweep stopped, expected %0d", read_data[1], sets_since_reset));
    end
    expect_quiet(500, "after the sweep stopped");
    note($sformatf("sweep stopped after chain %0d: no capture of chain %0d", last_chain, case_chain(slot, index)));
  endtask

  // Test: sustained sweep of the workload case
  longint figure_chain_cycles = 0;
  longint present_end_cycle_of [16];
  longint figure_period_cycles = 0;

  task automatic test_workload();
    int chains;
    int total;
    longint first_cycle [16];
    longint estimate;
    longint target;
    chains = case_chains[0];
    total = chains + 1;
    if (total < 4) total = 4;
    power_up();
    check_reset_values("after power-up");
    enable_sweep(case_mask(0, 0, chains - 1), expected_word(0, 0, 5));
    wait_core(64);
    fork
      begin : presenter
        for (int step = 0; step < total; step++) begin
          int index;
          index = sorted_index(0, step % chains);
          if (step >= 2) begin
            while (sets_done < step - 1) @(core_ticked);
            estimate = step >= 3 ? history_done_cycle[step - 2] - history_done_cycle[step - 3] :
                                   history_done_cycle[0] - present_end_cycle_of[0];
            target = history_done_cycle[step - 2] + estimate - longint'(CAPTURE_CYCLES + 320);
            if (target < history_done_cycle[step - 2] + 64) target = history_done_cycle[step - 2] + 64;
            wait_until_cycle(target);
          end
          if (!case_withheld(0, index)) expect_set(0, index);
          note($sformatf("chain %0d: capture at cycle %0d", case_chain(0, index), core_cycle));
          present(0, index, 0, REF_WORDS, -1, 0);
          first_cycle[step] = present_start_cycle;
          present_end_cycle_of[step] = present_end_cycle;
          wait_core(16);
        end
      end
      begin : result_checker
        for (int step = 0; step < total; step++) begin
          int index;
          index = sorted_index(0, step % chains);
          while (sets_done < step + 1) @(core_ticked);
          sticky_expected = sticky_expected | case_flags(0, index);
          check_chain_registers(0, index);
          check_snapshot_of_last();
          if (step + 1 < total && expected_word(0, sorted_index(0, (step + 1) % chains), 5) != loading_shadow) begin
            write_loading(expected_word(0, sorted_index(0, (step + 1) % chains), 5));
          end
          if (step >= 1 && step + 1 < total) snapshot_race(step);
        end
      end
    join
    for (int step = 2; step < total; step++) begin
      longint latency;
      longint period;
      latency = history_done_cycle[step] - first_cycle[step];
      period = history_done_cycle[step] - history_done_cycle[step - 1];
      note($sformatf("chain step %0d: latency %0d cycles, period %0d cycles", step, latency, period));
      if (latency > figure_chain_cycles) figure_chain_cycles = latency;
      if (period > figure_period_cycles) figure_period_cycles = period;
    end
    $display("FIGURE chain_cycles %0d", figure_chain_cycles);
    $display("FIGURE period_cycles %0d", figure_period_cycles);

    // Compare the figures with the cycle budget exactly, because the solver's schedule does not depend on the data
    // and a step that waits one cycle more changes no coefficient
    if (figure_chain_cycles != BUDGET_CHAIN_CYCLES) begin
      fail($sformatf("chain latency is %0d cycles, the cycle budget gives %0d", figure_chain_cycles,
                     BUDGET_CHAIN_CYCLES));
    end
    if (figure_period_cycles != BUDGET_PERIOD_CYCLES) begin
      fail($sformatf("chain period is %0d cycles, the cycle budget gives %0d", figure_period_cycles,
                     BUDGET_PERIOD_CYCLES));
    end
    if (!finished) note($sformatf("chain latency %0d and period %0d cycles as budgeted", figure_chain_cycles,
                                  figure_period_cycles));
    expect_quiet(200, "after the last chain");
  endtask

  function automatic int sorted_index(input int slot, input int position);
    int order [MAX_CHAINS];
    int count;
    count = case_chains[slot];
    for (int index = 0; index < count; index++) order[index] = index;
    for (int outer = 0; outer < count; outer++) begin
      for (int inner = 0; inner + 1 < count - outer; inner++) begin
        if (case_chain(slot, order[inner]) > case_chain(slot, order[inner + 1])) begin
          int swap;
          swap = order[inner];
          order[inner] = order[inner + 1];
          order[inner + 1] = swap;
        end
      end
    end
    return order[position];
  endfunction

  // Snapshot loads around the predicted write of the next set
  task automatic snapshot_race(input int step);
    longint period;
    longint predicted;
    int offset;
    int matched;
    logic [31:0] chain_word;
    period = history_done_cycle[step] - history_done_cycle[step - 1];
    offset = -100 - (step * 113) % 300;
    predicted = history_done_cycle[step] + period + longint'(offset - 40);
    wait_until_cycle(predicted - 700);

    // Read without a load: the snapshot never follows the live set
    snapshot_read(1'b0, matched, chain_word);
    if (matched != step) fail($sformatf("snapshot changed without a load (chain word %08h)", chain_word));
    wait_until_cycle(predicted);
    snapshot_read(1'b1, matched, chain_word);
    if (matched < step) begin
      fail($sformatf("snapshot loaded near a set write is mixed or stale (chain word %08h)", chain_word));
    end
    note($sformatf("snapshot load at offset %0d held set %0d", offset, matched));
  endtask

  // Wait until coef_valid rises for the next set
  task automatic wait_valid(input longint limit, input string what);
    longint deadline;
    deadline = core_cycle + limit;
    while (!coef_valid && core_cycle < deadline) @(core_ticked);
    if (!coef_valid) fail($sformatf("coef_valid did not rise for %s", what));
  endtask

  task automatic wait_sets(input int target, input longint limit, input string what);
    longint deadline;
    deadline = core_cycle + limit;
    while (sets_done < target && core_cycle < deadline) @(core_ticked);
    if (sets_done < target) fail($sformatf("coefficients of %s did not arrive", what));
  endtask

  // Test: register ring
  task automatic test_ring();
    logic [31:0] values [8];
    int busy_before;
    int index;
    int chain;
    int matched;
    logic [31:0] chain_word;
    power_up();
    check_reset_values("after power-up");

    // Write every read-write register and read it back
    for (int value = 0; value < 8; value++) values[value] = random_word();
    batch_begin();
    void'(batch_write(REG_CONTROL, values[0] & ~32'h1));
    void'(batch_write(REG_MASK_LO, values[1]));
    void'(batch_write(REG_MASK_HI, values[2]));
    void'(batch_write(REG_LOADING, values[3]));
    void'(batch_read(REG_CONTROL));
    void'(batch_read(REG_MASK_LO));
    void'(batch_read(REG_MASK_HI));
    void'(batch_read(REG_LOADING));
    batch_run();
    if (read_data[4] != 0) fail($sformatf("CONTROL reads %08h after writing %08h", read_data[4], values[0] & ~32'h1));
    if (read_data[5] != values[1]) fail($sformatf("CHAIN_MASK_LO reads %08h, written %08h", read_data[5], values[1]));
    if (read_data[6] != values[2]) fail($sformatf("CHAIN_MASK_HI reads %08h, written %08h", read_data[6], values[2]));
    if (read_data[7] != values[3]) fail($sformatf("LOADING reads %08h, written %08h", read_data[7], values[3]));
    note("read-write registers hold their values");

    // Ignore writes to read-only registers and unlisted addresses
    batch_begin();
    void'(batch_write(REG_ID, random_word()));
    void'(batch_write(REG_CHAINS_DONE, random_word()));
    void'(batch_write(REG_DELAY_0, random_word()));
    void'(batch_write(REG_DELAY_1, random_word()));
    void'(batch_write(REG_RESIDUAL, random_word()));
    void'(batch_write(REG_SNAPSHOT_CHAIN, random_word()));
    void'(batch_write(REG_SNAPSHOT_COEF + 8'd5, random_word()));
    void'(batch_write(REG_STATUS, 32'hFFFF_FFFF));
    void'(batch_write(8'h0A, random_word()));
    void'(batch_write(8'h0F, random_word()));
    void'(batch_write(8'h12, random_word()));
    void'(batch_write(8'h1F, random_word()));
    void'(batch_write(8'h30, random_word()));
    void'(batch_write(8'h41, random_word()));
    void'(batch_write(8'h81, random_word()));
    void'(batch_write(8'hA2, random_word()));
    void'(batch_write(8'hFF, random_word()));
    void'(batch_read(REG_ID));
    void'(batch_read(REG_CHAINS_DONE));
    void'(batch_read(REG_DELAY_0));
    void'(batch_read(REG_DELAY_1));
    void'(batch_read(REG_RESIDUAL));
    void'(batch_read(REG_SNAPSHOT_CHAIN));
    void'(batch_read(REG_SNAPSHOT_COEF + 8'd5));
    void'(batch_read(8'h0A));
    void'(batch_read(8'h0F));
    void'(batch_read(8'h12));
    void'(batch_read(8'h1F));
    void'(batch_read(8'h30));
    void'(batch_read(8'h41));
    void'(batch_read(8'h81));
    void'(batch_read(8'hA2));
    void'(batch_read(8'hFF));
    void'(batch_read(REG_CONTROL));
    void'(batch_read(REG_MASK_LO));
    void'(batch_read(REG_MASK_HI));
    void'(batch_read(REG_LOADING));
    batch_run();
    if (read_data[17] != ID_VALUE) fail($sformatf("ID reads %08h after a write", read_data[17]));
    for (int command = 18; command < 33; command++) begin
      if (read_data[command] != 0) begin
        fail($sformatf("address %02h reads %08h after a write, not 0", command_address[command], read_data[command]));
      end
    end
    if (read_data[33] != 0 || read_data[34] != values[1] || read_data[35] != values[2] || read_data[36] != values[3]) begin
      fail("a write to a read-only or unlisted address changed a configuration register");
    end
    check_status(1'b1, 0, "after writing ones to STATUS");
    for (int word = 0; word < 16; word++) check_register(REG_SNAPSHOT_COEF + 8'(word), 32'h0, 32'hFFFF_FFFF, "SNAPSHOT_COEF");
    note("read-only and unlisted addresses ignore writes");

    // Back-to-back frames of one pattern never wait, and a read frame returns the previous read.
    // The ID read that collects the last result may queue behind a write transfer, so it is not counted.
    for (int round = 0; round < 3; round++) begin
      logic [31:0] last_mask_write;
      batch_gap = round == 2 ? -1 : 0;
      busy_before = command_busy_count;
      batch_begin();
      for (int pair = 0; pair < 12; pair++) begin
        if (round == 0) begin
          void'(batch_write(REG_MASK_LO, random_word()));
        end else begin
          void'(batch_write(REG_MASK_LO, random_word()));
          void'(batch_read(REG_MASK_LO));
        end
      end
      batch_run();
      last_mask_write = command_write_data[batch_size - 1];

      // A read queued behind a write transfer may wait, so the reads start after a pause
      if (round == 0) begin
        wait_ring(8);
        batch_begin();
        void'(batch_read(REG_MASK_LO));
        for (int pair = 0; pair < 12; pair++) void'(batch_read(pair % 3 == 0 ? REG_ID : (pair % 3 == 1 ? REG_LOADING : REG_MASK_HI)));
        batch_run();
      end
      if (command_busy_count != busy_before) begin
        fail($sformatf("%0d busy answers in back-to-back traffic (pattern %0d)", command_busy_count - busy_before, round));
      end
      if (round == 0) begin
        if (read_data[0] != last_mask_write) fail("CHAIN_MASK_LO does not hold the last of twelve writes");
        for (int pair = 0; pair < 12; pair++) begin
          if (read_data[1 + pair] != (pair % 3 == 0 ? ID_VALUE : (pair % 3 == 1 ? values[3] : values[2]))) begin
            fail($sformatf("back-to-back read %0d returned %08h", pair, read_data[1 + pair]));
          end
        end
      end else begin
        for (int pair = 0; pair < 12; pair++) begin
          if (read_data[2 * pair + 1] != command_write_data[2 * pair]) begin
            fail($sformatf("read %0d of CHAIN_MASK_LO returned %08h, written %08h", pair, read_data[2 * pair + 1],
                           command_write_data[2 * pair]));
          end
        end
      end
    end
    batch_gap = 0;
    note("back-to-back frames: no busy answers, reads return in the next read frame");

    // Forward frames for other nodes and broken frames unchanged
    ring_write(REG_MASK_LO, 32'h0000_0000);
    push_frame(-1, 1'b0, REG_MASK_LO, 32'hDEAD_BEEF);
    queue_data[(queue_tail - 7) % RING_QUEUE] = 8'h2C;
    push_frame(-1, 1'b1, REG_ID, 32'h1234_5678);
    queue_data[(queue_tail - 7) % RING_QUEUE] = 8'hAD;
    push_frame(-1, 1'b0, REG_MASK_LO, 32'hCAFE_F00D);
    queue_tail = queue_tail - 2;
    push_frame(-1, 1'b0, REG_MASK_HI, 32'h0BAD_0BAD);
    queue_data[(queue_tail - 7) % RING_QUEUE] = 8'h00;
    wait_ring(40);
    check_register(REG_MASK_LO, 32'h0, 32'hFFFF_FFFF, "CHAIN_MASK_LO after foreign and broken frames");
    check_register(REG_MASK_HI, values[2], 32'hFFFF_FFFF, "CHAIN_MASK_HI after foreign frames");
    note("foreign and broken frames are forwarded unchanged and not executed");

    // Stop clk_core to fill both held words, because a running core drains them faster than frames arrive
    wait_core(2);
    core_clock_hold = 1'b1;
    wait_ring(3);
    busy_before = busy_count;
    batch_keep_busy = 1'b1;
    batch_begin();
    void'(batch_write(REG_MASK_LO, 32'h1111_0001));
    void'(batch_write(REG_MASK_LO, 32'h1111_0002));
    void'(batch_write(REG_MASK_LO, 32'h1111_0003));
    batch_run();
    if (command_busy[0] || command_busy[1] || !command_busy[2]) begin
      fail($sformatf("with clk_core stopped the busy answers were %0d %0d %0d, expected 0 0 1", command_busy[0],
                     command_busy[1], command_busy[2]));
    end
    batch_keep_busy = 1'b0;
    core_clock_hold = 1'b0;
    wait_ring(10);
    check_register(REG_MASK_LO, 32'h1111_0002, 32'hFFFF_FFFF, "CHAIN_MASK_LO after two held writes");
    ring_write(REG_MASK_LO, 32'h1111_0003);
    check_register(REG_MASK_LO, 32'h1111_0003, 32'hFFFF_FFFF, "CHAIN_MASK_LO after the held-word resend");
    note("third command busy while both held words are full, resend lands in order");

    // A read that finds an earlier read not completed is busy and carries the previous data
    ring_read(REG_LOADING, values[4]);
    wait_core(2);
    core_clock_hold = 1'b1;
    wait_ring(3);
    batch_keep_busy = 1'b1;
    batch_begin();
    void'(batch_read(REG_MASK_LO));
    void'(batch_read(REG_ID));
    batch_run();
    batch_keep_busy = 1'b0;
    if (command_busy[0] || !command_busy[1]) fail("a read behind an incomplete read was not answered busy");
    if (command_frame_data[1] != command_frame_data[0]) begin
      fail($sformatf("busy read frame carries %08h, previous completed read %08h", command_frame_data[1],
                     command_frame_data[0]));
    end
    core_clock_hold = 1'b0;
    wait_ring(10);
    ring_forget_reads();
    check_register(REG_MASK_LO, 32'h1111_0003, 32'hFFFF_FFFF, "CHAIN_MASK_LO after the stopped clock");
    note("read behind an incomplete read is busy");

    // A write and a read of one register, held together, execute in frame order
    wait_ring(10);
    wait_core(2);
    core_clock_hold = 1'b1;
    wait_ring(3);
    values[5] = random_word();
    fork
      begin
        batch_begin();
        void'(batch_write(REG_MASK_HI, values[5]));
        void'(batch_read(REG_MASK_HI));
        batch_run();
      end
      begin
        wait_ring(2);
        while (!(command_returned[0] && command_returned[1])) @(ring_ticked);
        if (command_busy[0] || command_busy[1]) fail("a write and a read of one register did not fit the two held words");
        core_clock_hold = 1'b0;
      end
    join
    if (read_data[1] != values[5]) begin
      fail($sformatf("CHAIN_MASK_HI read held behind its write returned %08h, written %08h", read_data[1], values[5]));
    end
    note("write and read of one register held together: the read returns the written value");

    // Clear PHASE_ERROR while a disagreeing div_sync pulse moves across the clear. A pulse
    // ahead of the clear is cleared and a later one stays, so the flags read back must
    // change once, from clear to set, as the pulse moves later.
    begin
      real delays [16];
      bit kept [16];
      int clear_count;
      int kept_count;
      clear_count = 0;
      kept_count = 0;
      for (int offset = 0; offset < 16; offset++) begin
        realtime pulse_time;
        ring_write(REG_STATUS, STATUS_STICKY);
        wait_ring(4);
        fork
          ring_write(REG_STATUS, STATUS_PHASE_ERROR);
          begin
            wait_ring(offset);
            #(random_below(10000) / 1000.0);
            pulse_div_sync(1);
            pulse_time = $realtime;
          end
        join
        delays[offset] = pulse_time - command_drive_time;
        wait_ring(4);
        ring_read(REG_STATUS, values[6]);
        kept[offset] = (values[6] & STATUS_PHASE_ERROR) != 0;
        if (kept[offset]) kept_count++;
        else clear_count++;
      end
      for (int first = 0; first < 16; first++) begin
        for (int second = 0; second < 16; second++) begin
          if (delays[first] < delays[second] && kept[first] && !kept[second]) begin
            fail($sformatf("PHASE_ERROR from a pulse %0.1f ns after the clear's command byte was kept, from one at %0.1f ns lost",
                           delays[first], delays[second]));
          end
        end
      end
      if (clear_count == 0 || kept_count == 0) begin
        fail($sformatf("the pulses did not straddle the STATUS clear (%0d cleared, %0d kept)", clear_count, kept_count));
      end
      note($sformatf("STATUS clear against a PHASE_ERROR pulse: %0d cleared, %0d kept, in order", clear_count, kept_count));
    end
    clear_sticky();

    // Snapshot of a set loaded as it arrives, and reads that never follow the live set
    index = sorted_index(0, 0);
    chain = case_chain(0, index);
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    ready_mode = 0;
    expect_set(0, index);
    present(0, index, 0, REF_WORDS, -1, 0);
    wait_core(1000);
    check_status(1'b0, 0, "while a chain is processed");
    check_register(REG_STATUS, STATUS_ACTIVE, STATUS_ACTIVE, "STATUS.ACTIVE while a chain is processed");
    wait_valid(80000, "the first set");
    snapshot_fetch(1'b1);
    wait_core(8);
    ready_mode = 2;
    ready_percent = 60;
    wait_sets(1, 4000, "the first set");
    ready_mode = 1;
    matched = snapshot_match();
    if (matched != 0) fail($sformatf("snapshot loaded at coef_valid holds chain word %08h", snapshot_chain_word));
    snapshot_read(1'b0, matched, chain_word);
    if (matched != 0) fail("snapshot readback changed without a load");
    sticky_expected = case_flags(0, index);
    check_chain_registers(0, index);
  endtask

  // Test: coefficient backpressure
  task automatic test_backpressure();
    int first;
    int second;
    longint processing;
    int matched;
    power_up();
    first = sorted_index(0, 0);
    second = sorted_index(0, 1);
    enable_sweep((64'h1 << case_chain(0, first)) | (64'h1 << case_chain(0, second)), expected_word(0, first, 5));
    wait_core(32);
    ready_mode = 0;
    expect_set(0, first);
    expect_set(0, second);
    present(0, first, 0, REF_WORDS, -1, 0);

    // Clear ENABLE in the first half of the second chain, which is still processed and sent
    fork
      clear_enable_at(200, REF_WORDS / 2, "in half 0 of the second chain");
    join_none
    present(0, second, 0, REF_WORDS, -1, 0);

    // Hold the first set until the second is surely waiting for the buffer
    wait_valid(80000, "the first set");
    processing = core_cycle - present_end_cycle;
    note($sformatf("first set waiting; holding coef_ready low for %0d cycles", processing + 4000));
    check_register(REG_CHAINS_DONE, 32'h0, 32'hFFFF_FFFF, "CHAINS_DONE while the first set waits");
    wait_core(int'(processing) + 4000);
    if (transfers != 0) fail("a word was transferred while coef_ready was low");

    // Release the stream while a snapshot load is on its way
    fork
      snapshot_fetch(1'b1);
      begin
        wait_ring(4 + random_below(7));
        ready_mode = 2;
        ready_percent = 70;
      end
    join
    wait_sets(1, 20000, "the first chain");
    ready_mode = 2;
    ready_percent = 10;
    wait_sets(2, 40000, "the second chain");
    ready_mode = 1;
    matched = snapshot_match();
    if (matched < 0) fail($sformatf("snapshot loaded during the set change is mixed (chain word %08h)", snapshot_chain_word));
    note($sformatf("snapshot loaded during the set change holds set %0d", matched));
    sticky_expected = case_flags(0, first) | case_flags(0, second);
    check_chain_registers(0, second);
    check_snapshot_of_last();
    expect_sweep_stopped(0, first, case_chain(0, second));
  endtask

  // Test: div_sync pulses during captures and streams
  task automatic test_rephase();
    int index;
    int chain;
    int target;
    index = sorted_index(0, 0);
    chain = case_chain(0, index);
    power_up();
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    expect_set(0, index);

    // Agreeing pulses change nothing
    present_start(0, index, 0, REF_WORDS, -1, 0);
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_core(300 + random_below(200));
      pulse_div_sync(0);
    end
    while (!present_done) @(core_ticked);
    wait_core(64);
    check_status(1'b0, 0, "after agreeing pulses");

    // Abort half 0, then half 1, with disagreeing pulses
    present_start(0, index, 0, REF_WORDS, -1, 0);
    while (cursor < 300 && !present_done) @(core_ticked);
    pulse_div_sync(1);
    radio_stop();
    sticky_expected = STATUS_PHASE_ERROR | STATUS_CAPTURE_ABORT;
    wait_core(40);
    present_start(0, index, 0, REF_WORDS, -1, 0);
    while (cursor < 700 && !present_done) @(core_ticked);
    pulse_div_sync(3);
    radio_stop();
    wait_core(40);
    present(0, index, REF_WORDS / 2, REF_WORDS, -1, 0);
    note("capture repeated after two phase errors");
    wait_core(200);
    check_status(1'b0, 0, "after disagreeing pulses");

    // Pulses during the stream
    ready_mode = 2;
    ready_percent = 25;
    wait_valid(80000, "the rephased chain");
    while (word_next < 4) @(core_ticked);
    pulse_div_sync(2);
    pulse_div_sync(0);
    wait_core(6);
    pulse_div_sync(1);
    wait_sets(1, 4000, "the rephased chain");
    ready_mode = 1;
    sticky_expected = sticky_expected | case_flags(0, index);
    check_chain_registers(0, index);

    // Clear the flags; agreeing pulses leave them clear
    clear_sticky();
    pulse_div_sync(0);
    wait_core(50);
    check_status(1'b0, 0, "after clearing the flags");

    // Hold the divided clocks with a pulse train from inside a core reset until the capture is
    // armed. The observation domain leaves its reset only at the first clk_obs edge after the
    // train, so a valid start there is a decoy, and the capture must start at the next edge.
    core_reset_begin();
    wait_core(4);
    sync_train = 1'b1;
    phase_known_expected = 1'b1;
    #(60.0);
    core_reset_end();
    wait_ring(10);
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    sticky_expected = STATUS_PHASE_ERROR;
    wait_core(200);
    check_status(1'b0, 0, "with the divided clocks held");
    if (phase_model != 2'd1) fail($sformatf("the pulse train held the divider phase at %0d, not 1", phase_model));
    ref_data = random_word();
    ref_chain = 6'(chain);
    ref_valid = 1'b1;
    obs_data = random_word();
    obs_valid = 1'b1;
    decoy = 1'b1;
    target = sets_done + 1;
    expect_set(0, index);
    present_start(0, index, 0, REF_WORDS, -1, 0);
    sync_train = 1'b0;
    note("divided clocks released with a decoy sample at the first clk_obs edge");
    while (!present_done) @(core_ticked);
    wait_sets(target, 80000, "the chain captured after the held divided clocks");
    sticky_expected = sticky_expected | case_flags(0, index);
    check_chain_registers(0, index);
  endtask

  // Test: capture restarts
  task automatic test_capture();
    int index;
    int chain;
    index = sorted_index(0, 0);
    chain = case_chain(0, index);
    power_up();
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    present_chain = chain;
    filler_mode = 1;
    wait_core(32);
    expect_set(0, index);

    // Break each half in turn; each break restarts only its own half
    present(0, index, 0, REF_WORDS, 511, GLITCH_REF_VALID);
    wait_core(20 + random_below(40));
    present(0, index, 0, REF_WORDS, 101, GLITCH_TAG);
    wait_core(20 + random_below(40));
    present(0, index, 0, REF_WORDS, 812, GLITCH_OBS_VALID);
    wait_core(20 + random_below(40));
    present(0, index, REF_WORDS / 2, REF_WORDS, 1023, GLITCH_REF_VALID);
    wait_core(20 + random_below(40));
    present(0, index, REF_WORDS / 2, REF_WORDS, -1, 0);
    note("capture complete after four aborts");

    // Clear ENABLE while the chain is processed; its coefficients still leave
    wait_core(200);
    ring_write(REG_CONTROL, 32'h0);
    wait_chain_result(0, index, 1);
    sticky_expected = STATUS_CAPTURE_ABORT | case_flags(0, index);
    check_chain_registers(0, index);
    clear_sticky();

    // With ENABLE clear no capture starts, so a broken one raises no abort
    present(0, index, 0, REF_WORDS, 700, GLITCH_TAG);
    wait_core(200);
    check_status(1'b0, 0, "broken capture with ENABLE clear");
    expect_quiet(500, "with ENABLE clear");
  endtask

  // Test: reset of the core alone
  task automatic test_reset_core();
    int index;
    int chain;
    index = sorted_index(0, 0);
    chain = case_chain(0, index);

    // Shift random data through the scan chains, then reset
    note("scan shift before power-up");
    test_mode = 1'b1;
    scan_clock_run = 1'b1;
    repeat (40) begin
      @(negedge clk_scan);
      scan_en = random_below(4) != 0;
      scan_in = 8'(random_word());
    end
    @(negedge clk_scan);
    scan_en = 1'b0;
    repeat (2) @(negedge clk_scan);
    test_mode = 1'b0;
    scan_clock_run = 1'b0;
    power_up();
    check_reset_values("after power-up from scan");

    // Core reset in the middle of a capture and a ring transfer, with a shifted div_sync inside
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    present_start(0, index, 0, REF_WORDS, -1, 0);
    while (cursor < 700) @(core_ticked);
    fork
      begin
        batch_gap = -1;
        batch_begin();
        for (int command = 0; command < 10; command++) begin
          void'(batch_write(REG_STATUS, 32'h0));
          void'(batch_read(REG_ID));
        end
        batch_run();
        batch_gap = 0;
      end
      begin
        wait_ring(15);
        #(random_below(10000) / 1000.0);
        core_reset(100.0, 1);
      end
    join
    note("core reset during capture and ring traffic done");

    // Access in the first cycle after the reset ends
    ring_forget_reads();
    fork
      core_reset(60.0 + random_below(40), 2);
      begin
        @(posedge rst_core_n);
        ring_write(REG_LOADING, LOADING_RESET ^ 32'h10);
      end
    join
    check_register(REG_LOADING, LOADING_RESET ^ 32'h10, 32'hFFFF_FFFF, "LOADING written in the first cycle after the reset");
    ring_write(REG_LOADING, LOADING_RESET);
    check_reset_values("after the core reset");

    // Ring commands are busy during the reset
    core_reset_begin();
    wait_ring(5);
    batch_keep_busy = 1'b1;
    batch_begin();
    void'(batch_write(REG_MASK_LO, 32'h1));
    void'(batch_write(REG_CONTROL, 32'h1));
    void'(batch_read(REG_ID));
    batch_run();
    batch_keep_busy = 1'b0;
    if (!command_busy[0] || !command_busy[1] || !command_busy[2]) fail("a ring command was accepted during the core reset");
    wait_core(4);
    pulse_div_sync(3);
    phase_known_expected = 1'b1;
    wait_ring(10);
    core_reset_end();
    wait_ring(10);
    check_reset_values("after the busy check");

    // Core reset during a stream, without div_sync
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    expect_set(0, index);
    ready_mode = 2;
    ready_percent = 40;
    present(0, index, 0, REF_WORDS, -1, 0);
    wait_valid(80000, "the chain before the reset");
    while (word_next < 5) @(core_ticked);
    ready_mode = 0;
    wait_core(10);
    core_reset(80.0, -1);
    ready_mode = 1;
    wait_ring(10);
    if (sets_done != 0) fail("a set completed although the reset cut its stream");
    check_status(1'b1, 0, "after a reset without div_sync");

    // No capture without a divider phase: a broken capture raises no abort
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    present_chain = chain;
    wait_core(32);
    present(0, index, 0, REF_WORDS, 700, GLITCH_TAG);
    wait_core(100);
    check_status(1'b0, 0, "capture without divider phase");

    // A shifted div_sync after the reset sets the phase and reports the disagreement
    pulse_div_sync(2);
    phase_known_expected = 1'b1;
    sticky_expected = STATUS_PHASE_ERROR;
    wait_core(20);
    coef_low_check = 1'b0;
    check_status(1'b0, 0, "after the first div_sync");
    expect_set(0, index);
    present(0, index, 0, REF_WORDS, -1, 0);
    wait_sets(1, 80000, "the chain after the reset");
    sticky_expected = sticky_expected | case_flags(0, index);
    check_chain_registers(0, index);

    // Reset with the stream idle after one set, reaching the core at a clk_smp edge
    reset_idle_stream(1'b1);
  endtask

  // Scan shift
  //
  // Every clock tree runs on clk_scan in mode shift, so the port and ring monitors stop
  // before the entry and start again after the resets of the return.
  task automatic shift_enter(input string where);
    // Stop the monitors and drop the expected sets
    coef_check_on = 1'b0;
    coef_low_check = 1'b0;
    set_queue_head = set_queue_tail;
    word_next = 0;
    ring_live = 1'b0;
    wait_ring(2);

    // Raise test_mode and scan_en between two clk_core edges, with clk_scan low for half a period
    @(core_ticked);
    #(random_below(800) / 1000.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    note($sformatf("shift entered %s", where));
    #(5.0);
    scan_clock_run = 1'b1;
  endtask

  // Shift for the given clk_scan cycles, then return to func with both resets and a div_sync pulse
  task automatic shift_return(input int cycles);
    // Shift random data
    repeat (cycles) begin
      @(negedge clk_scan);
      scan_in = 8'(random_word());
    end

    // Drop scan_en and test_mode with clk_scan low, and end the tap's presentation
    @(negedge clk_scan);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_clock_run = 1'b0;
    scan_in = '0;
    radio_stop();
    note($sformatf("shift left after %0d clk_scan cycles", cycles + 1));

    // Run in func for up to 40 ns before the resets, a gap that the notes leave open
    #(random_below(40000) / 1000.0);

    // Expect the reset state, with the ring node starting afresh
    phase_known_expected = 1'b0;
    sticky_expected = '0;
    sets_since_reset = 0;
    mask_shadow = '0;
    loading_shadow = LOADING_RESET;
    pending_read_valid = 1'b0;
    power_up();
    check_reset_values("after the return from shift");
  endtask

  // Test: scan shift entered inside each capture half and during processing
  task automatic test_shift();
    int index;
    int chain;
    int sample;
    int delay;
    index = sorted_index(0, 0);
    chain = case_chain(0, index);
    power_up();

    // Enter shift inside half 0, then inside half 1, of a running capture
    for (int half = 0; half < 2; half++) begin
      enable_sweep(64'h1 << chain, expected_word(0, index, 5));
      wait_core(32);
      sample = half * REF_WORDS / 2 + 40 + random_below(400);
      present_start(0, index, 0, REF_WORDS, -1, 0);
      while (radio_state != 2 || cursor < sample) @(core_ticked);
      shift_enter($sformatf("at sample %0d of chain %0d, in capture half %0d", cursor, chain, half));
      shift_return(24 + random_below(24));
    end

    // Enter shift while the captured chain is processed
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    present(0, index, 0, REF_WORDS, -1, 0);
    delay = 500 + random_below(24000);
    wait_core(delay);
    shift_enter($sformatf("%0d clk_core cycles into the processing of chain %0d", delay, chain));
    shift_return(24 + random_below(24));

    // Capture the chain once more, and check its coefficients and registers
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    expect_set(0, index);
    present(0, index, 0, REF_WORDS, -1, 0);
    wait_sets(sets_done + 1, 80000, "the chain after three returns from shift");
    sticky_expected = case_flags(0, index);
    check_chain_registers(0, index);
  endtask

  // Test: reset of the ring alone
  task automatic test_reset_ring();
    int index;
    int chain;
    logic [31:0] value;
    logic [31:0] loading;
    index = sorted_index(0, 0);
    chain = case_chain(0, index);
    power_up();
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);

    // Ring resets around a write transfer: the write lands at most once. LOADING is
    // written before the capture, because a chain takes it when its solve starts.
    for (int attempt = 0; attempt < 4; attempt++) begin
      loading = random_word();
      fork
        begin
          ring_write(REG_LOADING, loading);
        end
        begin
          wait_ring(6 + attempt);
          #(random_below(10000) / 1000.0);
          ring_reset(40.0);
        end
      join
      ring_read(REG_LOADING, value);
      if (value != loading && value != loading_shadow) fail($sformatf("LOADING reads %08h after a ring reset", value));

      // Let the restoring write finish its transfer before the next reset
      write_loading(expected_word(0, index, 5));
      wait_ring(12);
    end
    check_register(REG_LOADING, loading_shadow, 32'hFFFF_FFFF, "LOADING after the ring resets");

    expect_set(0, index);
    present(0, index, 0, REF_WORDS, -1, 0);

    // Ring reset in the middle of traffic while the chain is processed
    fork
      begin
        batch_gap = -1;
        batch_begin();
        for (int command = 0; command < 12; command++) begin
          void'(batch_read(REG_ID));
          void'(batch_write(8'h0B, random_word()));
        end
        batch_run();
        batch_gap = 0;
      end
      begin
        wait_ring(20 + random_below(20));
        #(random_below(10000) / 1000.0);
        ring_reset(40.0 + random_below(60));
      end
    join

    // First frame after the release is decoded, and the first read returns 0
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first cycle after the ring reset");
    batch_begin();
    void'(batch_read(REG_CONTROL));
    void'(batch_read(REG_MASK_LO));
    void'(batch_read(REG_MASK_HI));
    void'(batch_read(REG_LOADING));
    batch_run();
    if (read_data[0] != 1 || read_data[1] != mask_shadow[31:0] || read_data[2] != mask_shadow[63:32] ||
        read_data[3] != loading_shadow) begin
      fail("the ring reset changed the core configuration");
    end
    note("configuration unchanged by the ring reset");

    // The sweep went on: the chain's coefficients arrive
    wait_sets(1, 80000, "the chain across ring resets");
    sticky_expected = case_flags(0, index);
    check_chain_registers(0, index);
  endtask

  // Test: minimum-length resets
  task automatic test_reset_min();
    int index;
    int chain;
    logic [31:0] value;
    realtime fall_time;
    realtime sample_time;
    int busy_seen;
    index = sorted_index(0, 0);
    chain = case_chain(0, index);
    power_up();

    // Each reset alone and both together, from random starts
    for (int round = 0; round < 6; round++) begin
      value = random_word();
      ring_write(REG_MASK_HI, value);
      wait_ring(10 + random_below(20));
      #(random_below(10000) / 1000.0);
      case (round % 3)
        0: begin
          core_reset(40.0, random_below(4));
          wait_ring(8);
          check_reset_values("after a minimum core reset");
        end
        1: begin
          ring_reset(40.0);
          check_register(REG_MASK_HI, value, 32'hFFFF_FFFF, "CHAIN_MASK_HI after a minimum ring reset");
        end
        default: begin
          fork
            core_reset(40.0, random_below(4));
            begin
              #(random_below(30000) / 1000.0);
              ring_reset(40.0);
            end
          join
          wait_ring(8);
          check_reset_values("after minimum resets of both");
        end
      endcase
    end
    note("minimum resets alone and together");

    // A minimum core reset in each ring cycle of a write transfer
    busy_seen = 0;
    for (int offset = -9; offset <= 8; offset++) begin
      @(ring_ticked);
      fork
        begin
          wait_ring(11);
          batch_keep_busy = 1'b1;
          batch_begin();
          void'(batch_write(REG_LOADING, 32'hA5A5_0000 | 32'(offset + 16)));
          batch_run();
          batch_keep_busy = 1'b0;
        end
        begin
          wait_ring(18 + offset);
          #(random_below(9000) / 1000.0);
          fall_time = $realtime;
          core_reset(40.0, -1);
        end
      join
      sample_time = command_drive_time + 9.0;
      if (command_busy[0]) busy_seen++;
      if (sample_time < fall_time - 2.0 && command_busy[0]) begin
        fail($sformatf("write decoded %0.1f ns before the core reset was answered busy", fall_time - sample_time));
      end
      if (sample_time > fall_time + 32.0 && sample_time < fall_time + 58.0 && !command_busy[0]) begin
        fail($sformatf("write decoded %0.1f ns into a core reset was accepted", sample_time - fall_time));
      end
      wait_ring(8);
      ring_read(REG_LOADING, value);

      // A write handed over before the reset, or answered busy, must not appear after it
      if (value != LOADING_RESET && (command_busy[0] || sample_time + 50.0 < fall_time - 1.0)) begin
        fail($sformatf("write with a reset at ring cycle %0d landed after the reset (LOADING %08h, busy %0d)", offset,
                       value, command_busy[0]));
      end
      if (value != LOADING_RESET) ring_write(REG_LOADING, LOADING_RESET);
    end
    if (busy_seen == 0) fail("no write was answered busy during the core resets");
    note($sformatf("write transfer across minimum core resets: %0d busy answers, never written twice", busy_seen));
    pulse_div_sync(0);
    phase_known_expected = 1'b1;
    sticky_expected = STATUS_PHASE_ERROR;
    wait_core(20);
    coef_low_check = 1'b0;

    // Minimum core reset in the middle of a chain's processing
    clear_sticky();
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    present(0, index, 0, REF_WORDS, -1, 0);
    wait_core(8000 + random_below(8000));
    core_reset(40.0, random_below(4));
    wait_ring(8);
    check_reset_values("after a minimum reset during processing");
    enable_sweep(64'h1 << chain, expected_word(0, index, 5));
    wait_core(32);
    expect_set(0, index);
    present(0, index, 0, REF_WORDS, -1, 0);
    wait_sets(1, 80000, "the chain after the minimum reset");
    sticky_expected = case_flags(0, index);
    check_chain_registers(0, index);

    // Reset with the stream idle after one set, reaching the core between clk_smp edges
    reset_idle_stream(1'b0);
  endtask

  // Test: lags case, with the chain mask widened during the first capture
  task automatic test_lags();
    int chains;
    chains = case_chains[0];
    power_up();
    enable_sweep(64'h1 << case_chain(0, sorted_index(0, 0)), expected_word(0, sorted_index(0, 0), 5));
    wait_core(32);
    fork
      run_chain(0, sorted_index(0, 0));
      begin
        wait_core(300);
        write_mask(case_mask(0, 0, chains - 1));
      end
    join
    for (int position = 1; position < chains; position++) begin
      clear_sticky();

      // Clear ENABLE in the second half of the last chain, which is still processed and sent
      if (position == chains - 1) begin
        fork
          clear_enable_at(REF_WORDS / 2 + 200, REF_WORDS, "in half 1 of the last chain");
        join_none
      end
      run_chain(0, sorted_index(0, position));
    end
    expect_sweep_stopped(0, sorted_index(0, 0), case_chain(0, sorted_index(0, chains - 1)));
  endtask

  // Main sequence
  initial begin : main
    int seed_value;
    longint limit_ns;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 32'h2545_F491 ^ (32'(seed_value) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");

    // Hold the design's assertions until the power-up reset
    $assertoff;
    note($sformatf("seed %0d, clk_core period %0.6f ns", seed_value, core_period_ns));
    limit_ns = 900_000;
    fork
      begin
        #(real'(limit_ns));
        fail("watchdog expired");
      end
    join_none
    case (test_name)
      "workload": begin
        load_case(0, "workload");
        test_workload();
      end
      "ring": begin
        load_case(0, "workload");
        test_ring();
      end
      "reset_core": begin
        load_case(0, "workload");
        test_reset_core();
      end
      "reset_ring": begin
        load_case(0, "workload");
        test_reset_ring();
      end
      "shift": begin
        load_case(0, "workload");
        test_shift();
      end
      "reset_min": begin
        load_case(0, "workload");
        test_reset_min();
      end
      "backpressure": begin
        load_case(0, "workload");
        test_backpressure();
      end
      "rephase": begin
        load_case(0, "workload");
        test_rephase();
      end
      "capture": begin
        load_case(0, "workload");
        test_capture();
      end
      "lags": begin
        load_case(0, "lags");
        test_lags();
      end
      "silent": run_two_cases("silent", "edge");
      "clipped": begin
        load_case(0, "clipped");
        power_up();
        run_case(0);
      end
      // Ill-conditioned chains that are solved, then chains whose diagonal
      // or pivot is not positive and a chain after them
      "cond": run_two_cases("cond", "pivot");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!assertions_on) fail("the design's assertions were never switched on");
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
