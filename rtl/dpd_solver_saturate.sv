// Signed saturation to 16, 31 or 34 bits

module dpd_solver_saturate (
  input  logic signed [72:0] value,
  input  logic [1:0]         width,
  output logic signed [33:0] result,
  output logic               clipped
);

  // Width codes
  localparam logic [1:0] WIDTH_16 = 2'd0;
  localparam logic [1:0] WIDTH_31 = 2'd1;

  logic fits_16;
  logic fits_31;
  logic fits_34;

  // A value fits when every bit above the sign equals the sign
  assign fits_16 = (value[72:15] == {58{value[72]}});
  assign fits_31 = (value[72:30] == {43{value[72]}});
  assign fits_34 = (value[72:33] == {40{value[72]}});

  always_comb begin
    case (width)
      WIDTH_16: begin
        clipped = ~fits_16;
        result = fits_16 ? 34'(signed'(value[15:0])) : (value[72] ? -34'sd32768 : 34'sd32767);
      end
      WIDTH_31: begin
        clipped = ~fits_31;
        result = fits_31 ? 34'(signed'(value[30:0])) : (value[72] ? -34'sd1073741824 : 34'sd1073741823);
      end
      default: begin
        clipped = ~fits_34;
        result = fits_34 ? value[33:0] : (value[72] ? -34'sd8589934592 : 34'sd8589934591);
      end
    endcase
  end

endmodule
