module eaw_inv_l23
  import eaw_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 32,
  parameter int LL2_QUEUE_DEPTH = 2,
  parameter int APPROX3_QUEUE_DEPTH = 2,
  parameter int DETAIL3_QUEUE_DEPTH = 4
) (
  input  logic core_clk,
  input  logic rst,
  input  logic adv,
  input  logic stripe_start,
  input  logic [1:0] tick_phase,
  input  logic test_mode,

  input  logic cfg_load,
  input  logic [89:0] shadow_gain,
  input  logic [143:0] shadow_thr,
  input  logic [7:0] weight_shift,
  input  logic [2*8*WEIGHT_DEPTH-1:0] weight_table,
  input  logic [9:0] act_width,
  input  logic [ROW_BITS-1:0] act_height,

  input  logic inv2_job,
  input  logic [ROW_BITS-1:0] inv2_row,
  input  logic inv3_job,
  input  logic [ROW_BITS-1:0] inv3_row,

  input  logic ll3_valid,
  input  tok_t ll3_tok,
  input  logic hl3_valid,
  input  tok_t hl3_tok,
  input  logic lh3_valid,
  input  tok_t lh3_tok,
  input  logic hh3_valid,
  input  tok_t hh3_tok,

  input  logic z3_rd_avail,
  input  logic [15:0] z3_rd_data,
  output logic z3_rd_pop,

  input  logic hl2_rd_avail,
  input  logic [15:0] hl2_rd_data,
  output logic hl2_rd_pop,

  input  logic lh2_rd_avail,
  input  logic [15:0] lh2_rd_data,
  output logic lh2_rd_pop,

  input  logic hh2_rd_avail,
  input  logic [15:0] hh2_rd_data,
  output logic hh2_rd_pop,

  output logic p2_wr_valid,
  output logic [15:0] p2_wr_data,
  input  logic p2_rd_avail,
  input  logic [15:0] p2_rd_data,
  output logic p2_rd_pop,

  output logic p3_wr_valid,
  output logic [15:0] p3_wr_data,
  input  logic p3_rd_avail,
  input  logic [15:0] p3_rd_data,
  output logic p3_rd_pop,

  output logic r2_wr_valid,
  output logic [15:0] r2_wr_data,
  input  logic r2_replay_rd_avail,
  input  logic [15:0] r2_replay_rd_data,
  output logic r2_replay_rd_pop,
  output logic [9:0] r2_replay_rd_start,
  input  logic r2_next_rd_avail,
  input  logic [15:0] r2_next_rd_data,
  output logic r2_next_rd_pop,

  output logic r3_wr_valid,
  output logic [15:0] r3_wr_data,
  input  logic r3_replay_rd_avail,
  input  logic [15:0] r3_replay_rd_data,
  output logic r3_replay_rd_pop,
  output logic [9:0] r3_replay_rd_start,
  input  logic r3_next_rd_avail,
  input  logic [15:0] r3_next_rd_data,
  output logic r3_next_rd_pop,

  output logic wi2_wr_valid,
  output logic [7:0] wi2_wr_data,
  input  logic wi2_rd_avail,
  input  logic [7:0] wi2_rd_data,
  output logic wi2_rd_pop,

  output logic wi3_wr_valid,
  output logic [7:0] wi3_wr_data,
  input  logic wi3_rd_avail,
  input  logic [7:0] wi3_rd_data,
  output logic wi3_rd_pop,

  input  logic x2_rd_avail,
  input  logic [7:0] x2_rd_data,
  output logic x2_rd_pop,
  output logic x2_rd_skip,
  input  logic x3_rd_avail,
  input  logic [15:0] x3_rd_data,
  output logic x3_rd_pop,
  output logic x3_rd_skip,

  output logic ll1_valid,
  output tok_t ll1_tok
);

  // updates and predicts of a level reach the shared horizontal step 2 modulo 4 ticks apart
  localparam int GAP_PAD = (6 - (LIFT_LAT + WT_LAT) % 4) % 4;

  // strobe to first LL1 (level 2) or LL2 (level 3) sample, in ticks
  localparam int ALIGN = BAND_LAT > WT_LAT ? BAND_LAT : WT_LAT;
  localparam int INV2_DELAY = 3 + ALIGN + 4 * LIFT_LAT + 3 * WT_LAT + 4 + GAP_PAD;
  localparam int INV3_DELAY = 3 + ALIGN + 4 * LIFT_LAT + 3 * WT_LAT + 8 + GAP_PAD;

  logic gclk;

  eaw_clock_gate u_clock_gate (
    .clk(core_clk),
    .en(adv || rst),
    .test_en(test_mode),
    .gclk(gclk)
  );

  // active band settings, index 0 for level 2 and 1 for level 3
  logic [9:0] gain_hl [2];
  logic [9:0] gain_lh [2];
  logic [9:0] gain_hh [2];
  logic [15:0] thr_hl [2];
  logic [15:0] thr_lh [2];
  logic [15:0] thr_hh [2];

  logic band_clk;

  eaw_clock_gate u_band_gate (
    .clk(core_clk),
    .en(cfg_load || rst),
    .test_en(test_mode),
    .gclk(band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        gain_hl[k] <= '0;
        gain_lh[k] <= '0;
        gain_hh[k] <= '0;
        thr_hl[k] <= '0;
        thr_lh[k] <= '0;
        thr_hh[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        gain_hl[k] <= shadow_gain[10*(BAND_HL2 + 3*k) +: 10];
        gain_lh[k] <= shadow_gain[10*(BAND_LH2 + 3*k) +: 10];
        gain_hh[k] <= shadow_gain[10*(BAND_HH2 + 3*k) +: 10];
        thr_hl[k] <= shadow_thr[16*(BAND_HL2 + 3*k) +: 16];
        thr_lh[k] <= shadow_thr[16*(BAND_LH2 + 3*k) +: 16];
        thr_hh[k] <= shadow_thr[16*(BAND_HH2 + 3*k) +: 16];
      end
    end
  end

  // level-3 bands from the forward unit, each queue in H order
  logic approx3_pop;
  logic [15:0] approx3_head;
  logic approx3_empty;
  logic detail3_pop;
  logic [15:0] detail3_head;
  logic detail3_empty;

  eaw_inv_queue #(
    .WIDTH(16),
    .DEPTH(APPROX3_QUEUE_DEPTH)
  ) u_approx3_queue (
    .clk(gclk),
    .rst(rst),
    .clear(stripe_start),
    .push(ll3_valid || hl3_valid),
    .push_data(hl3_valid ? hl3_tok.data : ll3_tok.data),
    .pop(approx3_pop),
    .head(approx3_head),
    .empty(approx3_empty)
  );

  eaw_inv_queue #(
    .WIDTH(16),
    .DEPTH(DETAIL3_QUEUE_DEPTH)
  ) u_detail3_queue (
    .clk(gclk),
    .rst(rst),
    .clear(stripe_start),
    .push(lh3_valid || hh3_valid),
    .push_data(hh3_valid ? hh3_tok.data : lh3_tok.data),
    .pop(detail3_pop),
    .head(detail3_head),
    .empty(detail3_empty)
  );

  // rebuilt LL2 from level 3 to level 2
  logic ll2_valid;
  logic [15:0] ll2_data;
  logic ll2_pop;
  logic [15:0] ll2_head;
  logic ll2_empty;

  eaw_inv_queue #(
    .WIDTH(16),
    .DEPTH(LL2_QUEUE_DEPTH)
  ) u_ll2_queue (
    .clk(gclk),
    .rst(rst),
    .clear(stripe_start),
    .push(ll2_valid),
    .push_data(ll2_data),
    .pop(ll2_pop),
    .head(ll2_head),
    .empty(ll2_empty)
  );

  // jobs, level 2 columns in ticks with tick_phase 0 or 2, level 3 with 1
  logic slot_valid [2];
  logic slot_fin [2];
  logic slot_col_h [2];
  logic slot_i0 [2];
  logic slot_row0 [2];
  logic slot_pair [2];
  logic slot_last [2];
  logic slot_replay [2];
  logic slot_first [2];
  logic slot_keep [2];

  eaw_inv_job #(
    .LEVEL(2),
    .RATE(2)
  ) u_job2 (
    .clk(gclk),
    .rst(rst),
    .stripe_start(stripe_start),
    .act_width(act_width),
    .act_height(act_height),
    .job(inv2_job),
    .job_row(inv2_row),
    .slot_valid(slot_valid[0]),
    .slot_fin(slot_fin[0]),
    .slot_col_h(slot_col_h[0]),
    .slot_i0(slot_i0[0]),
    .slot_row0(slot_row0[0]),
    .slot_pair(slot_pair[0]),
    .slot_last(slot_last[0]),
    .slot_replay(slot_replay[0]),
    .slot_first(slot_first[0]),
    .slot_keep(slot_keep[0])
  );

  eaw_inv_job #(
    .LEVEL(3),
    .RATE(4)
  ) u_job3 (
    .clk(gclk),
    .rst(rst),
    .stripe_start(stripe_start),
    .act_width(act_width),
    .act_height(act_height),
    .job(inv3_job),
    .job_row(inv3_row),
    .slot_valid(slot_valid[1]),
    .slot_fin(slot_fin[1]),
    .slot_col_h(slot_col_h[1]),
    .slot_i0(slot_i0[1]),
    .slot_row0(slot_row0[1]),
    .slot_pair(slot_pair[1]),
    .slot_last(slot_last[1]),
    .slot_replay(slot_replay[1]),
    .slot_first(slot_first[1]),
    .slot_keep(slot_keep[1])
  );

  // column entry
  logic level;
  logic col_h;
  logic row0;
  logic pair;
  logic last;
  logic replay;
  logic first;
  logic keep;
  logic use_approx;
  logic use_detail;
  logic use_previous;
  logic [15:0] approx;
  logic [15:0] detail;

  assign level = slot_valid[1] || slot_fin[1];
  assign col_h = slot_col_h[level];
  assign row0 = slot_row0[level];
  assign pair = slot_pair[level];
  assign last = slot_last[level];
  assign replay = slot_replay[level];
  assign first = slot_first[level];
  assign keep = slot_keep[level];

  assign use_approx = slot_valid[level] && (row0 || pair);
  assign use_detail = slot_valid[level] && (pair || last);
  assign use_previous = slot_valid[level] && pair && !first;

  assign ll2_pop = !level && use_approx && !col_h;
  assign hl2_rd_pop = !level && use_approx && col_h;
  assign lh2_rd_pop = !level && use_detail && !col_h;
  assign hh2_rd_pop = !level && use_detail && col_h;
  assign p2_rd_pop = !level && use_previous;
  assign z3_rd_pop = level && use_approx && row0;
  assign approx3_pop = level && use_approx && pair;
  assign detail3_pop = level && use_detail;
  assign p3_rd_pop = level && use_previous;

  always_comb begin
    if (!use_approx) begin
      approx = '0;
    end else if (level) begin
      approx = row0 ? z3_rd_data : approx3_head;
    end else begin
      approx = col_h ? hl2_rd_data : ll2_head;
    end
    if (!use_detail) begin
      detail = '0;
    end else if (level) begin
      detail = detail3_head;
    end else begin
      detail = col_h ? hh2_rd_data : lh2_rd_data;
    end
  end

  assign p2_wr_valid = !level && slot_valid[0] && pair && keep;
  assign p2_wr_data = detail;
  assign p3_wr_valid = level && slot_valid[1] && pair && keep;
  assign p3_wr_data = detail;

  // rebuilt even rows and predict weights, routed by level
  logic row_next_pop;
  logic row_replay_pop;
  logic row_level;
  logic [15:0] row_data;
  logic row_push;
  logic row_push_level;
  logic [15:0] row_push_data;
  logic weight_pop;
  logic weight_level;
  logic [7:0] weight_data;
  logic weight_push;
  logic weight_push_level;
  logic [7:0] weight_push_data;

  assign r2_next_rd_pop = !row_level && row_next_pop;
  assign r2_replay_rd_pop = !row_level && row_replay_pop;
  assign r3_next_rd_pop = row_level && row_next_pop;
  assign r3_replay_rd_pop = row_level && row_replay_pop;
  assign r2_replay_rd_start = act_width >> 1;
  assign r3_replay_rd_start = act_width >> 2;

  always_comb begin
    if (row_level) begin
      row_data = row_replay_pop ? r3_replay_rd_data : r3_next_rd_data;
    end else begin
      row_data = row_replay_pop ? r2_replay_rd_data : r2_next_rd_data;
    end
  end

  assign r2_wr_valid = !row_push_level && row_push;
  assign r2_wr_data = row_push_data;
  assign r3_wr_valid = row_push_level && row_push;
  assign r3_wr_data = row_push_data;

  assign wi2_rd_pop = !weight_level && weight_pop;
  assign wi3_rd_pop = weight_level && weight_pop;
  assign weight_data = weight_level ? wi3_rd_data : wi2_rd_data;
  assign wi2_wr_valid = !weight_push_level && weight_push;
  assign wi2_wr_data = weight_push_data;
  assign wi3_wr_valid = weight_push_level && weight_push;
  assign wi3_wr_data = weight_push_data;

  logic out_valid [2];
  logic [15:0] out_data [2];

  // forward detail indices, two a sample at level 2 and four at level 3.
  // Each row's indices begin a macro word of their own (eaw_fwd_l23), and
  // the next row can follow in the next tick, so the pop of a row's last
  // sample drops the pad samples after it.
  logic       index_pop;
  logic       index_pop_level;
  logic [3:0] index_data [2];
  logic       index2_lane;
  logic [1:0] index3_lane;
  logic [7:0] index2_col;
  logic [7:0] index3_col;
  logic [7:0] last2_detail;
  logic [7:0] last3_detail;
  logic       index_row_end;

  always_ff @(posedge core_clk) begin
    last2_detail <= 8'((act_width >> 2) - 10'd1);
    last3_detail <= 8'((act_width >> 3) - 10'd1);
  end

  assign index_data[0] = x2_rd_data[4*index2_lane +: 4];
  assign index_data[1] = x3_rd_data[4*index3_lane +: 4];
  assign index_row_end = index_pop_level ? index3_col == last3_detail : index2_col == last2_detail;
  assign x2_rd_pop = index_pop && !index_pop_level && index2_lane;
  assign x3_rd_pop = index_pop && index_pop_level && index3_lane == 2'd3;
  assign x2_rd_skip = index_row_end;
  assign x3_rd_skip = index_row_end;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      index2_lane <= 1'b0;
      index3_lane <= '0;
      index2_col <= '0;
      index3_col <= '0;
    end else if (index_pop) begin
      if (index_pop_level) begin
        index3_lane <= index3_lane + 2'd1;
        index3_col <= index_row_end ? '0 : index3_col + 8'd1;
      end else begin
        index2_lane <= !index2_lane;
        index2_col <= index_row_end ? '0 : index2_col + 8'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (!rst && adv) begin
      assert (!index_pop || (index_pop_level ? x3_rd_avail : x2_rd_avail))
        else $error("eaw_inv_l23: level %0d detail index taken before the forward wrote it", index_pop_level + 2);
      assert (!(index_pop && index_row_end) || (index_pop_level ? index3_lane == 2'd3 : index2_lane))
        else $error("eaw_inv_l23: a level %0d row ends inside a store sample", index_pop_level + 2);
    end
  end
`endif

  // L columns pass the band unit at unity gain and zero threshold, which
  // leaves every word unchanged
  eaw_inv_datapath #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH),
    .LEVELS(2),
    .RATE_SHIFT(1),
    .GAP_PAD(GAP_PAD)
  ) u_datapath (
    .clk(core_clk),
    .gclk(gclk),
    .rst(rst),
    .stripe_start(stripe_start),
    .weight_table(weight_table),
    .weight_shift(weight_shift),
    .entry_valid(slot_valid[level]),
    .entry_fin(slot_fin[level]),
    .entry_level(level),
    .entry_col_h(col_h),
    .entry_i0(slot_i0[level]),
    .entry_row0(row0),
    .entry_pair(pair),
    .entry_last(last),
    .entry_replay(replay),
    .entry_first(first),
    .entry_keep(keep),
    .entry_approx(approx),
    .entry_detail(detail),
    .entry_previous_detail(!use_previous ? detail : level ? p3_rd_data : p2_rd_data),
    .entry_approx_gain(col_h ? gain_hl[level] : 10'd128),
    .entry_approx_thr(col_h ? thr_hl[level] : 16'd0),
    .entry_detail_gain(col_h ? gain_hh[level] : gain_lh[level]),
    .entry_detail_thr(col_h ? thr_hh[level] : thr_lh[level]),
    .row_next_pop(row_next_pop),
    .row_replay_pop(row_replay_pop),
    .row_pop_level(row_level),
    .row_data(row_data),
    .row_push(row_push),
    .row_push_level(row_push_level),
    .row_push_data(row_push_data),
    .weight_pop(weight_pop),
    .weight_pop_level(weight_level),
    .weight_data(weight_data),
    .weight_push(weight_push),
    .weight_push_level(weight_push_level),
    .weight_push_data(weight_push_data),
    .index_pop(index_pop),
    .index_pop_level(index_pop_level),
    .index_data(index_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  assign ll2_valid = out_valid[1];
  assign ll2_data = out_data[1];

  // LL1 token stream
  logic [COL_BITS-1:0] ll1_column;
  logic [ROW_BITS-1:0] ll1_row;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      ll1_column <= '0;
      ll1_row <= '0;
    end else if (out_valid[0]) begin
      if (10'(ll1_column) == (act_width >> 1) - 10'd1) begin
        ll1_column <= '0;
        ll1_row <= ll1_row + 1'b1;
      end else begin
        ll1_column <= ll1_column + 1'b1;
      end
    end
  end

  assign ll1_valid = out_valid[0];
  assign ll1_tok = '{virt: 1'b0, row: ll1_row, col: ll1_column, data: out_data[0]};

  // schedule checks
  always_ff @(posedge gclk) begin
    if (!rst && !stripe_start) begin
      assert (!inv3_job || tick_phase == 2'd0)
        else $error("level-3 job strobe outside tick_phase 0");
      assert (!inv2_job || tick_phase[0])
        else $error("level-2 job strobe in an even tick_phase");
      assert (!(slot_valid[0] || slot_fin[0]) || !(slot_valid[1] || slot_fin[1]))
        else $error("level-2 and level-3 columns in one tick");
      assert (!(ll3_valid && hl3_valid))
        else $error("LL3 and HL3 tokens in one tick");
      assert (!(lh3_valid && hh3_valid))
        else $error("LH3 and HH3 tokens in one tick");
      assert (!z3_rd_pop || z3_rd_avail)
        else $error("Z3 read before it was written");
      assert (!hl2_rd_pop || hl2_rd_avail)
        else $error("HL2 read before it was written");
      assert (!lh2_rd_pop || lh2_rd_avail)
        else $error("LH2 read before it was written");
      assert (!hh2_rd_pop || hh2_rd_avail)
        else $error("HH2 read before it was written");
      assert (!p2_rd_pop || p2_rd_avail)
        else $error("P2 read before it was written");
      assert (!p3_rd_pop || p3_rd_avail)
        else $error("P3 read before it was written");
      assert (!r2_next_rd_pop || r2_next_rd_avail)
        else $error("R2 next-pair read before it was written");
      assert (!r2_replay_rd_pop || r2_replay_rd_avail)
        else $error("R2 replay read before it was written");
      assert (!r3_next_rd_pop || r3_next_rd_avail)
        else $error("R3 next-pair read before it was written");
      assert (!r3_replay_rd_pop || r3_replay_rd_avail)
        else $error("R3 replay read before it was written");
      assert (!wi2_rd_pop || wi2_rd_avail)
        else $error("WI2 read before it was written");
      assert (!wi3_rd_pop || wi3_rd_avail)
        else $error("WI3 read before it was written");
    end
  end

  // level-3 tokens arrive in H order, approximations of rows 1 on, details of rows 0 on
  logic [COL_BITS:0] approx3_column;
  logic [ROW_BITS-1:0] approx3_row;
  logic [COL_BITS:0] detail3_column;
  logic [ROW_BITS-1:0] detail3_row;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      approx3_column <= '0;
      approx3_row <= ROW_BITS'(1);
      detail3_column <= '0;
      detail3_row <= '0;
    end else begin
      if (ll3_valid || hl3_valid) begin
        if (10'(approx3_column) == (act_width >> 2) - 10'd1) begin
          approx3_column <= '0;
          approx3_row <= approx3_row + 1'b1;
        end else begin
          approx3_column <= approx3_column + 1'b1;
        end
      end
      if (lh3_valid || hh3_valid) begin
        if (10'(detail3_column) == (act_width >> 2) - 10'd1) begin
          detail3_column <= '0;
          detail3_row <= detail3_row + 1'b1;
        end else begin
          detail3_column <= detail3_column + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && !stripe_start) begin
      if (ll3_valid || hl3_valid) begin
        assert (hl3_valid == approx3_column[0])
          else $error("LL3 and HL3 tokens out of H order");
        assert ((hl3_valid ? hl3_tok.col : ll3_tok.col) == approx3_column[COL_BITS:1])
          else $error("level-3 approximation token column out of order");
        assert ((hl3_valid ? hl3_tok.row : ll3_tok.row) == approx3_row)
          else $error("level-3 approximation token row out of order");
      end
      if (lh3_valid || hh3_valid) begin
        assert (hh3_valid == detail3_column[0])
          else $error("LH3 and HH3 tokens out of H order");
        assert ((hh3_valid ? hh3_tok.col : lh3_tok.col) == detail3_column[COL_BITS:1])
          else $error("level-3 detail token column out of order");
        assert ((hh3_valid ? hh3_tok.row : lh3_tok.row) == detail3_row)
          else $error("level-3 detail token row out of order");
      end
    end
  end

endmodule
