// Register file

module dpd_regfile (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ring_reset_core,
  input  logic         req,
  input  logic [40:0]  req_word,
  output logic         ack,
  output logic [31:0]  ack_data,
  input  logic         active,
  input  logic [5:0]   last_chain,
  input  logic         result_valid,
  // Bits 3:0 carry no flag of the sequencer
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   result_flags,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  delay0,
  input  logic [31:0]  delay1,
  input  logic [31:0]  residual,
  input  logic         capture_abort,
  input  logic         phase_known,
  input  logic         phase_error,
  input  logic         chain_accepted,
  input  logic [511:0] set_data,
  input  logic [5:0]   set_chain,
  input  logic         set_valid,
  input  logic         set_writing,
  output logic         enable,
  output logic [63:0]  chain_mask,
  output logic [31:0]  loading
);

  localparam logic [31:0] ID_VALUE = 32'h5444_0001;
  localparam logic [31:0] LOADING_RESET = 32'h0000_0400;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_CHAIN_MASK_LO = 8'h02;
  localparam logic [7:0] ADDR_CHAIN_MASK_HI = 8'h03;
  localparam logic [7:0] ADDR_LOADING = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_CHAINS_DONE = 8'h06;
  localparam logic [7:0] ADDR_DELAY_0 = 8'h07;
  localparam logic [7:0] ADDR_DELAY_1 = 8'h08;
  localparam logic [7:0] ADDR_RESIDUAL = 8'h09;
  localparam logic [7:0] ADDR_SNAPSHOT_LOAD = 8'h10;
  localparam logic [7:0] ADDR_SNAPSHOT_CHAIN = 8'h11;

  logic req_sync;
  logic wait_req_low_q;
  logic execute;
  logic cmd_read;
  logic [7:0] cmd_addr;
  logic [31:0] cmd_data;
  logic write_strobe;
  logic [31:0] read_value;

  // Synchronize the request level
  dpd_sync u_req_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (req),
    .q    (req_sync)
  );

  // Take the held word only once its request has been synchronized
  assign cmd_read = req_word[40];
  assign cmd_addr = req_word[39:32];
  assign cmd_data = req_word[31:0];
  assign execute = req_sync && !ack && !wait_req_low_q && !ring_reset_core;
  assign write_strobe = execute && !cmd_read;

  // Acknowledge with a level held until the request falls. After either reset, a request that is
  // still high is ignored until it falls, because its command may have run before the reset.
  always_ff @(posedge clk) begin
    if (reset || ring_reset_core) begin
      ack <= 1'b0;
      wait_req_low_q <= 1'b1;
    end else begin
      wait_req_low_q <= wait_req_low_q && req_sync;
      if (execute) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      ack_data <= read_value;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      chain_mask <= '0;
      loading <= LOADING_RESET;
    end else if (write_strobe) begin
      case (cmd_addr)
        ADDR_CONTROL: enable <= cmd_data[0];
        ADDR_CHAIN_MASK_LO: chain_mask[31:0] <= cmd_data;
        ADDR_CHAIN_MASK_HI: chain_mask[63:32] <= cmd_data;
        ADDR_LOADING: loading <= cmd_data;
        default: ;
      endcase
    end
  end

  // Sticky flags, where a new event wins over a clear
  logic [7:2] sticky_q;
  logic [7:2] sticky_set;
  logic [7:2] sticky_clear;

  assign sticky_set = {result_valid ? result_flags[7:4] : 4'b0, capture_abort, phase_error};
  assign sticky_clear = (write_strobe && cmd_addr == ADDR_STATUS) ? cmd_data[7:2] : 6'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // Count the accepted chains
  logic [31:0] chains_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      chains_done_q <= '0;
    end else if (chain_accepted) begin
      chains_done_q <= chains_done_q + 32'd1;
    end
  end

  // Hold the results of the last processed chain
  logic result_clk;
  logic [5:0] last_chain_q;
  logic [31:0] delay0_q;
  logic [31:0] delay1_q;
  logic [31:0] residual_q;

  dpd_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      last_chain_q <= '0;
      delay0_q <= '0;
      delay1_q <= '0;
      residual_q <= '0;
    end else begin
      last_chain_q <= last_chain;
      delay0_q <= delay0;
      delay1_q <= delay1;
      residual_q <= residual;
    end
  end

  // Load the snapshot, waiting for a set that is being written
  logic snapshot_request;
  logic snapshot_pending_q;
  logic snapshot_load;
  logic snapshot_clk;
  logic snapshot_holds_q;
  logic [511:0] snapshot_q;
  logic [5:0] snapshot_chain_q;

  assign snapshot_request = write_strobe && cmd_addr == ADDR_SNAPSHOT_LOAD;
  assign snapshot_load = (snapshot_request || snapshot_pending_q) && !set_writing;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_pending_q <= 1'b0;
      snapshot_holds_q <= 1'b0;
    end else begin
      snapshot_pending_q <= (snapshot_request || snapshot_pending_q) && set_writing;
      if (snapshot_load) begin
        snapshot_holds_q <= set_valid;
      end
    end
  end

  dpd_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= set_data;
    snapshot_chain_q <= set_chain;
  end

  // Select the read word, with the snapshot at 0 until it holds a set
  logic [31:0] status_value;
  logic [31:0] snapshot_word;

  assign status_value = {18'b0, last_chain_q, sticky_q, active, phase_known};
  assign snapshot_word = snapshot_holds_q ? snapshot_q[32*cmd_addr[3:0] +: 32] : 32'b0;

  always_comb begin
    read_value = 32'b0;
    if (cmd_addr[7:4] == 4'h2) begin
      read_value = snapshot_word;
    end else begin
      case (cmd_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value = {31'b0, enable};
        ADDR_CHAIN_MASK_LO: read_value = chain_mask[31:0];
        ADDR_CHAIN_MASK_HI: read_value = chain_mask[63:32];
        ADDR_LOADING: read_value = loading;
        ADDR_STATUS: read_value = status_value;
        ADDR_CHAINS_DONE: read_value = chains_done_q;
        ADDR_DELAY_0: read_value = delay0_q;
        ADDR_DELAY_1: read_value = delay1_q;
        ADDR_RESIDUAL: read_value = residual_q;
        ADDR_SNAPSHOT_CHAIN: read_value = {23'b0, snapshot_holds_q, 2'b0, snapshot_holds_q ? snapshot_chain_q : 6'b0};
        default: read_value = 32'b0;
      endcase
    end
  end

endmodule
