module eaw_inv_datapath
  import eaw_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 32,
  parameter int LEVELS = 1,
  parameter int RATE_SHIFT = 0,
  parameter int GAP_PAD = 1,
  localparam int LW = LEVELS > 1 ? $clog2(LEVELS) : 1
) (
  input  logic clk,
  input  logic gclk,
  input  logic rst,
  input  logic stripe_start,

  input  logic [LEVELS*WEIGHT_DEPTH*8-1:0] weight_table,
  input  logic [LEVELS*4-1:0] weight_shift,

  input  logic entry_valid,
  input  logic entry_fin,
  input  logic [LW-1:0] entry_level,
  input  logic entry_col_h,
  input  logic entry_i0,
  input  logic entry_row0,
  input  logic entry_pair,
  input  logic entry_last,
  input  logic entry_replay,
  input  logic entry_first,
  input  logic entry_keep,
  input  logic [15:0] entry_approx,
  input  logic [15:0] entry_detail,
  input  logic [15:0] entry_previous_detail,
  input  logic [9:0] entry_approx_gain,
  input  logic [15:0] entry_approx_thr,
  input  logic [9:0] entry_detail_gain,
  input  logic [15:0] entry_detail_thr,

  output logic row_next_pop,
  output logic row_replay_pop,
  output logic [LW-1:0] row_pop_level,
  input  logic [15:0] row_data,
  output logic row_push,
  output logic [LW-1:0] row_push_level,
  output logic [15:0] row_push_data,

  output logic weight_pop,
  output logic [LW-1:0] weight_pop_level,
  input  logic [7:0] weight_data,
  output logic weight_push,
  output logic [LW-1:0] weight_push_level,
  output logic [7:0] weight_push_data,

  output logic index_pop,
  output logic [LW-1:0] index_pop_level,
  input  logic [3:0] index_data [LEVELS],

  output logic out_valid [LEVELS],
  output logic [15:0] out_data [LEVELS]
);

  localparam int ALIGN = BAND_LAT > WT_LAT ? BAND_LAT : WT_LAT;

  typedef struct packed {
    logic valid;
    logic fin;
    logic [LW-1:0] level;
    logic col_h;
    logic i0;
    logic row0;
    logic pair;
    logic last;
    logic replay;
    logic first;
    logic keep;
  } column_t;

  typedef struct packed {
    logic valid;
    logic fin;
    logic [LW-1:0] level;
    logic col_h;
    logic i0;
  } row_t;

  typedef struct packed {
    logic update;
    logic fin;
    logic [LW-1:0] level;
    logic i0;
  } even_t;

  typedef struct packed {
    logic predict;
    logic carry;
    logic [LW-1:0] level;
  } odd_t;

  // lookup ports 0 and 1 serve the vertical update, 2 the vertical predict and 3 the horizontal step
  logic [1:0] lookup_kind [4];
  logic [15:0] lookup_p [4];
  logic [15:0] lookup_q [4];
  logic [LW-1:0] lookup_level [4];
  logic [7:0] lookup_weight [4];

  eaw_weight #(
    .DEPTH(WEIGHT_DEPTH),
    .LEVELS(LEVELS),
    .PORTS(4)
  ) u_weight (
    .gclk(gclk),
    .active_table(weight_table),
    .active_shift(weight_shift),
    .kind(lookup_kind),
    .p(lookup_p),
    .q(lookup_q),
    .level(lookup_level),
    .w(lookup_weight),
    .index()
  );

  // entry register
  column_t entry_ctrl;
  column_t band_ctrl;
  logic [15:0] band_approx_in;
  logic [15:0] band_detail_in;
  logic [15:0] band_previous_in;
  logic [9:0] band_approx_gain;
  logic [15:0] band_approx_thr;
  logic [9:0] band_detail_gain;
  logic [15:0] band_detail_thr;

  assign entry_ctrl = '{
    valid: entry_valid,
    fin: entry_fin,
    level: entry_level,
    col_h: entry_col_h,
    i0: entry_i0,
    row0: entry_row0,
    pair: entry_pair,
    last: entry_last,
    replay: entry_replay,
    first: entry_first,
    keep: entry_keep
  };

  always_ff @(posedge gclk) begin
    if (rst) begin
      band_ctrl <= '0;
    end else begin
      band_ctrl <= entry_ctrl;
    end
  end

  always_ff @(posedge gclk) begin
    band_approx_in <= entry_approx;
    band_detail_in <= entry_detail;
    band_previous_in <= entry_previous_detail;
    band_approx_gain <= entry_approx_gain;
    band_approx_thr <= entry_approx_thr;
    band_detail_gain <= entry_detail_gain;
    band_detail_thr <= entry_detail_thr;
  end

  // band units and update weights
  logic [15:0] band_approx;
  logic [15:0] band_detail;
  logic [15:0] band_previous;

  eaw_band u_band_approx (
    .clk(gclk),
    .in_valid(band_ctrl.valid),
    .d(band_approx_in),
    .gain(band_approx_gain),
    .thr(band_approx_thr),
    .out_valid(),
    .y(band_approx)
  );

  eaw_band u_band_detail (
    .clk(gclk),
    .in_valid(band_ctrl.valid),
    .d(band_detail_in),
    .gain(band_detail_gain),
    .thr(band_detail_thr),
    .out_valid(),
    .y(band_detail)
  );

  eaw_band u_band_previous (
    .clk(gclk),
    .in_valid(band_ctrl.valid),
    .d(band_previous_in),
    .gain(band_detail_gain),
    .thr(band_detail_thr),
    .out_valid(),
    .y(band_previous)
  );

  assign lookup_kind[0] = WK_MAG;
  assign lookup_p[0] = band_detail_in;
  assign lookup_q[0] = '0;
  assign lookup_level[0] = band_ctrl.level;

  assign lookup_kind[1] = WK_MAG;
  assign lookup_p[1] = band_previous_in;
  assign lookup_q[1] = '0;
  assign lookup_level[1] = band_ctrl.level;

  // vertical update
  column_t update_ctrl;
  logic [15:0] update_x;
  logic [15:0] update_da;
  logic [15:0] update_db;
  logic [7:0] update_wa;
  logic [7:0] update_wb;

  eaw_inv_delay #(
    .WIDTH($bits(column_t)),
    .DEPTH(ALIGN),
    .RESET(1'b1)
  ) u_update_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(band_ctrl),
    .out(update_ctrl)
  );

  eaw_inv_delay #(
    .WIDTH(48),
    .DEPTH(ALIGN - BAND_LAT)
  ) u_band_align (
    .clk(gclk),
    .rst(rst),
    .in({band_approx, band_detail, band_previous}),
    .out({update_x, update_da, update_db})
  );

  eaw_inv_delay #(
    .WIDTH(16),
    .DEPTH(ALIGN - WT_LAT)
  ) u_weight_align (
    .clk(gclk),
    .rst(rst),
    .in({lookup_weight[0], lookup_weight[1]}),
    .out({update_wa, update_wb})
  );

  logic [15:0] even_value;
  logic [15:0] even_detail;

  // the tag carries D' to the predict, for every job kind
  eaw_lift_step #(
    .TAG_W(16)
  ) u_vertical_update (
    .clk(gclk),
    .in_valid(update_ctrl.valid),
    .update(1'b1),
    .inverse(1'b1),
    .unsigned_ab(1'b0),
    .wa(update_wa),
    .wb(update_wb),
    .a(update_da),
    .b(update_db),
    .x(update_x),
    .tag_in(update_da),
    .out_valid(),
    .y(even_value),
    .tag_out(even_detail)
  );

  // rebuilt even rows, fetched one tick ahead of use
  column_t fetch_ctrl;
  column_t even_ctrl;
  logic [15:0] even_previous;
  logic above_is_even;
  logic below_is_even;

  eaw_inv_delay #(
    .WIDTH($bits(column_t)),
    .DEPTH(LIFT_LAT - 1),
    .RESET(1'b1)
  ) u_fetch_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(update_ctrl),
    .out(fetch_ctrl)
  );

  assign row_next_pop = fetch_ctrl.valid && (fetch_ctrl.pair || fetch_ctrl.last);
  assign row_replay_pop = fetch_ctrl.valid && fetch_ctrl.replay;
  assign row_pop_level = fetch_ctrl.level;

  always_ff @(posedge gclk) begin
    if (rst) begin
      even_ctrl <= '0;
      above_is_even <= 1'b0;
      below_is_even <= 1'b0;
    end else begin
      even_ctrl <= fetch_ctrl;
      above_is_even <= fetch_ctrl.row0;
      below_is_even <= fetch_ctrl.row0 || fetch_ctrl.pair;
    end
  end

  always_ff @(posedge gclk) begin
    even_previous <= fetch_ctrl.row0 ? '0 : row_data;
  end

  assign row_push = even_ctrl.valid && (even_ctrl.row0 || even_ctrl.pair);
  assign row_push_level = even_ctrl.level;
  assign row_push_data = even_value;

  // row 0, replays and last pairs pass through the predict with a = b, which
  // gives p = a at any weight, so the lookup takes its operands unselected
  logic [15:0] even_above;
  logic [15:0] even_below;

  assign even_above = above_is_even ? even_value : even_previous;
  assign even_below = below_is_even ? even_value : even_previous;

  assign lookup_kind[2] = even_ctrl.col_h ? WK_DIFF_S : WK_DIFF_U;
  assign lookup_p[2] = even_previous;
  assign lookup_q[2] = even_value;
  assign lookup_level[2] = even_ctrl.level;

  // vertical predict
  column_t weight_fetch_ctrl;
  column_t predict_ctrl;
  logic [15:0] predict_a;
  logic [15:0] predict_b;
  logic [15:0] predict_x;
  logic [7:0] previous_weight;
  logic use_previous_weight;

  eaw_inv_delay #(
    .WIDTH($bits(column_t)),
    .DEPTH(WT_LAT - 1),
    .RESET(1'b1)
  ) u_weight_fetch_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(even_ctrl),
    .out(weight_fetch_ctrl)
  );

  assign weight_pop = weight_fetch_ctrl.valid && weight_fetch_ctrl.pair && !weight_fetch_ctrl.first;
  assign weight_pop_level = weight_fetch_ctrl.level;

  always_ff @(posedge gclk) begin
    if (rst) begin
      predict_ctrl <= '0;
      use_previous_weight <= 1'b0;
    end else begin
      predict_ctrl <= weight_fetch_ctrl;
      use_previous_weight <= weight_pop;
    end
  end

  always_ff @(posedge gclk) begin
    previous_weight <= weight_data;
  end

  eaw_inv_delay #(
    .WIDTH(48),
    .DEPTH(WT_LAT)
  ) u_predict_data (
    .clk(gclk),
    .rst(rst),
    .in({even_above, even_below, even_detail}),
    .out({predict_a, predict_b, predict_x})
  );

  assign weight_push = predict_ctrl.valid && predict_ctrl.pair && predict_ctrl.keep;
  assign weight_push_level = predict_ctrl.level;
  assign weight_push_data = lookup_weight[2];

  logic [15:0] row_value;

  eaw_lift_step #(
    .TAG_W(1)
  ) u_vertical_predict (
    .clk(gclk),
    .in_valid(predict_ctrl.valid),
    .update(1'b0),
    .inverse(1'b1),
    .unsigned_ab(!predict_ctrl.col_h),
    .wa(use_previous_weight ? previous_weight : lookup_weight[2]),
    .wb(lookup_weight[2]),
    .a(predict_a),
    .b(predict_b),
    .x(predict_x),
    .tag_in(1'b0),
    .out_valid(),
    .y(row_value),
    .tag_out()
  );

  // rebuilt V-row into the horizontal inverse
  row_t row_ahead;
  row_t row_ctrl;
  logic select_magnitude;

  eaw_inv_delay #(
    .WIDTH($bits(row_t)),
    .DEPTH(LIFT_LAT - 1),
    .RESET(1'b1)
  ) u_row_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(row_t'({predict_ctrl.valid, predict_ctrl.fin, predict_ctrl.level, predict_ctrl.col_h, predict_ctrl.i0})),
    .out(row_ahead)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_ctrl <= '0;
      select_magnitude <= 1'b0;
    end else begin
      row_ctrl <= row_ahead;
      select_magnitude <= row_ahead.valid && row_ahead.col_h;
    end
  end

  // The update weighs each detail by the table index that the forward formed
  // from the unmodified detail, because the band unit can move a modified
  // detail into another weight.
  logic [3:0] detail_index;

  assign index_pop = row_ahead.valid && row_ahead.col_h;
  assign index_pop_level = row_ahead.level;

  always_ff @(posedge gclk) begin
    detail_index <= index_data[row_ahead.level];
  end

  // horizontal update, one op per detail column
  row_t split_ahead;
  row_t split_ctrl;
  logic [15:0] split_value;
  logic split_update;
  logic split_slot;
  logic select_first;
  logic select_held;
  logic [15:0] held_detail;
  logic [7:0] held_weight;

  eaw_inv_delay #(
    .WIDTH($bits(row_t)),
    .DEPTH(WT_LAT - 1),
    .RESET(1'b1)
  ) u_split_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(row_ctrl),
    .out(split_ahead)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      split_ctrl <= '0;
      split_slot <= 1'b0;
      select_first <= 1'b0;
      select_held <= 1'b0;
    end else begin
      split_ctrl <= split_ahead;
      split_slot <= split_ahead.valid && split_ahead.col_h || split_ahead.fin;
      select_first <= (split_ahead.valid && split_ahead.col_h || split_ahead.fin) && split_ahead.i0;
      select_held <= (split_ahead.valid && split_ahead.col_h || split_ahead.fin) && !split_ahead.i0;
    end
  end

  eaw_inv_delay #(
    .WIDTH(16),
    .DEPTH(WT_LAT)
  ) u_split_data (
    .clk(gclk),
    .rst(rst),
    .in(row_value),
    .out(split_value)
  );

  assign split_update = split_ctrl.valid && split_ctrl.col_h;

  logic [15:0] approx_hold [LEVELS];
  logic [15:0] detail_hold [LEVELS];
  logic [7:0] detail_weight [LEVELS];
  logic [15:0] even_hold [LEVELS];
  logic [7:0] zero_weight [LEVELS];

  // read a tick early, which is safe because a level writes its held values
  // at least two ticks before their next use
  always_ff @(posedge gclk) begin
    held_detail <= detail_hold[split_ahead.level];
    held_weight <= detail_weight[split_ahead.level];
  end

  always_ff @(posedge gclk) begin
    if (split_ctrl.valid && !split_ctrl.col_h) begin
      approx_hold[split_ctrl.level] <= split_value;
    end
    if (split_update) begin
      detail_hold[split_ctrl.level] <= split_value;
      detail_weight[split_ctrl.level] <= lookup_weight[3];
    end
  end

  // pad so that updates and predicts of the shared step never meet
  even_t gap_ahead;
  even_t gap_ctrl;
  logic [15:0] horizontal_y;
  logic [15:0] horizontal_tag;
  logic [15:0] gap_value;
  logic [15:0] gap_detail;
  logic select_difference;
  logic select_finish;
  logic select_new;
  logic [15:0] gap_a;
  logic [15:0] gap_b;
  logic [LW-1:0] horizontal_lookup_level;

  eaw_inv_delay #(
    .WIDTH($bits(even_t)),
    .DEPTH(LIFT_LAT + GAP_PAD - 1),
    .RESET(1'b1)
  ) u_gap_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(even_t'({split_update, split_ctrl.fin, split_ctrl.level, split_ctrl.i0})),
    .out(gap_ahead)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      gap_ctrl <= '0;
      select_difference <= 1'b0;
      select_finish <= 1'b0;
      select_new <= 1'b0;
    end else begin
      gap_ctrl <= gap_ahead;
      select_difference <= gap_ahead.update && !gap_ahead.i0 || gap_ahead.fin;
      select_finish <= gap_ahead.fin;
      select_new <= gap_ahead.update && !gap_ahead.i0 && !gap_ahead.fin;
    end
  end

  always_ff @(posedge gclk) begin
    gap_a <= even_hold[gap_ahead.level];
  end

  eaw_inv_delay #(
    .WIDTH(32),
    .DEPTH(GAP_PAD)
  ) u_gap_data (
    .clk(gclk),
    .rst(rst),
    .in({horizontal_y, horizontal_tag}),
    .out({gap_value, gap_detail})
  );

  // a finish slot rebuilds the last odd sample from x[N] = x[N-2]
  assign gap_b = select_finish ? gap_a : gap_value;

  always_ff @(posedge gclk) begin
    if (gap_ctrl.update) begin
      even_hold[gap_ctrl.level] <= gap_value;
    end
  end

  odd_t odd_ahead;
  odd_t odd_ctrl;
  logic [15:0] odd_a;
  logic [15:0] odd_b;
  logic [15:0] odd_x;
  logic [15:0] odd_even;
  logic [7:0] odd_zero_weight;

  eaw_inv_delay #(
    .WIDTH($bits(odd_t)),
    .DEPTH(WT_LAT - 1),
    .RESET(1'b1)
  ) u_odd_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(odd_t'({select_difference, gap_ctrl.update, gap_ctrl.level})),
    .out(odd_ahead)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      odd_ctrl <= '0;
    end else begin
      odd_ctrl <= odd_ahead;
    end
  end

  always_ff @(posedge gclk) begin
    odd_zero_weight <= zero_weight[odd_ahead.level];
  end

  eaw_inv_delay #(
    .WIDTH(64),
    .DEPTH(WT_LAT)
  ) u_odd_data (
    .clk(gclk),
    .rst(rst),
    .in({gap_a, gap_b, gap_detail, gap_value}),
    .out({odd_a, odd_b, odd_x, odd_even})
  );

  // wt(0) of each level is looked up once after stripe start
  logic zero_second;
  logic zero_request;
  logic [LW-1:0] zero_level;
  logic zero_done;
  logic [LW-1:0] zero_done_level;

  always_ff @(posedge gclk) begin
    if (rst) begin
      zero_second <= 1'b0;
    end else begin
      zero_second <= stripe_start && LEVELS > 1;
    end
  end

  assign zero_request = stripe_start || zero_second;
  assign zero_level = zero_second ? LW'(1) : '0;

  eaw_inv_delay #(
    .WIDTH(1 + LW),
    .DEPTH(WT_LAT),
    .RESET(1'b1)
  ) u_zero_ctrl (
    .clk(gclk),
    .rst(rst),
    .in({zero_request, zero_level}),
    .out({zero_done, zero_done_level})
  );

  always_ff @(posedge gclk) begin
    if (zero_done) begin
      zero_weight[zero_done_level] <= lookup_weight[3];
    end
  end

  // horizontal lookups, level chosen a tick ahead
  always_ff @(posedge gclk) begin
    if (row_ahead.valid && row_ahead.col_h) begin
      horizontal_lookup_level <= row_ahead.level;
    end else if (gap_ahead.update && !gap_ahead.i0 || gap_ahead.fin) begin
      horizontal_lookup_level <= gap_ahead.level;
    end else begin
      horizontal_lookup_level <= stripe_start && LEVELS > 1 ? LW'(1) : '0;
    end
  end

  assign lookup_kind[3] = select_difference ? WK_DIFF_U : WK_INDEX;
  assign lookup_p[3] = {16{select_magnitude}} & 16'(detail_index) | {16{select_difference}} & gap_a;
  assign lookup_q[3] = {16{select_finish}} & gap_a | {16{select_new}} & gap_value;
  assign lookup_level[3] = horizontal_lookup_level;

  // shared horizontal step
  logic [7:0] horizontal_wa;
  logic [15:0] horizontal_a;

  always_comb begin
    if (select_first) begin
      horizontal_wa = lookup_weight[3];
      horizontal_a = split_value;
    end else if (select_held) begin
      horizontal_wa = held_weight;
      horizontal_a = held_detail;
    end else begin
      horizontal_wa = odd_zero_weight;
      horizontal_a = odd_a;
    end
  end

  // a finish slot carries the last detail of its row in the update tag, and
  // every odd-stage op carries the new x[2i] in the predict tag
  eaw_lift_step #(
    .TAG_W(16)
  ) u_horizontal (
    .clk(gclk),
    .in_valid(split_slot || odd_ctrl.predict || odd_ctrl.carry),
    .update(split_slot),
    .inverse(1'b1),
    .unsigned_ab(1'b1),
    .wa(horizontal_wa),
    .wb(lookup_weight[3]),
    .a(horizontal_a),
    .b(split_slot ? split_value : odd_b),
    .x(split_slot ? approx_hold[split_ctrl.level] : odd_x),
    .tag_in(split_slot ? held_detail : odd_even),
    .out_valid(),
    .y(horizontal_y),
    .tag_out(horizontal_tag)
  );

  odd_t out_ctrl;

  eaw_inv_delay #(
    .WIDTH($bits(odd_t)),
    .DEPTH(LIFT_LAT),
    .RESET(1'b1)
  ) u_out_ctrl (
    .clk(gclk),
    .rst(rst),
    .in(odd_ctrl),
    .out(out_ctrl)
  );

  // a predict sends x[2i-1] at once and x[2i] one level period later
  for (genvar level = 0; level < LEVELS; level++) begin : g_out
    localparam int RATE = 1 << (RATE_SHIFT + level);

    logic [15:0] even_out;
    logic [3:0] even_timer;
    logic odd_ready;
    logic even_ready;

    assign odd_ready = out_ctrl.predict && out_ctrl.level == LW'(level);
    assign even_ready = out_ctrl.carry && out_ctrl.level == LW'(level);

    always_ff @(posedge gclk) begin
      if (rst || stripe_start) begin
        out_valid[level] <= 1'b0;
        even_timer <= '0;
      end else begin
        out_valid[level] <= odd_ready || even_timer == 4'd1;
        if (even_ready) begin
          even_timer <= 4'(RATE);
        end else if (even_timer != '0) begin
          even_timer <= even_timer - 4'd1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (odd_ready) begin
        out_data[level] <= horizontal_y;
      end else if (even_timer == 4'd1) begin
        out_data[level] <= even_out;
      end
      if (even_ready) begin
        even_out <= horizontal_tag;
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst) begin
        assert (!(odd_ready && even_timer == 4'd1))
          else $error("horizontal inverse output collision");
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(split_slot && (odd_ctrl.predict || odd_ctrl.carry)))
        else $error("horizontal step used twice in one tick");
      assert (!(select_magnitude && select_difference))
        else $error("horizontal lookup used twice in one tick");
      assert (!(zero_request && (select_magnitude || select_difference)))
        else $error("zero weight lookup during a row");
    end
  end

endmodule
