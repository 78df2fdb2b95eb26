// Capture control and capture SRAM ports

module dpd_capture_ctrl (
  input  logic         clk,
  input  logic         reset,
  // read by the checks alone
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic         phase_known,
  input  logic         phase_error,
  input  logic         arm,
  input  logic [5:0]   arm_chain,
  input  logic         arm_bank,
  input  logic         proc_bank,
  output logic         capture_busy,
  output logic         capture_done,
  output logic         capture_abort,
  output logic [5:0]   target_chain,
  input  logic [63:0]  ref_word,
  input  logic [1:0]   ref_ok,
  input  logic [63:0]  obs_word,
  input  logic [1:0]   obs_ok,
  output logic [3:0]   ref_ram_ce,
  output logic [3:0]   ref_ram_we,
  output logic [31:0]  ref_ram_addr,
  output logic [255:0] ref_ram_wdata,
  input  logic [255:0] ref_ram_rdata,
  output logic [1:0]   obs_ram_ce,
  output logic [1:0]   obs_ram_we,
  output logic [15:0]  obs_ram_addr,
  output logic [127:0] obs_ram_wdata,
  input  logic [127:0] obs_ram_rdata,
  input  logic         search_ref_rd_en,
  input  logic         search_ref_rd_half,
  input  logic [7:0]   search_ref_rd_addr,
  input  logic         search_obs_rd_en,
  input  logic [7:0]   search_obs_rd_addr,
  input  logic         terms_ref_rd_en,
  input  logic         terms_ref_rd_half,
  input  logic [7:0]   terms_ref_rd_addr,
  input  logic         rows_obs_rd_en,
  input  logic [7:0]   rows_obs_rd_addr,
  output logic [63:0]  ref_rd_data,
  output logic [63:0]  obs_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t state_q;
  logic half_q;
  logic bank_q;
  logic [8:0] count_q;
  logic [8:0] count_next;
  logic [1:0] phase_q;
  logic smp_edge;
  logic obs_edge;
  logic start_ok;
  logic ref_good;
  logic obs_good;
  logic sample_good;
  logic [3:0] ref_we_q;
  logic [7:0] ref_wr_addr_q;
  logic [1:0] obs_we_q;
  logic [7:0] obs_wr_addr_q;

  // Find the core cycle after each divided edge
  always_ff @(posedge clk) begin
    phase_q <= phase;
  end

  assign smp_edge = !phase[0] && (phase != phase_q);
  assign obs_edge = smp_edge && !phase[1];

  // Check each new sample of a running half
  assign count_next = count_q + 9'd1;
  assign start_ok = obs_edge && ref_ok[1] && obs_ok[1] && phase_known;
  assign ref_good = count_next[0] ? &ref_ok : ref_ok[1];
  assign obs_good = count_next[0] || (count_next[1] ? &obs_ok : obs_ok[1]);
  assign sample_good = ref_good && obs_good && (obs_edge == !count_next[0]);

  // Run the halves
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      half_q <= 1'b0;
      count_q <= '0;
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      ref_we_q <= '0;
      obs_we_q <= '0;
    end else begin
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      ref_we_q <= '0;
      obs_we_q <= '0;
      case (state_q)
        IDLE: begin
          if (arm && !capture_done) begin
            state_q <= WAIT;
            half_q <= 1'b0;
          end
        end
        WAIT: begin
          if (!arm) begin
            state_q <= IDLE;
          end else if (start_ok && !phase_error) begin
            state_q <= RUN;
            count_q <= '0;
          end
        end
        default: begin
          if (!arm) begin
            state_q <= IDLE;
          end else if (phase_error || (smp_edge && !sample_good)) begin
            state_q <= WAIT;
            capture_abort <= 1'b1;
          end else if (smp_edge) begin
            count_q <= count_next;
            if (count_next[0]) begin
              ref_we_q[{bank_q, half_q}] <= 1'b1;
            end
            if (count_next[1:0] == 2'd2) begin
              obs_we_q[bank_q] <= 1'b1;
            end
            if (&count_next) begin
              if (half_q) begin
                state_q <= IDLE;
                capture_done <= 1'b1;
              end else begin
                state_q <= WAIT;
                half_q <= 1'b1;
              end
            end
          end
        end
      endcase
    end
  end

  // A capture is under way from its first running half until it is done
  assign capture_busy = state_q == RUN || (state_q == WAIT && half_q);

  // Take the chain and bank when armed
  always_ff @(posedge clk) begin
    if (state_q == IDLE && arm) begin
      target_chain <= arm_chain;
      bank_q <= arm_bank;
    end
  end

  // Register the write addresses beside the enables
  always_ff @(posedge clk) begin
    if (smp_edge) begin
      ref_wr_addr_q <= count_next[8:1];
      obs_wr_addr_q <= {half_q, count_next[8:2]};
    end
  end

  // Merge the two read requesters
  logic ref_rd_en;
  logic ref_rd_half;
  logic [7:0] ref_rd_addr;
  logic obs_rd_en;
  logic [7:0] obs_rd_addr;
  logic [1:0] ref_rd_macro;
  logic [1:0] ref_sel_q;
  logic obs_sel_q;

  assign ref_rd_en = search_ref_rd_en || terms_ref_rd_en;
  assign ref_rd_half = (search_ref_rd_en && search_ref_rd_half) || (terms_ref_rd_en && terms_ref_rd_half);
  assign ref_rd_addr = ({8{search_ref_rd_en}} & search_ref_rd_addr) | ({8{terms_ref_rd_en}} & terms_ref_rd_addr);
  assign obs_rd_en = search_obs_rd_en || rows_obs_rd_en;
  assign obs_rd_addr = ({8{search_obs_rd_en}} & search_obs_rd_addr) | ({8{rows_obs_rd_en}} & rows_obs_rd_addr);
  assign ref_rd_macro = {proc_bank, ref_rd_half};

  // Drive the macro pins
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ref_ram_we[i] = ref_we_q[i];
      ref_ram_ce[i] = ref_we_q[i] || (ref_rd_en && ref_rd_macro == 2'(i));
      ref_ram_addr[8*i +: 8] = ref_we_q[i] ? ref_wr_addr_q : ref_rd_addr;
      ref_ram_wdata[64*i +: 64] = ref_word;
    end
    for (int i = 0; i < 2; i++) begin
      obs_ram_we[i] = obs_we_q[i];
      obs_ram_ce[i] = obs_we_q[i] || (obs_rd_en && proc_bank == 1'(i));
      obs_ram_addr[8*i +: 8] = obs_we_q[i] ? obs_wr_addr_q : obs_rd_addr;
      obs_ram_wdata[64*i +: 64] = obs_word;
    end
  end

  // Select the read data after the macros
  always_ff @(posedge clk) begin
    if (ref_rd_en) begin
      ref_sel_q <= ref_rd_macro;
    end
    if (obs_rd_en) begin
      obs_sel_q <= proc_bank;
    end
  end

  assign ref_rd_data = ref_ram_rdata[64*ref_sel_q +: 64];
  assign obs_rd_data = obs_ram_rdata[64*obs_sel_q +: 64];

  // Check that every write takes a word launched two core edges earlier and held since.
  // In test mode every tree runs on clk_scan, so the checks pause there and at the first
  // clk_core edge after it, whose $past values come from a clk_scan edge.
  a_ref_word_held: assert property (@(posedge clk) disable iff (reset || test_mode)
    !(|ref_we_q) || $past(test_mode) || ($past(smp_edge) && !smp_edge && ref_word == $past(ref_word)));

  a_obs_word_held: assert property (@(posedge clk) disable iff (reset || test_mode)
    !(|obs_we_q) || $past(test_mode) || ($past(obs_edge) && !smp_edge && obs_word == $past(obs_word)));

endmodule
