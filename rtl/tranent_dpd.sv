// Tranent-DPD top level

module tranent_dpd (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        div_sync,

  input  logic [31:0] ref_data,
  input  logic [5:0]  ref_chain,
  input  logic        ref_valid,

  output logic [31:0] coef_data,
  output logic [3:0]  coef_index,
  output logic [5:0]  coef_chain,
  output logic        coef_valid,
  input  logic        coef_ready,

  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import dpd_pkg::*;

  // Clocks and resets
  logic       core_clk;
  logic       smp_clk;
  logic       obs_clk;
  logic       ring_clk;
  logic       core_reset;
  logic       smp_reset;
  logic       obs_reset;
  logic       ring_reset;
  logic       core_reset_ring;
  logic       ring_reset_core;
  logic [1:0] phase;
  logic       phase_known;
  logic       phase_error;

  // Capture
  logic [5:0]   target_chain;
  logic [63:0]  ref_word;
  logic [1:0]   ref_ok;
  logic [63:0]  obs_word;
  logic [1:0]   obs_ok;
  logic         capture_busy;
  logic         capture_done;
  logic         capture_abort;
  logic [3:0]   ref_ram_ce;
  logic [3:0]   ref_ram_we;
  logic [31:0]  ref_ram_addr;
  logic [255:0] ref_ram_wdata;
  logic [255:0] ref_ram_rdata;
  logic [1:0]   obs_ram_ce;
  logic [1:0]   obs_ram_we;
  logic [15:0]  obs_ram_addr;
  logic [127:0] obs_ram_wdata;
  logic [127:0] obs_ram_rdata;
  logic [63:0]  ref_rd_data;
  logic [63:0]  obs_rd_data;

  // Sequencer
  logic        arm;
  logic [5:0]  arm_chain;
  logic        arm_bank;
  logic        proc_bank;
  logic        search_start;
  logic        search_done;
  logic        search_fail;
  logic [5:0]  lag0;
  logic [15:0] mu0;
  logic [5:0]  lag1;
  logic [15:0] mu1;
  logic        terms_start;
  logic        terms_done;
  logic        solve_start;
  logic [31:0] solve_loading;
  logic        solve_done;
  logic [3:0]  solve_status;
  logic [31:0] solve_residual;
  logic [5:0]  coef_chain_next;
  logic        active;
  logic [5:0]  last_chain;
  logic        result_valid;
  logic [7:0]  result_flags;
  logic [31:0] delay0;
  logic [31:0] delay1;
  logic [31:0] residual;

  // Search reads and lanes
  logic                search_ref_rd_en;
  logic                search_ref_rd_half;
  logic [7:0]          search_ref_rd_addr;
  logic                search_obs_rd_en;
  logic [7:0]          search_obs_rd_addr;
  logic                search_active;
  logic                search_op_valid;
  logic                search_op_clear;
  logic [LANES*32-1:0] search_op_a;
  logic [31:0]         search_op_b;
  logic [LANES*40-1:0] lane_acc_i;
  logic [LANES*40-1:0] lane_acc_q;

  // Regressor
  logic         terms_ref_rd_en;
  logic         terms_ref_rd_half;
  logic [7:0]   terms_ref_rd_addr;
  logic         rows_obs_rd_en;
  logic [7:0]   rows_obs_rd_addr;
  logic [3:0]   basis_ce;
  logic [3:0]   basis_we;
  logic [31:0]  basis_addr;
  logic [511:0] basis_wdata;
  logic [511:0] basis_rdata;
  logic         pass_start;
  logic         row_valid;
  logic         row_last;
  logic [511:0] row_terms;
  logic [31:0]  row_obs;

  // Coefficient output
  logic         coef_buf_free;
  logic         coef_wr_en;
  logic [3:0]   coef_wr_index;
  logic [31:0]  coef_wr_data;
  logic         chain_accepted;
  logic [511:0] set_data;
  logic [5:0]   set_chain;
  logic         set_valid;
  logic         set_writing;

  // Ring and registers
  logic        req;
  logic [40:0] req_word;
  logic        ack;
  logic [31:0] ack_data;
  logic        enable;
  logic [63:0] chain_mask;
  logic [31:0] loading;

  // Scan chains are stitched after placement, so scan_in has no load yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;
  assign scan_out = 8'd0;

  dpd_clocking u_clocking (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .div_sync        (div_sync),
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .obs_clk         (obs_clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .smp_reset       (smp_reset),
    .obs_reset       (obs_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .phase           (phase),
    .phase_known     (phase_known),
    .phase_error     (phase_error)
  );

  dpd_ref_capture u_ref_capture (
    .clk          (smp_clk),
    .reset        (smp_reset),
    .ref_data     (ref_data),
    .ref_chain    (ref_chain),
    .ref_valid    (ref_valid),
    .target_chain (target_chain),
    .ref_word     (ref_word),
    .ref_ok       (ref_ok)
  );

  dpd_obs_capture u_obs_capture (
    .clk       (obs_clk),
    .reset     (obs_reset),
    .obs_data  (obs_data),
    .obs_valid (obs_valid),
    .obs_word  (obs_word),
    .obs_ok    (obs_ok)
  );

  dpd_capture_ctrl u_capture_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .phase              (phase),
    .phase_known        (phase_known),
    .phase_error        (phase_error),
    .arm                (arm),
    .arm_chain          (arm_chain),
    .arm_bank           (arm_bank),
    .proc_bank          (proc_bank),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .capture_abort      (capture_abort),
    .target_chain       (target_chain),
    .ref_word           (ref_word),
    .ref_ok             (ref_ok),
    .obs_word           (obs_word),
    .obs_ok             (obs_ok),
    .ref_ram_ce         (ref_ram_ce),
    .ref_ram_we         (ref_ram_we),
    .ref_ram_addr       (ref_ram_addr),
    .ref_ram_wdata      (ref_ram_wdata),
    .ref_ram_rdata      (ref_ram_rdata),
    .obs_ram_ce         (obs_ram_ce),
    .obs_ram_we         (obs_ram_we),
    .obs_ram_addr       (obs_ram_addr),
    .obs_ram_wdata      (obs_ram_wdata),
    .obs_ram_rdata      (obs_ram_rdata),
    .search_ref_rd_en   (search_ref_rd_en),
    .search_ref_rd_half (search_ref_rd_half),
    .search_ref_rd_addr (search_ref_rd_addr),
    .search_obs_rd_en   (search_obs_rd_en),
    .search_obs_rd_addr (search_obs_rd_addr),
    .terms_ref_rd_en    (terms_ref_rd_en),
    .terms_ref_rd_half  (terms_ref_rd_half),
    .terms_ref_rd_addr  (terms_ref_rd_addr),
    .rows_obs_rd_en     (rows_obs_rd_en),
    .rows_obs_rd_addr   (rows_obs_rd_addr),
    .ref_rd_data        (ref_rd_data),
    .obs_rd_data        (obs_rd_data)
  );

  // Reference memories
  dpd_sram_256x64 u_ref_ram_0 (
    .clk   (core_clk),
    .ce    (ref_ram_ce[0]),
    .we    (ref_ram_we[0]),
    .addr  (ref_ram_addr[7:0]),
    .wdata (ref_ram_wdata[63:0]),
    .rdata (ref_ram_rdata[63:0])
  );

  dpd_sram_256x64 u_ref_ram_1 (
    .clk   (core_clk),
    .ce    (ref_ram_ce[1]),
    .we    (ref_ram_we[1]),
    .addr  (ref_ram_addr[15:8]),
    .wdata (ref_ram_wdata[127:64]),
    .rdata (ref_ram_rdata[127:64])
  );

  dpd_sram_256x64 u_ref_ram_2 (
    .clk   (core_clk),
    .ce    (ref_ram_ce[2]),
    .we    (ref_ram_we[2]),
    .addr  (ref_ram_addr[23:16]),
    .wdata (ref_ram_wdata[191:128]),
    .rdata (ref_ram_rdata[191:128])
  );

  dpd_sram_256x64 u_ref_ram_3 (
    .clk   (core_clk),
    .ce    (ref_ram_ce[3]),
    .we    (ref_ram_we[3]),
    .addr  (ref_ram_addr[31:24]),
    .wdata (ref_ram_wdata[255:192]),
    .rdata (ref_ram_rdata[255:192])
  );

  // Observation memories
  dpd_sram_256x64 u_obs_ram_0 (
    .clk   (core_clk),
    .ce    (obs_ram_ce[0]),
    .we    (obs_ram_we[0]),
    .addr  (obs_ram_addr[7:0]),
    .wdata (obs_ram_wdata[63:0]),
    .rdata (obs_ram_rdata[63:0])
  );

  dpd_sram_256x64 u_obs_ram_1 (
    .clk   (core_clk),
    .ce    (obs_ram_ce[1]),
    .we    (obs_ram_we[1]),
    .addr  (obs_ram_addr[15:8]),
    .wdata (obs_ram_wdata[127:64]),
    .rdata (obs_ram_rdata[127:64])
  );

  dpd_sequencer u_sequencer (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .enable          (enable),
    .chain_mask      (chain_mask),
    .loading         (loading),
    .phase_known     (phase_known),
    .arm             (arm),
    .arm_chain       (arm_chain),
    .arm_bank        (arm_bank),
    .proc_bank       (proc_bank),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .search_start    (search_start),
    .search_done     (search_done),
    .search_fail     (search_fail),
    .lag0            (lag0),
    .mu0             (mu0),
    .lag1            (lag1),
    .mu1             (mu1),
    .terms_start     (terms_start),
    .terms_done      (terms_done),
    .solve_start     (solve_start),
    .solve_loading   (solve_loading),
    .solve_done      (solve_done),
    .solve_status    (solve_status),
    .solve_residual  (solve_residual),
    .coef_chain_next (coef_chain_next),
    .active          (active),
    .last_chain      (last_chain),
    .result_valid    (result_valid),
    .result_flags    (result_flags),
    .delay0          (delay0),
    .delay1          (delay1),
    .residual        (residual)
  );

  dpd_delay_search u_delay_search (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .search_start       (search_start),
    .search_done        (search_done),
    .search_fail        (search_fail),
    .lag0               (lag0),
    .mu0                (mu0),
    .lag1               (lag1),
    .mu1                (mu1),
    .search_ref_rd_en   (search_ref_rd_en),
    .search_ref_rd_half (search_ref_rd_half),
    .search_ref_rd_addr (search_ref_rd_addr),
    .search_obs_rd_en   (search_obs_rd_en),
    .search_obs_rd_addr (search_obs_rd_addr),
    .ref_rd_data        (ref_rd_data),
    .obs_rd_data        (obs_rd_data),
    .search_active      (search_active),
    .search_op_valid    (search_op_valid),
    .search_op_clear    (search_op_clear),
    .search_op_a        (search_op_a),
    .search_op_b        (search_op_b),
    .lane_acc_i         (lane_acc_i),
    .lane_acc_q         (lane_acc_q)
  );

  dpd_regressor u_regressor (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .terms_start       (terms_start),
    .terms_done        (terms_done),
    .lag0              (lag0),
    .mu0               (mu0),
    .lag1              (lag1),
    .mu1               (mu1),
    .terms_ref_rd_en   (terms_ref_rd_en),
    .terms_ref_rd_half (terms_ref_rd_half),
    .terms_ref_rd_addr (terms_ref_rd_addr),
    .rows_obs_rd_en    (rows_obs_rd_en),
    .rows_obs_rd_addr  (rows_obs_rd_addr),
    .ref_rd_data       (ref_rd_data),
    .obs_rd_data       (obs_rd_data),
    .basis_ce          (basis_ce),
    .basis_we          (basis_we),
    .basis_addr        (basis_addr),
    .basis_wdata       (basis_wdata),
    .basis_rdata       (basis_rdata),
    .pass_start        (pass_start),
    .row_valid         (row_valid),
    .row_last          (row_last),
    .row_terms         (row_terms),
    .row_obs           (row_obs)
  );

  // Basis memories
  dpd_sram_256x128 u_basis_ram_0 (
    .clk   (core_clk),
    .ce    (basis_ce[0]),
    .we    (basis_we[0]),
    .addr  (basis_addr[7:0]),
    .wdata (basis_wdata[127:0]),
    .rdata (basis_rdata[127:0])
  );

  dpd_sram_256x128 u_basis_ram_1 (
    .clk   (core_clk),
    .ce    (basis_ce[1]),
    .we    (basis_we[1]),
    .addr  (basis_addr[15:8]),
    .wdata (basis_wdata[255:128]),
    .rdata (basis_rdata[255:128])
  );

  dpd_sram_256x128 u_basis_ram_2 (
    .clk   (core_clk),
    .ce    (basis_ce[2]),
    .we    (basis_we[2]),
    .addr  (basis_addr[23:16]),
    .wdata (basis_wdata[383:256]),
    .rdata (basis_rdata[383:256])
  );

  dpd_sram_256x128 u_basis_ram_3 (
    .clk   (core_clk),
    .ce    (basis_ce[3]),
    .we    (basis_we[3]),
    .addr  (basis_addr[31:24]),
    .wdata (basis_wdata[511:384]),
    .rdata (basis_rdata[511:384])
  );

  dpd_solver u_solver (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .search_active   (search_active),
    .search_op_valid (search_op_valid),
    .search_op_clear (search_op_clear),
    .search_op_a     (search_op_a),
    .search_op_b     (search_op_b),
    .lane_acc_i      (lane_acc_i),
    .lane_acc_q      (lane_acc_q),
    .solve_start     (solve_start),
    .loading         (solve_loading),
    .solve_done      (solve_done),
    .solve_status    (solve_status),
    .residual        (solve_residual),
    .pass_start      (pass_start),
    .row_valid       (row_valid),
    .row_last        (row_last),
    .row_terms       (row_terms),
    .row_obs         (row_obs),
    .coef_buf_free   (coef_buf_free),
    .coef_wr_en      (coef_wr_en),
    .coef_wr_index   (coef_wr_index),
    .coef_wr_data    (coef_wr_data)
  );

  dpd_coef_out u_coef_out (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .smp_clk         (smp_clk),
    .smp_reset       (smp_reset),
    .phase_known     (phase_known),
    .coef_wr_en      (coef_wr_en),
    .coef_wr_index   (coef_wr_index),
    .coef_wr_data    (coef_wr_data),
    .coef_chain_next (coef_chain_next),
    .coef_buf_free   (coef_buf_free),
    .chain_accepted  (chain_accepted),
    .set_data        (set_data),
    .set_chain       (set_chain),
    .set_valid       (set_valid),
    .set_writing     (set_writing),
    .coef_data       (coef_data),
    .coef_index      (coef_index),
    .coef_chain      (coef_chain),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready)
  );

  dpd_ring_node u_ring_node (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .req             (req),
    .req_word        (req_word),
    .ack             (ack),
    .ack_data        (ack_data)
  );

  dpd_regfile u_regfile (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ring_reset_core (ring_reset_core),
    .req             (req),
    .req_word        (req_word),
    .ack             (ack),
    .ack_data        (ack_data),
    .active          (active),
    .last_chain      (last_chain),
    .result_valid    (result_valid),
    .result_flags    (result_flags),
    .delay0          (delay0),
    .delay1          (delay1),
    .residual        (residual),
    .capture_abort   (capture_abort),
    .phase_known     (phase_known),
    .phase_error     (phase_error),
    .chain_accepted  (chain_accepted),
    .set_data        (set_data),
    .set_chain       (set_chain),
    .set_valid       (set_valid),
    .set_writing     (set_writing),
    .enable          (enable),
    .chain_mask      (chain_mask),
    .loading         (loading)
  );

endmodule
