module eaw_fwd_horizontal
  import eaw_pkg::*;
#(
  parameter int LEVELS = 1,
  parameter int SLOT_TICKS = 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [LEVELS-1:0][COL_BITS-1:0] last_col,

  input  logic                            slot,
  input  logic                            slot_level,
  input  logic                            next_level,
  input  logic                            in_valid,
  input  tok_t                            in_tok,

  output logic [1:0]                      lookup_kind,
  output logic [15:0]                     lookup_p,
  output logic [15:0]                     lookup_q,
  output logic                            lookup_level,
  input  logic [7:0]                      lookup_w,
  output logic                            zero_level,
  input  logic [7:0]                      zero_w,
  output logic                            index_valid,
  output logic                            index_level,

  output logic                            col_valid,
  output logic                            col_level,
  output logic                            col_lcol,
  output logic [3:0]                      col_class,
  output logic [15:0]                     col_data
);

  // An update starts in the other half of the slot cycle from the
  // predicts, so one lifting step and one lookup port serve both operations
  // of every level without a conflict.
  localparam int CYCLE = 2 * SLOT_TICKS;
  localparam int PAD = (SLOT_TICKS - (LIFT_LAT + WT_LAT) % CYCLE + CYCLE) % CYCLE;
  localparam int MID = PAD + WT_LAT;
  localparam int HOLD_W = $clog2((SLOT_TICKS << (LEVELS - 1)) + 1);

  typedef struct packed {
    logic        update;
    logic        level;
    logic        first;
    logic [3:0]  row_class;
  } ctrl_t;

  typedef struct packed {
    logic        level;
    logic        first;
    logic [3:0]  row_class;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] x;
  } pair_t;

  typedef struct packed {
    logic        level;
    logic        first;
    logic [3:0]  row_class;
    logic [15:0] detail;
    logic [15:0] even;
  } predicted_t;

  // row class: virtual, first pair, odd, row 0
  logic [3:0] in_class;

  assign in_class[3] = in_tok.virt;
  assign in_class[2] = in_tok.row == ROW_BITS'(2) && !in_tok.virt;
  assign in_class[1] = in_tok.row[0];
  assign in_class[0] = in_tok.row == '0;

  // row window per level
  logic [LEVELS-1:0][15:0] even_sample;
  logic [LEVELS-1:0][15:0] odd_sample;
  logic [LEVELS-1:0][3:0]  odd_class;
  logic [LEVELS-1:0]       last_pending;
  logic                    take;
  logic                    pair_inside;
  logic                    pair_last;
  logic                    trigger;

  assign take = slot && in_valid;
  assign pair_inside = take && !in_tok.col[0] && in_tok.col != '0;
  assign pair_last = slot && last_pending[slot_level];
  assign trigger = pair_inside || pair_last;

  always_ff @(posedge clk) begin
    if (take && in_tok.col[0]) begin
      odd_sample[slot_level] <= in_tok.data;
      odd_class[slot_level] <= in_class;
    end
    if (take && !in_tok.col[0]) begin
      even_sample[slot_level] <= in_tok.data;
    end
  end

  // The last pair of a row mirrors x[N] = x[N-2] and is triggered in the
  // level's next slot, which the first sample of the next row never uses.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_pending <= '0;
    end else begin
      if (pair_last) begin
        last_pending[slot_level] <= 1'b0;
      end
      if (take && in_tok.col == last_col[slot_level]) begin
        last_pending[slot_level] <= 1'b1;
      end
    end
  end

  // operands wait for their weights
  pair_t pair_now;
  pair_t pre_tail;
  logic  pre_tail_valid;

  always_comb begin
    pair_now.level = slot_level;
    pair_now.first = !pair_last && in_tok.col == COL_BITS'(2);
    pair_now.row_class = pair_last ? odd_class[slot_level] : in_class;
    pair_now.a = even_sample[slot_level];
    pair_now.b = pair_last ? even_sample[slot_level] : in_tok.data;
    pair_now.x = odd_sample[slot_level];
  end

  if (WT_LAT == 1) begin : g_pre_direct
    assign pre_tail = pair_now;
    assign pre_tail_valid = trigger;
  end else begin : g_pre_line
    logic  pre_valid [1:WT_LAT-1];
    pair_t pre [1:WT_LAT-1];

    always_ff @(posedge clk) begin
      for (int k = 1; k < WT_LAT; k++) begin
        if (rst) begin
          pre_valid[k] <= 1'b0;
        end else begin
          pre_valid[k] <= (k == 1) ? trigger : pre_valid[k-1];
        end
        pre[k] <= (k == 1) ? pair_now : pre[k-1];
      end
    end

    assign pre_tail = pre[WT_LAT-1];
    assign pre_tail_valid = pre_valid[WT_LAT-1];
  end

  // detail to the update, through the magnitude lookup
  logic        lift_valid [1:LIFT_LAT];
  ctrl_t       lift [1:LIFT_LAT];
  ctrl_t       done;
  logic [15:0] step_y;
  logic [15:0] step_tag;
  logic        fresh_valid;
  predicted_t  fresh;
  logic        mag_valid;
  predicted_t  mag;
  logic        upd_valid;
  predicted_t  upd;

  assign done = lift[LIFT_LAT];
  assign fresh_valid = lift_valid[LIFT_LAT] && !done.update;

  always_comb begin
    fresh.level = done.level;
    fresh.first = done.first;
    fresh.row_class = done.row_class;
    fresh.detail = step_y;
    fresh.even = step_tag;
  end

  if (MID == 1) begin : g_mid_direct
    assign mag_valid = fresh_valid;
    assign mag = fresh;
    assign upd_valid = fresh_valid;
    assign upd = fresh;
  end else begin : g_mid_line
    logic       mid_valid [1:MID-1];
    predicted_t mid [1:MID-1];

    always_ff @(posedge clk) begin
      for (int k = 1; k < MID; k++) begin
        if (rst) begin
          mid_valid[k] <= 1'b0;
        end else begin
          mid_valid[k] <= (k == 1) ? fresh_valid : mid_valid[k-1];
        end
        mid[k] <= (k == 1) ? fresh : mid[k-1];
      end
    end

    if (PAD == 0) begin : g_mag_direct
      assign mag_valid = fresh_valid;
      assign mag = fresh;
    end else begin : g_mag_line
      assign mag_valid = mid_valid[PAD];
      assign mag = mid[PAD];
    end

    assign upd_valid = mid_valid[MID-1];
    assign upd = mid[MID-1];
  end

  // Operands are selected a tick ahead so that the step starts from
  // registers. The first update of a row has da = db, so its ratio has no
  // effect and wa needs no select.
  logic [LEVELS-1:0][15:0] detail_prev;
  logic [LEVELS-1:0][7:0]  weight_prev;
  logic                    op_valid;
  ctrl_t                   op_ctrl;
  logic [15:0]             op_a;
  logic [15:0]             op_b;
  logic [15:0]             op_x;
  logic [15:0]             op_tag;
  logic [7:0]              op_wa;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= pre_tail_valid || upd_valid;
    end
    if (upd_valid) begin
      op_ctrl.update <= 1'b1;
      op_ctrl.level <= upd.level;
      op_ctrl.first <= upd.first;
      op_ctrl.row_class <= upd.row_class;
      op_a <= upd.first ? upd.detail : detail_prev[upd.level];
      op_b <= upd.detail;
      op_x <= upd.even;
      op_tag <= upd.detail;
      op_wa <= weight_prev[upd.level];
      detail_prev[upd.level] <= upd.detail;
    end else begin
      op_ctrl.update <= 1'b0;
      op_ctrl.level <= pre_tail.level;
      op_ctrl.first <= pre_tail.first;
      op_ctrl.row_class <= pre_tail.row_class;
      op_a <= pre_tail.a;
      op_b <= pre_tail.b;
      op_x <= pre_tail.x;
      op_tag <= pre_tail.a;
    end
    if (op_valid && op_ctrl.update) begin
      weight_prev[op_ctrl.level] <= lookup_w;
    end
  end

  // lifting step for predicts and updates
  eaw_lift_step #(.TAG_W(16)) u_step (
    .clk        (clk),
    .in_valid   (op_valid),
    .update     (op_ctrl.update),
    .inverse    (1'b0),
    .unsigned_ab(!op_ctrl.update),
    .wa         (op_ctrl.update ? op_wa : zero_w),
    .wb         (lookup_w),
    .a          (op_a),
    .b          (op_b),
    .x          (op_x),
    .tag_in     (op_tag),
    .out_valid  (),
    .y          (step_y),
    .tag_out    (step_tag)
  );

  // The step has no reset, so its valid bits are kept here.
  always_ff @(posedge clk) begin
    for (int k = 1; k <= LIFT_LAT; k++) begin
      if (rst) begin
        lift_valid[k] <= 1'b0;
      end else begin
        lift_valid[k] <= (k == 1) ? op_valid : lift_valid[k-1];
      end
      lift[k] <= (k == 1) ? op_ctrl : lift[k-1];
    end
  end

  // With two levels a slot never follows a slot of its own level, so the
  // even sample of the next slot is read a tick early, off the lookup path.
  logic [15:0] slot_even;

  if (LEVELS == 1) begin : g_even_direct
    assign slot_even = even_sample[0];
  end else begin : g_even_early
    always_ff @(posedge clk) begin
      slot_even <= even_sample[next_level];
    end
  end

  // one lookup port for differences and detail magnitudes
  always_comb begin
    if (mag_valid) begin
      lookup_kind = WK_MAG;
      lookup_p = mag.detail;
      lookup_level = mag.level;
    end else begin
      lookup_kind = WK_DIFF_U;
      lookup_p = slot_even;
      lookup_level = slot_level;
    end
  end

  assign lookup_q = in_tok.data;
  assign zero_level = slot_level;

  // the lookup port holds each detail's table index for a tick after its
  // magnitude, and the inverse update reads it back. the virtual row's
  // indices are stored too and never read.
  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= mag_valid;
    end
    index_level <= mag.level;
  end

  // serializer: s[i] leaves at once, d[i] one slot of its level later
  logic                        approx_out;
  logic [LEVELS-1:0][15:0]     hold_data;
  logic [LEVELS-1:0][3:0]      hold_class;
  logic [LEVELS-1:0][HOLD_W-1:0] hold_timer;

  assign approx_out = lift_valid[LIFT_LAT] && done.update;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LEVELS; k++) begin
      if (rst) begin
        hold_timer[k] <= '0;
      end else if (approx_out && done.level == k[0]) begin
        hold_timer[k] <= HOLD_W'(SLOT_TICKS << k);
      end else if (hold_timer[k] != '0) begin
        hold_timer[k] <= hold_timer[k] - 1'b1;
      end
    end
    if (approx_out) begin
      hold_data[done.level] <= step_tag;
      hold_class[done.level] <= done.row_class;
    end
  end

  always_comb begin
    col_valid = 1'b0;
    col_level = 1'b0;
    col_lcol = 1'b0;
    col_class = '0;
    col_data = '0;
    for (int k = 0; k < LEVELS; k++) begin
      if (hold_timer[k] == HOLD_W'(1)) begin
        col_valid = 1'b1;
        col_level = k[0];
        col_class = hold_class[k];
        col_data = hold_data[k];
      end
    end
    if (approx_out) begin
      col_valid = 1'b1;
      col_level = done.level;
      col_lcol = 1'b1;
      col_class = done.row_class;
      col_data = step_y;
    end
  end

`ifndef SYNTHESIS
  logic [LEVELS:0] col_sources;

  always_comb begin
    col_sources = '0;
    col_sources[LEVELS] = approx_out;
    for (int k = 0; k < LEVELS; k++) begin
      col_sources[k] = hold_timer[k] == HOLD_W'(1);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(pre_tail_valid && upd_valid))
        else $error("horizontal step started a predict and an update in one tick");
      assert (!(trigger && mag_valid))
        else $error("horizontal lookup port taken twice in one tick");
      assert ($countones(col_sources) <= 1)
        else $error("horizontal serializer has two columns in one tick");
    end
  end
`endif

endmodule
