// Shared constants

package dpd_pkg;

  // Lane count and MAC pipeline depth
  localparam int LANES = 3;
  localparam int MAC_LATENCY = 4;

  // Normal-equation rows of each half
  localparam int ROW_FIRST = 10;
  localparam int ROW_LAST = 253;

  // Delay search rows and lags
  localparam int SEARCH_ROW_FIRST = 8;
  localparam int SEARCH_ROWS = 128;
  localparam int LAG_COUNT = 18;

endpackage
