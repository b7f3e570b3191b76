module eaw_fwd_l23
  import eaw_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 32
) (
  input  logic                        core_clk,
  input  logic                        rst,
  input  logic                        adv,
  input  logic                        stripe_start,
  input  logic [1:0]                  tick_phase,
  input  logic                        test_mode,

  input  logic [2*WEIGHT_DEPTH*8-1:0] weight_table,
  input  logic [7:0]                  weight_shift,
  input  logic [9:0]                  act_width,

  input  logic                        ll1_valid,
  input  tok_t                        ll1_tok,

  output logic                        hl2_wr_valid,
  output logic [15:0]                 hl2_wr_data,

  output logic                        lh2_wr_valid,
  output logic [15:0]                 lh2_wr_data,
  input  logic                        lh2_rd_avail,
  input  logic [15:0]                 lh2_rd_data,
  output logic                        lh2_rd_pop,

  output logic                        hh2_wr_valid,
  output logic [15:0]                 hh2_wr_data,
  input  logic                        hh2_rd_avail,
  input  logic [15:0]                 hh2_rd_data,
  output logic                        hh2_rd_pop,

  output logic                        e2_wr_valid,
  output logic [15:0]                 e2_wr_data,
  input  logic                        e2_rd_avail,
  input  logic [15:0]                 e2_rd_data,
  output logic                        e2_rd_pop,

  output logic                        o2_wr_valid,
  output logic [15:0]                 o2_wr_data,
  input  logic                        o2_rd_avail,
  input  logic [15:0]                 o2_rd_data,
  output logic                        o2_rd_pop,

  output logic                        e3_wr_valid,
  output logic [15:0]                 e3_wr_data,
  input  logic                        e3_rd_avail,
  input  logic [15:0]                 e3_rd_data,
  output logic                        e3_rd_pop,

  output logic                        o3_wr_valid,
  output logic [15:0]                 o3_wr_data,
  input  logic                        o3_rd_avail,
  input  logic [15:0]                 o3_rd_data,
  output logic                        o3_rd_pop,

  output logic                        wf2_wr_valid,
  output logic [7:0]                  wf2_wr_data,
  input  logic                        wf2_rd_avail,
  input  logic [7:0]                  wf2_rd_data,
  output logic                        wf2_rd_pop,

  output logic                        wf3_wr_valid,
  output logic [7:0]                  wf3_wr_data,
  input  logic                        wf3_rd_avail,
  input  logic [7:0]                  wf3_rd_data,
  output logic                        wf3_rd_pop,

  output logic                        f3_wr_valid,
  output logic [15:0]                 f3_wr_data,
  input  logic                        f3_rd_avail,
  input  logic [15:0]                 f3_rd_data,
  output logic                        f3_rd_pop,

  output logic                        z3_wr_valid,
  output logic [15:0]                 z3_wr_data,

  output logic                        ll3_valid,
  output tok_t                        ll3_tok,
  output logic                        hl3_valid,
  output tok_t                        hl3_tok,
  output logic                        lh3_valid,
  output tok_t                        lh3_tok,
  output logic                        hh3_valid,
  output tok_t                        hh3_tok,

  output logic                        x2_wr_valid,
  output logic [7:0]                  x2_wr_data,
  output logic                        x3_wr_valid,
  output logic [15:0]                 x3_wr_data
);

  localparam int INDEX_BITS = $clog2(WEIGHT_DEPTH);

  if (INDEX_BITS > 4) begin : g_index_width
    $fatal(1, "eaw_fwd_l23: a table index must fit four bits");
  end

  // Reset opens the gate so that the synchronous clear reaches the valid bits.
  logic gclk;

  eaw_clock_gate u_gate (
    .clk    (core_clk),
    .en     (adv || rst),
    .test_en(test_mode),
    .gclk   (gclk)
  );

  // row ends, from the active width
  logic [COL_BITS-1:0] last2_col;
  logic [COL_BITS-1:0] last3_col;

  always_ff @(posedge core_clk) begin
    last2_col <= COL_BITS'(act_width[9:1] - 9'd1);
    last3_col <= COL_BITS'(act_width[9:2] - 8'd1);
  end

  // weight lookups, level 2 on table 0 and level 3 on table 1
  localparam int PORTS = 5;

  logic [1:0]  lookup_kind [PORTS];
  logic [15:0] lookup_p [PORTS];
  logic [15:0] lookup_q [PORTS];
  logic        lookup_level [PORTS];
  logic [7:0]  lookup_w [PORTS];
  logic [INDEX_BITS-1:0] lookup_index [PORTS];

  eaw_weight #(.DEPTH(WEIGHT_DEPTH), .LEVELS(2), .PORTS(PORTS)) u_weight (
    .gclk        (gclk),
    .active_table(weight_table),
    .active_shift(weight_shift),
    .kind     (lookup_kind),
    .p        (lookup_p),
    .q        (lookup_q),
    .level    (lookup_level),
    .w        (lookup_w),
    .index    (lookup_index)
  );

  // input queues, one token per level
  // The token for the next slot is staged a tick early so that the lookups
  // start from a register. A token that arrives in a slot of its own level
  // therefore waits for the next one.
  logic       ll2_valid;
  tok_t       ll2_tok;
  logic       slot;
  logic       slot_level;
  logic       next_level;
  logic [1:0] arrive;
  tok_t       arrive_tok [2];
  logic [1:0] depart;
  logic [1:0] queue_valid;
  tok_t       queue_tok [2];
  logic [1:0] queue_next_valid;
  tok_t       queue_next_tok [2];
  logic       staged_valid;
  tok_t       staged_tok;

  assign next_level = tick_phase == 2'd0;
  assign arrive = {ll2_valid, ll1_valid};
  assign arrive_tok[0] = ll1_tok;
  assign arrive_tok[1] = ll2_tok;

  always_comb begin
    depart = '0;
    depart[slot_level] = slot && staged_valid;
    for (int k = 0; k < 2; k++) begin
      queue_next_valid[k] = arrive[k] || (queue_valid[k] && !depart[k]);
      queue_next_tok[k] = arrive[k] ? arrive_tok[k] : queue_tok[k];
    end
  end

  // The slot of the next tick is decoded a tick early as well. It is wrong
  // only in a stripe's first tick, when no level-2 or level-3 token exists.
  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_valid <= '0;
      staged_valid <= 1'b0;
    end else begin
      queue_valid <= queue_next_valid;
      staged_valid <= queue_next_valid[next_level];
    end
    for (int k = 0; k < 2; k++) begin
      queue_tok[k] <= queue_next_tok[k];
    end
    staged_tok <= queue_next_tok[next_level];
    slot <= tick_phase != 2'd2;
    slot_level <= next_level;
  end

  // horizontal step
  logic        col_valid;
  logic        col_level;
  logic        col_lcol;
  logic [3:0]  col_class;
  logic [15:0] col_data;
  logic        index_valid;
  logic        index_level;

  eaw_fwd_horizontal #(.LEVELS(2), .SLOT_TICKS(2)) u_horizontal (
    .clk         (gclk),
    .rst         (rst),
    .last_col    ({last3_col, last2_col}),
    .slot        (slot),
    .slot_level  (slot_level),
    .next_level  (next_level),
    .in_valid    (staged_valid),
    .in_tok      (staged_tok),
    .lookup_kind (lookup_kind[0]),
    .lookup_p    (lookup_p[0]),
    .lookup_q    (lookup_q[0]),
    .lookup_level(lookup_level[0]),
    .lookup_w    (lookup_w[0]),
    .zero_level  (lookup_level[1]),
    .zero_w      (lookup_w[1]),
    .index_valid (index_valid),
    .index_level (index_level),
    .col_valid   (col_valid),
    .col_level   (col_level),
    .col_lcol    (col_lcol),
    .col_class   (col_class),
    .col_data    (col_data)
  );

  assign lookup_kind[1] = WK_DIFF_U;
  assign lookup_p[1] = '0;
  assign lookup_q[1] = '0;

  // vertical step, magnitudes on ports 3 and 4
  assign lookup_kind[3] = WK_MAG;
  assign lookup_kind[4] = WK_MAG;
  assign lookup_q[3] = '0;
  assign lookup_q[4] = '0;
  assign lookup_level[4] = lookup_level[3];

  logic [1:0]       prev_l_rd_avail;
  logic [1:0][15:0] prev_l_rd_data;
  logic [1:0]       prev_l_rd_pop;
  logic [1:0]       prev_h_rd_avail;
  logic [1:0][15:0] prev_h_rd_data;
  logic [1:0]       prev_h_rd_pop;

  logic        detail_valid;
  logic        detail_level;
  logic        detail_lcol;
  logic        detail_last;
  logic [15:0] detail_data;
  logic        approx_valid;
  logic        approx_virt;
  logic        approx_level;
  logic        approx_lcol;
  logic        approx_row0;
  logic [15:0] approx_data;

  // level 3 keeps the previous details of both column kinds in F3
  assign prev_l_rd_avail = {f3_rd_avail, lh2_rd_avail};
  assign prev_l_rd_data = {f3_rd_data, lh2_rd_data};
  assign prev_h_rd_avail = {f3_rd_avail, hh2_rd_avail};
  assign prev_h_rd_data = {f3_rd_data, hh2_rd_data};
  assign lh2_rd_pop = prev_l_rd_pop[0];
  assign hh2_rd_pop = prev_h_rd_pop[0];
  assign f3_rd_pop = prev_l_rd_pop[1] || prev_h_rd_pop[1];

  eaw_fwd_vertical #(.LEVELS(2)) u_vertical (
    .core_clk       (core_clk),
    .adv            (adv),
    .rst            (rst),
    .test_mode      (test_mode),
    .col_valid      (col_valid),
    .col_level      (col_level),
    .col_lcol       (col_lcol),
    .col_class      (col_class),
    .col_data       (col_data),
    .even_wr_valid  ({e3_wr_valid, e2_wr_valid}),
    .even_wr_data   ({e3_wr_data, e2_wr_data}),
    .even_rd_avail  ({e3_rd_avail, e2_rd_avail}),
    .even_rd_data   ({e3_rd_data, e2_rd_data}),
    .even_rd_pop    ({e3_rd_pop, e2_rd_pop}),
    .odd_wr_valid   ({o3_wr_valid, o2_wr_valid}),
    .odd_wr_data    ({o3_wr_data, o2_wr_data}),
    .odd_rd_avail   ({o3_rd_avail, o2_rd_avail}),
    .odd_rd_data    ({o3_rd_data, o2_rd_data}),
    .odd_rd_pop     ({o3_rd_pop, o2_rd_pop}),
    .weight_wr_valid({wf3_wr_valid, wf2_wr_valid}),
    .weight_wr_data ({wf3_wr_data, wf2_wr_data}),
    .weight_rd_avail({wf3_rd_avail, wf2_rd_avail}),
    .weight_rd_data ({wf3_rd_data, wf2_rd_data}),
    .weight_rd_pop  ({wf3_rd_pop, wf2_rd_pop}),
    .prev_l_rd_avail(prev_l_rd_avail),
    .prev_l_rd_data (prev_l_rd_data),
    .prev_l_rd_pop  (prev_l_rd_pop),
    .prev_h_rd_avail(prev_h_rd_avail),
    .prev_h_rd_data (prev_h_rd_data),
    .prev_h_rd_pop  (prev_h_rd_pop),
    .diff_kind      (lookup_kind[2]),
    .diff_p         (lookup_p[2]),
    .diff_q         (lookup_q[2]),
    .diff_level     (lookup_level[2]),
    .diff_w         (lookup_w[2]),
    .mag_detail     (lookup_p[3]),
    .mag_before     (lookup_p[4]),
    .mag_level      (lookup_level[3]),
    .detail_w       (lookup_w[3]),
    .before_w       (lookup_w[4]),
    .detail_valid   (detail_valid),
    .detail_level   (detail_level),
    .detail_lcol    (detail_lcol),
    .detail_last    (detail_last),
    .detail_data    (detail_data),
    .approx_valid   (approx_valid),
    .approx_virt    (approx_virt),
    .approx_level   (approx_level),
    .approx_lcol    (approx_lcol),
    .approx_row0    (approx_row0),
    .approx_data    (approx_data)
  );

  // detail indices for the inverse update, two a weight-store sample at
  // level 2 and four a line-store sample at level 3. A macro word holds 16
  // indices, more than a row has at some widths (a level-3 row of a 64-wide
  // stripe has 8), so each row's indices begin a word of their own: after
  // the sample with a row's last index, pad samples fill the word on the
  // next ticks, and the word goes to the store as soon as its row is done.
  // Widths are multiples of 32, so a row ends on a sample's last lane.
  localparam int DCOL_BITS = COL_BITS - 1;

  logic [3:0]  index_new;
  logic        index2_lane;
  logic [3:0]  index2_pack;
  logic [1:0]  index3_lane;
  logic [11:0] index3_pack;
  logic [DCOL_BITS-1:0] index2_col;
  logic [DCOL_BITS-1:0] index3_col;
  logic        index_row_end;
  logic        index2_push;
  logic        index3_push;
  logic [2:0]  word2_lane;
  logic [1:0]  word3_lane;
  logic [2:0]  pad2;
  logic [1:0]  pad3;

  assign index_new = 4'(lookup_index[0]);
  assign index_row_end = index_level ? index3_col == last3_col[COL_BITS-1:1]
                                     : index2_col == last2_col[COL_BITS-1:1];
  assign index2_push = index_valid && !index_level && index2_lane;
  assign index3_push = index_valid && index_level && index3_lane == 2'd3;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      index2_lane <= 1'b0;
      index3_lane <= '0;
      index2_col <= '0;
      index3_col <= '0;
      word2_lane <= '0;
      word3_lane <= '0;
      pad2 <= '0;
      pad3 <= '0;
    end else begin
      if (index_valid) begin
        if (index_level) begin
          index3_lane <= index3_lane + 2'd1;
          index3_col <= index_row_end ? '0 : index3_col + 1'b1;
        end else begin
          index2_lane <= !index2_lane;
          index2_col <= index_row_end ? '0 : index2_col + 1'b1;
        end
      end
      word2_lane <= word2_lane + 3'(x2_wr_valid);
      word3_lane <= word3_lane + 2'(x3_wr_valid);
      if (index2_push && index_row_end) begin
        pad2 <= ~word2_lane;
      end else if (pad2 != '0) begin
        pad2 <= pad2 - 3'd1;
      end
      if (index3_push && index_row_end) begin
        pad3 <= ~word3_lane;
      end else if (pad3 != '0) begin
        pad3 <= pad3 - 2'd1;
      end
    end
    if (index_valid && !index_level) begin
      index2_pack <= index_new;
    end
    if (index_valid && index_level) begin
      index3_pack <= {index_new, index3_pack[11:4]};
    end
  end

  assign x2_wr_valid = index2_push || pad2 != '0;
  assign x2_wr_data = index2_push ? {index_new, index2_pack} : '0;
  assign x3_wr_valid = index3_push || pad3 != '0;
  assign x3_wr_data = index3_push ? {index_new, index3_pack} : '0;

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (!rst && adv && !stripe_start) begin
      assert (!(index_valid && index_row_end) || (index_level ? index3_lane == 2'd3 : index2_lane))
        else $error("eaw_fwd_l23: a level %0d row ends inside a store sample", index_level + 2);
      assert (!(index2_push && pad2 != '0) && !(index3_push && pad3 != '0))
        else $error("eaw_fwd_l23: a detail index sample meets the pad of the row before");
    end
  end
`endif

  // LL2 into the level-3 queue, with the virtual row after the last pair
  logic [COL_BITS-1:0] ll2_col;
  logic [ROW_BITS-1:0] ll2_row;

  assign ll2_valid = (approx_valid || approx_virt) && approx_lcol && !approx_level;
  assign ll2_tok = {approx_virt, ll2_row, ll2_col, approx_data};

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      ll2_col <= '0;
      ll2_row <= '0;
    end else if (ll2_valid) begin
      if (ll2_col == last3_col) begin
        ll2_col <= '0;
        ll2_row <= ll2_row + 1'b1;
      end else begin
        ll2_col <= ll2_col + 1'b1;
      end
    end
  end

  // level-3 band positions, in H order
  logic                approx3;
  logic                detail3;
  logic [COL_BITS-1:0] approx3_col;
  logic [ROW_BITS-1:0] approx3_row;
  logic [COL_BITS-1:0] detail3_col;
  logic [ROW_BITS-1:0] detail3_row;

  assign approx3 = approx_valid && approx_level;
  assign detail3 = detail_valid && detail_level;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      approx3_col <= '0;
      approx3_row <= '0;
      detail3_col <= '0;
      detail3_row <= '0;
    end else begin
      if (approx3) begin
        approx3_col <= (approx3_col == last3_col) ? '0 : approx3_col + 1'b1;
        approx3_row <= approx3_row + ROW_BITS'(approx3_col == last3_col);
      end
      if (detail3) begin
        detail3_col <= (detail3_col == last3_col) ? '0 : detail3_col + 1'b1;
        detail3_row <= detail3_row + ROW_BITS'(detail3_col == last3_col);
      end
    end
  end

  // detail bands of level 2, level-3 stores and level-3 streams
  tok_t approx_out;
  tok_t detail_out;

  always_ff @(posedge gclk) begin
    if (rst) begin
      hl2_wr_valid <= 1'b0;
      lh2_wr_valid <= 1'b0;
      hh2_wr_valid <= 1'b0;
      f3_wr_valid <= 1'b0;
      z3_wr_valid <= 1'b0;
      ll3_valid <= 1'b0;
      hl3_valid <= 1'b0;
      lh3_valid <= 1'b0;
      hh3_valid <= 1'b0;
    end else begin
      hl2_wr_valid <= approx_valid && !approx_level && !approx_lcol;
      lh2_wr_valid <= detail_valid && !detail_level && detail_lcol;
      hh2_wr_valid <= detail_valid && !detail_level && !detail_lcol;
      f3_wr_valid <= detail3 && !detail_last;
      z3_wr_valid <= approx3 && approx_row0;
      ll3_valid <= approx3 && !approx_row0 && approx_lcol;
      hl3_valid <= approx3 && !approx_row0 && !approx_lcol;
      lh3_valid <= detail3 && detail_lcol;
      hh3_valid <= detail3 && !detail_lcol;
    end
    approx_out <= {1'b0, approx3_row, approx3_col >> 1, approx_data};
    detail_out <= {1'b0, detail3_row, detail3_col >> 1, detail_data};
  end

  assign hl2_wr_data = approx_out.data;
  assign z3_wr_data = approx_out.data;
  assign ll3_tok = approx_out;
  assign hl3_tok = approx_out;
  assign lh2_wr_data = detail_out.data;
  assign hh2_wr_data = detail_out.data;
  assign f3_wr_data = detail_out.data;
  assign lh3_tok = detail_out;
  assign hh3_tok = detail_out;

`ifndef SYNTHESIS
  always @(posedge gclk) begin
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        assert (!(arrive[k] && queue_valid[k] && !depart[k]))
          else $error("level-%0d input queue overflow", k + 2);
      end
    end
  end
`endif

endmodule
