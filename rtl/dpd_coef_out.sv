// Coefficient buffer and stream

module dpd_coef_out (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         smp_clk,
  input  logic         smp_reset,
  input  logic         phase_known,
  input  logic         coef_wr_en,
  input  logic [3:0]   coef_wr_index,
  input  logic [31:0]  coef_wr_data,
  input  logic [5:0]   coef_chain_next,
  output logic         coef_buf_free,
  output logic         chain_accepted,
  output logic [511:0] set_data,
  output logic [5:0]   set_chain,
  output logic         set_valid,
  output logic         set_writing,
  output logic [31:0]  coef_data,
  output logic [3:0]   coef_index,
  output logic [5:0]   coef_chain,
  output logic         coef_valid,
  input  logic         coef_ready
);

  logic [15:0] buffer_clk;
  logic [5:0] buffer_chain_q;
  logic [3:0] write_count_q;
  logic copy_q;
  logic set_clk;
  logic streaming_q;
  logic stream_request_q;
  logic stream_served_q;
  logic served_seen_q;
  logic accepted_now;
  logic writing_next;
  logic streaming_next;

  // Write each buffer entry on its own gated clock, and copy a complete set
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [31:0] word_q;

    dpd_clock_gate u_buffer_gate (
      .clk        (core_clk),
      .enable     (coef_wr_en && coef_wr_index == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk[i])
    );

    always_ff @(posedge buffer_clk[i]) begin
      word_q <= coef_wr_data;
    end

    always_ff @(posedge set_clk) begin
      set_data[32*i +: 32] <= word_q;
    end
  end

  // Take the chain with the first word of a set
  always_ff @(posedge core_clk) begin
    if (coef_wr_en && !set_writing) begin
      buffer_chain_q <= coef_chain_next;
    end
  end

  // Keep the last complete set readable while the next one is written
  dpd_clock_gate u_set_gate (
    .clk        (core_clk),
    .enable     (copy_q),
    .test_enable(scan_en),
    .gated_clk  (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_chain <= buffer_chain_q;
  end

  // Track the set from its first write to its last accepted word
  assign accepted_now = stream_served_q != served_seen_q;
  assign writing_next = (set_writing || coef_wr_en) && !copy_q;
  assign streaming_next = (streaming_q || copy_q) && !accepted_now;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_count_q <= '0;
      set_writing <= 1'b0;
      copy_q <= 1'b0;
      set_valid <= 1'b0;
      streaming_q <= 1'b0;
      stream_request_q <= 1'b0;
      served_seen_q <= 1'b0;
      chain_accepted <= 1'b0;
      coef_buf_free <= 1'b1;
    end else begin
      if (coef_wr_en) begin
        write_count_q <= write_count_q + 4'd1;
      end
      copy_q <= coef_wr_en && (&write_count_q);
      set_writing <= writing_next;
      streaming_q <= streaming_next;
      coef_buf_free <= !(writing_next || streaming_next);
      if (copy_q) begin
        set_valid <= 1'b1;
        stream_request_q <= !stream_request_q;
      end
      served_seen_q <= stream_served_q;
      chain_accepted <= accepted_now;
    end
  end

  // Stream the set on the sample clock
  logic known_q;
  logic stream_reset;
  logic [3:0] index_next;

  assign index_next = coef_index + 4'd1;

  // Take the core reset as well as smp_reset, because the core side clears
  // its request one sample edge before smp_reset arrives
  assign stream_reset = smp_reset || core_reset;

  always_ff @(posedge smp_clk) begin
    if (stream_reset) begin
      known_q <= 1'b0;
      coef_valid <= 1'b0;
      coef_index <= '0;
      stream_served_q <= 1'b0;
    end else begin
      known_q <= phase_known;
      if (!coef_valid) begin
        if (known_q && stream_request_q != stream_served_q) begin
          coef_valid <= 1'b1;
          coef_index <= '0;
        end
      end else if (coef_ready) begin
        coef_index <= index_next;
        if (&coef_index) begin
          coef_valid <= 1'b0;
          stream_served_q <= !stream_served_q;
        end
      end
    end
  end

  // Load the word and chain with each index step
  always_ff @(posedge smp_clk) begin
    if (!coef_valid) begin
      coef_data <= set_data[31:0];
      coef_chain <= set_chain;
    end else if (coef_ready) begin
      coef_data <= set_data[32*index_next +: 32];
    end
  end

endmodule
