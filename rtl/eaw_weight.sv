module eaw_weight #(
  parameter int DEPTH = 32,
  parameter int LEVELS = 1,
  parameter int PORTS = 2
) (
  input  logic gclk,
  input  logic [LEVELS*DEPTH*8-1:0] active_table,
  input  logic [LEVELS*4-1:0] active_shift,
  input  logic [1:0] kind [PORTS],
  input  logic [15:0] p [PORTS],
  input  logic [15:0] q [PORTS],
  input  logic [(LEVELS>1 ? $clog2(LEVELS) : 1)-1:0] level [PORTS],
  output logic [7:0] w [PORTS],
  output logic [$clog2(DEPTH)-1:0] index [PORTS]
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int SPAN = 2 ** INDEX_W;
  localparam int LEVEL_W = LEVELS > 1 ? $clog2(LEVELS) : 1;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic signed_operands;
    logic [16:0] p_wide;
    logic [16:0] q_wide;
    logic [16:0] q_minus_p;
    logic [16:0] p_minus_q;
    logic [15:0] magnitude;
    logic [3:0] shift;
    logic [15:0] scaled;
    logic beyond;
    logic [INDEX_W-1:0] index_1;
    logic beyond_1;
    logic [7:0] chosen [LEVELS];

    // magnitude
    assign signed_operands = kind[port] != eaw_pkg::WK_DIFF_U;
    assign p_wide = {signed_operands && p[port][15], p[port]};
    assign q_wide = kind[port] == eaw_pkg::WK_MAG ? 17'd0 : {signed_operands && q[port][15], q[port]};
    assign q_minus_p = q_wide - p_wide;
    assign p_minus_q = p_wide - q_wide;
    assign magnitude = q_minus_p[16] ? p_minus_q[15:0] : q_minus_p[15:0];

    // quantizer
    if (LEVELS > 1) begin : g_level_shift
      assign shift = active_shift[level[port]*4 +: 4];
    end else begin : g_single_shift
      assign shift = active_shift[3:0];
    end

    assign scaled = magnitude >> shift;
    assign beyond = scaled > 16'(DEPTH - 1);

    // an index kind carries a table index that the forward formed
    always_ff @(posedge gclk) begin
      index_1 <= kind[port] == eaw_pkg::WK_INDEX ? p[port][INDEX_W-1:0] : scaled[INDEX_W-1:0];
      beyond_1 <= kind[port] != eaw_pkg::WK_INDEX && beyond;
    end

    assign index[port] = beyond_1 ? INDEX_W'(DEPTH - 1) : index_1;

    // lookup in every level, then pick the level
    // slots from DEPTH up to the next power of two repeat the last entry.
    for (genvar table_level = 0; table_level < LEVELS; table_level++) begin : g_level
      logic [7:0] entries [SPAN];

      for (genvar slot = 0; slot < SPAN; slot++) begin : g_slot
        assign entries[slot] = active_table[(table_level*DEPTH + (slot < DEPTH ? slot : DEPTH - 1))*8 +: 8];
      end

      assign chosen[table_level] = beyond_1 ? entries[DEPTH-1] : entries[index_1];
    end

    if (LEVELS > 1) begin : g_level_pick
      logic [LEVEL_W-1:0] level_1;

      always_ff @(posedge gclk) begin
        level_1 <= level[port];
      end

      always_ff @(posedge gclk) begin
        w[port] <= chosen[level_1];
      end
    end else begin : g_single_pick
      always_ff @(posedge gclk) begin
        w[port] <= chosen[0];
      end
    end
  end

endmodule
