// Chip-wide sizes
package chinook_pkg;

  // Fit engines; the timing targets fix two
  localparam int NUM_ENGINES = 2;

  // Template read slot period
  localparam int TPL_SLOT_PERIOD = (NUM_ENGINES > 2) ? 4 : 2;

  // Histogram
  localparam int HIST_BINS = 2048;
  localparam int BANK_ADDR_BITS = 10;

  // Macros under BIST: copy A 0..3, copy B 4..7, template 8..9
  localparam int NUM_MACROS = 10;

endpackage
