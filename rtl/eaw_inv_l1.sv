module eaw_inv_l1
  import eaw_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 32,
  parameter int LL1_QUEUE_DEPTH = 2
) (
  input  logic core_clk,
  input  logic rst,
  input  logic adv,
  input  logic stripe_start,
  input  logic test_mode,

  input  logic cfg_load,
  input  logic [89:0] shadow_gain,
  input  logic [143:0] shadow_thr,
  input  logic [3:0] weight_shift,
  input  logic [8*WEIGHT_DEPTH-1:0] weight_table,
  input  logic [9:0] act_width,
  input  logic [ROW_BITS-1:0] act_height,

  input  logic inv1_job,
  input  logic [ROW_BITS-1:0] inv1_row,

  input  logic ll1_valid,
  input  tok_t ll1_tok,

  input  logic hl1_rd_avail,
  input  logic [15:0] hl1_rd_data,
  output logic hl1_rd_pop,

  input  logic hh1_rd_avail,
  input  logic [15:0] hh1_rd_data,
  output logic hh1_rd_pop,

  input  logic lh1_rd_avail,
  input  logic [15:0] lh1_rd_data,
  output logic lh1_rd_pop,

  output logic p1_wr_valid,
  output logic [15:0] p1_wr_data,
  input  logic p1_rd_avail,
  input  logic [15:0] p1_rd_data,
  output logic p1_rd_pop,

  output logic r1_wr_valid,
  output logic [15:0] r1_wr_data,
  input  logic r1_replay_rd_avail,
  input  logic [15:0] r1_replay_rd_data,
  output logic r1_replay_rd_pop,
  output logic [9:0] r1_replay_rd_start,
  input  logic r1_next_rd_avail,
  input  logic [15:0] r1_next_rd_data,
  output logic r1_next_rd_pop,

  output logic wi1_wr_valid,
  output logic [7:0] wi1_wr_data,
  input  logic wi1_rd_avail,
  input  logic [7:0] wi1_rd_data,
  output logic wi1_rd_pop,

  input  logic x1a_rd_avail,
  input  logic [15:0] x1a_rd_data,
  output logic x1a_rd_pop,
  input  logic x1b_rd_avail,
  input  logic [15:0] x1b_rd_data,
  output logic x1b_rd_pop,

  output logic out_valid,
  output logic [15:0] out_data
);

  // updates and predicts reach the shared horizontal step an odd number of ticks apart
  localparam int GAP_PAD = (LIFT_LAT + WT_LAT) % 2 == 0 ? 1 : 0;

  // strobe to first output sample, in ticks
  localparam int ALIGN = BAND_LAT > WT_LAT ? BAND_LAT : WT_LAT;
  localparam int INV1_DELAY = 3 + ALIGN + 4 * LIFT_LAT + 3 * WT_LAT + 2 + GAP_PAD;

  logic gclk;

  eaw_clock_gate u_clock_gate (
    .clk(core_clk),
    .en(adv || rst),
    .test_en(test_mode),
    .gclk(gclk)
  );

  // active band settings
  logic [9:0] gain_hl;
  logic [9:0] gain_lh;
  logic [9:0] gain_hh;
  logic [15:0] thr_hl;
  logic [15:0] thr_lh;
  logic [15:0] thr_hh;

  logic band_clk;

  eaw_clock_gate u_band_gate (
    .clk(core_clk),
    .en(cfg_load || rst),
    .test_en(test_mode),
    .gclk(band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (rst) begin
      gain_hl <= '0;
      gain_lh <= '0;
      gain_hh <= '0;
      thr_hl <= '0;
      thr_lh <= '0;
      thr_hh <= '0;
    end else begin
      gain_hl <= shadow_gain[10*BAND_HL1 +: 10];
      gain_lh <= shadow_gain[10*BAND_LH1 +: 10];
      gain_hh <= shadow_gain[10*BAND_HH1 +: 10];
      thr_hl <= shadow_thr[16*BAND_HL1 +: 16];
      thr_lh <= shadow_thr[16*BAND_LH1 +: 16];
      thr_hh <= shadow_thr[16*BAND_HH1 +: 16];
    end
  end

  // rebuilt LL1 from the level-2 inverse
  logic ll1_pop;
  logic [15:0] ll1_head;
  logic ll1_empty;

  eaw_inv_queue #(
    .WIDTH(16),
    .DEPTH(LL1_QUEUE_DEPTH)
  ) u_ll1_queue (
    .clk(gclk),
    .rst(rst),
    .clear(stripe_start),
    .push(ll1_valid),
    .push_data(ll1_tok.data),
    .pop(ll1_pop),
    .head(ll1_head),
    .empty(ll1_empty)
  );

  // jobs
  logic slot_valid;
  logic slot_fin;
  logic slot_col_h;
  logic slot_i0;
  logic slot_row0;
  logic slot_pair;
  logic slot_last;
  logic slot_replay;
  logic slot_first;
  logic slot_keep;

  eaw_inv_job #(
    .LEVEL(1),
    .RATE(1)
  ) u_job (
    .clk(gclk),
    .rst(rst),
    .stripe_start(stripe_start),
    .act_width(act_width),
    .act_height(act_height),
    .job(inv1_job),
    .job_row(inv1_row),
    .slot_valid(slot_valid),
    .slot_fin(slot_fin),
    .slot_col_h(slot_col_h),
    .slot_i0(slot_i0),
    .slot_row0(slot_row0),
    .slot_pair(slot_pair),
    .slot_last(slot_last),
    .slot_replay(slot_replay),
    .slot_first(slot_first),
    .slot_keep(slot_keep)
  );

  // column entry
  logic use_approx;
  logic use_detail;
  logic use_previous;
  logic [15:0] detail;

  assign use_approx = slot_valid && (slot_row0 || slot_pair);
  assign use_detail = slot_valid && (slot_pair || slot_last);
  assign use_previous = slot_valid && slot_pair && !slot_first;

  assign ll1_pop = use_approx && !slot_col_h;
  assign hl1_rd_pop = use_approx && slot_col_h;
  assign lh1_rd_pop = use_detail && !slot_col_h;
  assign hh1_rd_pop = use_detail && slot_col_h;
  assign p1_rd_pop = use_previous;

  assign detail = !use_detail ? '0 : slot_col_h ? hh1_rd_data : lh1_rd_data;

  assign p1_wr_valid = slot_valid && slot_pair && slot_keep;
  assign p1_wr_data = detail;

  // the replay reader starts one row in, past e[0]
  assign r1_replay_rd_start = act_width;

  logic out_valid_level [1];
  logic [15:0] out_data_level [1];

  // forward detail indices, four a sample, 64 words from x1a and then 56
  // from x1b in turn
  localparam int X1A_SAMPLES = 256;
  localparam int X1_SAMPLES = 480;

  logic       index_pop;
  logic [3:0] index_data [1];
  logic [1:0] index_lane;
  logic [8:0] index_sample;
  logic       index_from_a;

  assign index_from_a = index_sample < 9'(X1A_SAMPLES);
  assign index_data[0] = index_from_a ? x1a_rd_data[4*index_lane +: 4] : x1b_rd_data[4*index_lane +: 4];
  assign x1a_rd_pop = index_pop && index_lane == 2'd3 && index_from_a;
  assign x1b_rd_pop = index_pop && index_lane == 2'd3 && !index_from_a;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      index_lane <= '0;
      index_sample <= '0;
    end else if (index_pop) begin
      index_lane <= index_lane + 2'd1;
      if (index_lane == 2'd3) begin
        index_sample <= index_sample == 9'(X1_SAMPLES - 1) ? '0 : index_sample + 9'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (!rst && adv) begin
      assert (!index_pop || (index_from_a ? x1a_rd_avail : x1b_rd_avail))
        else $error("eaw_inv_l1: detail index taken before the forward wrote it");
    end
  end
`endif

  // L columns pass the band unit at unity gain and zero threshold, which
  // leaves every word unchanged
  eaw_inv_datapath #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH),
    .LEVELS(1),
    .RATE_SHIFT(0),
    .GAP_PAD(GAP_PAD)
  ) u_datapath (
    .clk(core_clk),
    .gclk(gclk),
    .rst(rst),
    .stripe_start(stripe_start),
    .weight_table(weight_table),
    .weight_shift(weight_shift),
    .entry_valid(slot_valid),
    .entry_fin(slot_fin),
    .entry_level(1'b0),
    .entry_col_h(slot_col_h),
    .entry_i0(slot_i0),
    .entry_row0(slot_row0),
    .entry_pair(slot_pair),
    .entry_last(slot_last),
    .entry_replay(slot_replay),
    .entry_first(slot_first),
    .entry_keep(slot_keep),
    .entry_approx(!use_approx ? '0 : slot_col_h ? hl1_rd_data : ll1_head),
    .entry_detail(detail),
    .entry_previous_detail(use_previous ? p1_rd_data : detail),
    .entry_approx_gain(slot_col_h ? gain_hl : 10'd128),
    .entry_approx_thr(slot_col_h ? thr_hl : 16'd0),
    .entry_detail_gain(slot_col_h ? gain_hh : gain_lh),
    .entry_detail_thr(slot_col_h ? thr_hh : thr_lh),
    .row_next_pop(r1_next_rd_pop),
    .row_replay_pop(r1_replay_rd_pop),
    .row_pop_level(),
    .row_data(r1_replay_rd_pop ? r1_replay_rd_data : r1_next_rd_data),
    .row_push(r1_wr_valid),
    .row_push_level(),
    .row_push_data(r1_wr_data),
    .weight_pop(wi1_rd_pop),
    .weight_pop_level(),
    .weight_data(wi1_rd_data),
    .weight_push(wi1_wr_valid),
    .weight_push_level(),
    .weight_push_data(wi1_wr_data),
    .index_pop(index_pop),
    .index_pop_level(),
    .index_data(index_data),
    .out_valid(out_valid_level),
    .out_data(out_data_level)
  );

  assign out_valid = out_valid_level[0];
  assign out_data = out_data_level[0];

  // a needed sample that has not arrived is a schedule error, never a wait
  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!hl1_rd_pop || hl1_rd_avail)
        else $error("HL1 read before it was written");
      assert (!hh1_rd_pop || hh1_rd_avail)
        else $error("HH1 read before it was written");
      assert (!lh1_rd_pop || lh1_rd_avail)
        else $error("LH1 read before it was written");
      assert (!p1_rd_pop || p1_rd_avail)
        else $error("P1 read before it was written");
      assert (!r1_next_rd_pop || r1_next_rd_avail)
        else $error("R1 next-pair read before it was written");
      assert (!r1_replay_rd_pop || r1_replay_rd_avail)
        else $error("R1 replay read before it was written");
      assert (!wi1_rd_pop || wi1_rd_avail)
        else $error("WI1 read before it was written");
    end
  end

  // LL1 arrives in raster order of its rows
  logic [COL_BITS-1:0] ll1_column;
  logic [ROW_BITS-1:0] ll1_row;

  always_ff @(posedge gclk) begin
    if (rst || stripe_start) begin
      ll1_column <= '0;
      ll1_row <= '0;
    end else if (ll1_valid) begin
      if (10'(ll1_column) == (act_width >> 1) - 10'd1) begin
        ll1_column <= '0;
        ll1_row <= ll1_row + 1'b1;
      end else begin
        ll1_column <= ll1_column + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && !stripe_start && ll1_valid) begin
      assert (!ll1_tok.virt && ll1_tok.col == ll1_column && ll1_tok.row == ll1_row)
        else $error("LL1 token out of order");
    end
  end

endmodule
