// Krazen-DPD shared constants

package dpd_pkg;

  // Memory taps per path
  localparam int TAPS = 2;

  // Sample and arithmetic widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int MAG_WIDTH = 12;
  localparam int PHASE_WIDTH = 12;
  localparam int SEG_WIDTH = 4;
  localparam int THRESHOLDS = 15;
  localparam int COEF_WIDTH = 12;
  localparam int WORD_WIDTH = 48;
  localparam int ADDR_WIDTH = 8;
  localparam int RB_WIDTH = 96;

  // Configuration operations
  localparam logic [3:0] OP_THR_WRITE = 4'd1;
  localparam logic [3:0] OP_THR_READ = 4'd2;
  localparam logic [3:0] OP_COEF_WRITE = 4'd3;
  localparam logic [3:0] OP_COEF_READ = 4'd4;

  // CORDIC constants
  localparam int CORDIC_STEPS = 12;
  localparam int CORDIC_INV_GAIN = 2487;

  // Partition port timing, in cycles after the slot's sample
  localparam int THR_CYCLE = 8;
  localparam int CFG_CYCLE = 10;
  localparam int SEG_OUT_CYCLE = 10;
  localparam int SEG_IN_CYCLE = 11;
  localparam int RB_CYCLE = 15;
  localparam int OUT_CYCLE = 22;

  // Band paths under the top
  localparam int PATHS = 4;

endpackage
