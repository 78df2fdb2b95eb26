// Reference port capture

module dpd_ref_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] ref_data,
  input  logic [5:0]  ref_chain,
  input  logic        ref_valid,
  input  logic [5:0]  target_chain,
  output logic [63:0] ref_word,
  output logic [1:0]  ref_ok
);

  logic [31:0] data_q;
  logic [31:0] data_prev_q;
  logic [5:0] chain_q;
  logic valid_q;
  logic ok_prev_q;
  logic ok_now;

  // Register the port
  always_ff @(posedge clk) begin
    data_q <= ref_data;
    data_prev_q <= data_q;
    chain_q <= ref_chain;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      ok_prev_q <= 1'b0;
    end else begin
      valid_q <= ref_valid;
      ok_prev_q <= ok_now;
    end
  end

  // Match the sample against the armed chain
  assign ok_now = valid_q && (chain_q == target_chain);

  assign ref_word = {data_q, data_prev_q};
  assign ref_ok = {ok_now, ok_prev_q};

endmodule
