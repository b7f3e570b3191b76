package eaw_pkg;

  localparam int ROW_BITS = 14;
  localparam int COL_BITS = 9;

  // weight lookup, lifting step and band latencies, in ticks
  localparam int WT_LAT = 2;
  localparam int LIFT_LAT = 4;
  localparam int BAND_LAT = 2;

  // weight lookup kinds
  localparam logic [1:0] WK_DIFF_U = 2'd0;
  localparam logic [1:0] WK_DIFF_S = 2'd1;
  localparam logic [1:0] WK_MAG = 2'd2;
  localparam logic [1:0] WK_INDEX = 2'd3;

  // band numbers
  localparam int BAND_HL1 = 0;
  localparam int BAND_LH1 = 1;
  localparam int BAND_HH1 = 2;
  localparam int BAND_HL2 = 3;
  localparam int BAND_LH2 = 4;
  localparam int BAND_HH2 = 5;
  localparam int BAND_HL3 = 6;
  localparam int BAND_LH3 = 7;
  localparam int BAND_HH3 = 8;

  typedef struct packed {
    logic virt;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
    logic [15:0] data;
  } tok_t;

endpackage
