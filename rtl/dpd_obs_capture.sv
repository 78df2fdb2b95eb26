// Observation port capture

module dpd_obs_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] obs_data,
  input  logic        obs_valid,
  output logic [63:0] obs_word,
  output logic [1:0]  obs_ok
);

  logic [31:0] data_q;
  logic [31:0] data_prev_q;
  logic valid_q;
  logic valid_prev_q;

  // Register the port
  always_ff @(posedge clk) begin
    data_q <= obs_data;
    data_prev_q <= data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      valid_prev_q <= 1'b0;
    end else begin
      valid_q <= obs_valid;
      valid_prev_q <= valid_q;
    end
  end

  assign obs_word = {data_q, data_prev_q};
  assign obs_ok = {valid_q, valid_prev_q};

endmodule
