module eaw_fwd_l1
  import eaw_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 32
) (
  input  logic                      core_clk,
  input  logic                      rst,
  input  logic                      adv,
  input  logic                      stripe_start,
  input  logic                      test_mode,

  input  logic [WEIGHT_DEPTH*8-1:0] weight_table,
  input  logic [3:0]                weight_shift,
  input  logic [9:0]                act_width,

  input  logic                      in_valid,
  input  tok_t                      in_tok,

  output logic                      ll1_valid,
  output tok_t                      ll1_tok,

  output logic                      e1_wr_valid,
  output logic [15:0]               e1_wr_data,
  input  logic                      e1_rd_avail,
  input  logic [15:0]               e1_rd_data,
  output logic                      e1_rd_pop,

  output logic                      o1_wr_valid,
  output logic [15:0]               o1_wr_data,
  input  logic                      o1_rd_avail,
  input  logic [15:0]               o1_rd_data,
  output logic                      o1_rd_pop,

  output logic                      wf1_wr_valid,
  output logic [7:0]                wf1_wr_data,
  input  logic                      wf1_rd_avail,
  input  logic [7:0]                wf1_rd_data,
  output logic                      wf1_rd_pop,

  output logic                      hl1_wr_valid,
  output logic [15:0]               hl1_wr_data,

  output logic                      hh1_wr_valid,
  output logic [15:0]               hh1_wr_data,
  input  logic                      hh1_rd_avail,
  input  logic [15:0]               hh1_rd_data,
  output logic                      hh1_rd_pop,

  output logic                      lh1_wr_valid,
  output logic [15:0]               lh1_wr_data,
  input  logic                      lh1_rd_avail,
  input  logic [15:0]               lh1_rd_data,
  output logic                      lh1_rd_pop,

  output logic                      x1a_wr_valid,
  output logic                      x1b_wr_valid,
  output logic [15:0]               x1_wr_data
);

  localparam int INDEX_BITS = $clog2(WEIGHT_DEPTH);

  if (INDEX_BITS > 4) begin : g_index_width
    $fatal(1, "eaw_fwd_l1: a table index must fit four bits");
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
  logic [COL_BITS-1:0] last_col;
  logic [COL_BITS-1:0] last_ll_col;

  always_ff @(posedge core_clk) begin
    last_col <= COL_BITS'(act_width - 10'd1);
    last_ll_col <= COL_BITS'(act_width[9:1] - 9'd1);
  end

  // weight lookups
  localparam int PORTS = 5;

  logic [1:0]  lookup_kind [PORTS];
  logic [15:0] lookup_p [PORTS];
  logic [15:0] lookup_q [PORTS];
  logic        lookup_level [PORTS];
  logic [7:0]  lookup_w [PORTS];
  logic [INDEX_BITS-1:0] lookup_index [PORTS];

  eaw_weight #(.DEPTH(WEIGHT_DEPTH), .LEVELS(1), .PORTS(PORTS)) u_weight (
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

  // horizontal step
  logic        col_valid;
  logic        col_level;
  logic        col_lcol;
  logic [3:0]  col_class;
  logic [15:0] col_data;
  logic        index_valid;

  eaw_fwd_horizontal #(.LEVELS(1), .SLOT_TICKS(1)) u_horizontal (
    .clk         (gclk),
    .rst         (rst),
    .last_col    (last_col),
    .slot        (1'b1),
    .slot_level  (1'b0),
    .next_level  (1'b0),
    .in_valid    (in_valid),
    .in_tok      (in_tok),
    .lookup_kind (lookup_kind[0]),
    .lookup_p    (lookup_p[0]),
    .lookup_q    (lookup_q[0]),
    .lookup_level(lookup_level[0]),
    .lookup_w    (lookup_w[0]),
    .zero_level  (lookup_level[1]),
    .zero_w      (lookup_w[1]),
    .index_valid (index_valid),
    .index_level (),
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

  logic        detail_valid;
  logic        detail_lcol;
  logic [15:0] detail_data;
  logic        approx_valid;
  logic        approx_virt;
  logic        approx_lcol;
  logic [15:0] approx_data;

  eaw_fwd_vertical #(.LEVELS(1)) u_vertical (
    .core_clk       (core_clk),
    .adv            (adv),
    .rst            (rst),
    .test_mode      (test_mode),
    .col_valid      (col_valid),
    .col_level      (col_level),
    .col_lcol       (col_lcol),
    .col_class      (col_class),
    .col_data       (col_data),
    .even_wr_valid  (e1_wr_valid),
    .even_wr_data   (e1_wr_data),
    .even_rd_avail  (e1_rd_avail),
    .even_rd_data   (e1_rd_data),
    .even_rd_pop    (e1_rd_pop),
    .odd_wr_valid   (o1_wr_valid),
    .odd_wr_data    (o1_wr_data),
    .odd_rd_avail   (o1_rd_avail),
    .odd_rd_data    (o1_rd_data),
    .odd_rd_pop     (o1_rd_pop),
    .weight_wr_valid(wf1_wr_valid),
    .weight_wr_data (wf1_wr_data),
    .weight_rd_avail(wf1_rd_avail),
    .weight_rd_data (wf1_rd_data),
    .weight_rd_pop  (wf1_rd_pop),
    .prev_l_rd_avail(lh1_rd_avail),
    .prev_l_rd_data (lh1_rd_data),
    .prev_l_rd_pop  (lh1_rd_pop),
    .prev_h_rd_avail(hh1_rd_avail),
    .prev_h_rd_data (hh1_rd_data),
    .prev_h_rd_pop  (hh1_rd_pop),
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
    .detail_level   (),
    .detail_lcol    (detail_lcol),
    .detail_last    (),
    .detail_data    (detail_data),
    .approx_valid   (approx_valid),
    .approx_virt    (approx_virt),
    .approx_level   (),
    .approx_lcol    (approx_lcol),
    .approx_row0    (),
    .approx_data    (approx_data)
  );

  // detail bands
  logic [15:0] detail_out;

  always_ff @(posedge gclk) begin
    if (rst) begin
      hl1_wr_valid <= 1'b0;
      hh1_wr_valid <= 1'b0;
      lh1_wr_valid <= 1'b0;
    end else begin
      hl1_wr_valid <= approx_valid && !approx_lcol;
      hh1_wr_valid <= detail_valid && !detail_lcol;
      lh1_wr_valid <= detail_valid && detail_lcol;
    end
    hl1_wr_data <= approx_data;
    detail_out <= detail_data;
  end

  assign hh1_wr_data = detail_out;
  assign lh1_wr_data = detail_out;

  // detail indices for the inverse update, four a sample
  // The queue is 120 words long and too big for either store, so it fills
  // 64 words of x1a and then 56 of x1b in turn. Any 120 words in a row hold
  // 64 and 56 of them, so neither part overflows while the queue does not.
  localparam int X1A_SAMPLES = 256;
  localparam int X1_SAMPLES = 480;

  logic [1:0]  index_lane;
  logic [11:0] index_pack;
  logic [8:0]  index_sample;
  logic [3:0]  index_new;
  logic        index_push;

  assign index_new = 4'(lookup_index[0]);
  assign index_push = index_valid && index_lane == 2'd3;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      index_lane <= '0;
      index_sample <= '0;
    end else if (index_valid) begin
      index_lane <= index_lane + 2'd1;
      if (index_push) begin
        index_sample <= index_sample == 9'(X1_SAMPLES - 1) ? '0 : index_sample + 9'd1;
      end
    end
    if (index_valid) begin
      index_pack <= {index_new, index_pack[11:4]};
    end
  end

  assign x1a_wr_valid = index_push && index_sample < 9'(X1A_SAMPLES);
  assign x1b_wr_valid = index_push && index_sample >= 9'(X1A_SAMPLES);
  assign x1_wr_data = {index_new, index_pack};

  // LL1 stream to level 2, with the virtual row after the last pair
  logic                take_ll;
  logic [COL_BITS-1:0] ll_col;
  logic [ROW_BITS-1:0] ll_row;

  assign take_ll = (approx_valid || approx_virt) && approx_lcol;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      ll_col <= '0;
      ll_row <= '0;
    end else if (take_ll) begin
      if (ll_col == last_ll_col) begin
        ll_col <= '0;
        ll_row <= ll_row + 1'b1;
      end else begin
        ll_col <= ll_col + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      ll1_valid <= 1'b0;
    end else begin
      ll1_valid <= take_ll;
    end
    ll1_tok.virt <= approx_virt;
    ll1_tok.row <= ll_row;
    ll1_tok.col <= ll_col;
    ll1_tok.data <= approx_virt ? '0 : approx_data;
  end

endmodule
