module tb_inv;
  import eaw_pkg::*;

  localparam int DEPTH = 16;
  localparam int MAX_W = 512;
  localparam int MAX_H = 24;
  localparam longint C0 = 400;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  // run settings
  string folder;
  int stall;
  int lead_a;
  int lead_d;
  int slack2;
  int slack3;
  int reset_mid;
  int stripes;
  int errors = 0;
  int sample_errors = 0;

  // stripe contents
  int width;
  int height;
  logic [15:0] cfg_word [5 + 18 + 3 * DEPTH];
  logic [15:0] info [1];
  logic [15:0] band_hl1 [MAX_H/2 * MAX_W/2];
  logic [15:0] band_lh1 [MAX_H/2 * MAX_W/2];
  logic [15:0] band_hh1 [MAX_H/2 * MAX_W/2];
  logic [15:0] band_hl2 [MAX_H/4 * MAX_W/4];
  logic [15:0] band_lh2 [MAX_H/4 * MAX_W/4];
  logic [15:0] band_hh2 [MAX_H/4 * MAX_W/4];
  logic [15:0] band_ll3 [MAX_H/8 * MAX_W/8];
  logic [15:0] band_hl3 [MAX_H/8 * MAX_W/8];
  logic [15:0] band_lh3 [MAX_H/8 * MAX_W/8];
  logic [15:0] band_hh3 [MAX_H/8 * MAX_W/8];
  logic [15:0] expect_ll2 [MAX_H/4 * MAX_W/4];
  logic [15:0] expect_ll1 [MAX_H/2 * MAX_W/2];
  logic [15:0] expect_out [MAX_H * MAX_W];

  // core controls
  logic rst = 1'b1;
  logic adv = 1'b0;
  logic running = 1'b0;
  logic stripe_start;
  logic cfg_load = 1'b0;
  logic [89:0] shadow_gain = '0;
  logic [143:0] shadow_thr = '0;
  logic [11:0] shadow_shift = '0;
  logic [8*DEPTH-1:0] shadow_table [3];
  logic [9:0] act_width = '0;
  logic [ROW_BITS-1:0] act_height = '0;
  longint tick;
  logic [1:0] tick_phase;

  assign stripe_start = running && tick == 0;
  assign tick_phase = tick[1:0];

  // active tables, held by the top
  logic [8*DEPTH-1:0] active_table [3];
  logic [11:0] active_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_table <= '{default: '0};
      active_shift <= '0;
    end else if (cfg_load) begin
      active_table <= shadow_table;
      active_shift <= shadow_shift;
    end
  end

  // schedule
  longint delay1;
  longint delay2;
  longint delay3;

  function automatic longint line_start(int o);
    return longint'(o + 7) * width + C0;
  endfunction

  function automatic int job_line(longint t, longint delay);
    longint v = t + delay - C0;
    if (v < 0 || v % width != 0) begin
      return -1;
    end
    v = v / width - 7;
    return v < height ? int'(v) : -1;
  endfunction

  function automatic int row2_of_line(int o);
    if (o == 0) return 0;
    if (o % 2 == 1 && (o + 1) / 2 < height / 2) return (o + 1) / 2;
    return -1;
  endfunction

  function automatic int row3_of_line(int o);
    if (o == 0) return 0;
    if (o % 4 == 1 && (o + 3) / 4 < height / 4) return (o + 3) / 4;
    return -1;
  endfunction

  logic inv1_job;
  logic [ROW_BITS-1:0] inv1_row;
  logic inv2_job;
  logic [ROW_BITS-1:0] inv2_row;
  logic inv3_job;
  logic [ROW_BITS-1:0] inv3_row;

  always_comb begin
    int o;
    inv1_job = 1'b0;
    inv1_row = '0;
    inv2_job = 1'b0;
    inv2_row = '0;
    inv3_job = 1'b0;
    inv3_row = '0;
    if (running) begin
      o = job_line(tick, delay1);
      if (o >= 0) begin
        inv1_job = 1'b1;
        inv1_row = ROW_BITS'(o);
      end
      o = job_line(tick, delay2);
      if (o >= 0 && row2_of_line(o) >= 0) begin
        inv2_job = 1'b1;
        inv2_row = ROW_BITS'(row2_of_line(o));
      end
      o = job_line(tick, delay3);
      if (o >= 0 && row3_of_line(o) >= 0) begin
        inv3_job = 1'b1;
        inv3_row = ROW_BITS'(row3_of_line(o));
      end
    end
  end

  // level-3 tokens, lead ticks ahead of the column that takes them
  tok_t ll3_tok;
  tok_t hl3_tok;
  tok_t lh3_tok;
  tok_t hh3_tok;
  logic ll3_valid;
  logic hl3_valid;
  logic lh3_valid;
  logic hh3_valid;

  function automatic int token_column(longint t, int lead, output int q3);
    longint v = t + lead - 1 + delay3 - C0;
    int o;
    q3 = -1;
    if (v < 0 || v % width % 4 != 0) return -1;
    o = int'(v / width) - 7;
    if (o < 0 || o >= height) return -1;
    q3 = row3_of_line(o);
    if (q3 < 1 || q3 % 2 == 0) return -1;
    return int'(v % width / 4);
  endfunction

  always_comb begin
    int j;
    int q3;
    int m;
    int columns;
    ll3_valid = 1'b0;
    hl3_valid = 1'b0;
    lh3_valid = 1'b0;
    hh3_valid = 1'b0;
    ll3_tok = '0;
    hl3_tok = '0;
    lh3_tok = '0;
    hh3_tok = '0;
    columns = width / 8;
    if (running) begin
      j = token_column(tick, lead_a, q3);
      m = (q3 + 1) / 2;
      if (j >= 0 && q3 < height / 4 - 1) begin
        if (j % 2 == 0) begin
          ll3_valid = 1'b1;
          ll3_tok = '{virt: 1'b0, row: ROW_BITS'(m), col: COL_BITS'(j / 2), data: band_ll3[m * columns + j / 2]};
        end else begin
          hl3_valid = 1'b1;
          hl3_tok = '{virt: 1'b0, row: ROW_BITS'(m), col: COL_BITS'(j / 2), data: band_hl3[m * columns + j / 2]};
        end
      end
      j = token_column(tick, lead_d, q3);
      m = (q3 + 1) / 2;
      if (j >= 0) begin
        if (j % 2 == 0) begin
          lh3_valid = 1'b1;
          lh3_tok = '{virt: 1'b0, row: ROW_BITS'(m - 1), col: COL_BITS'(j / 2), data: band_lh3[(m - 1) * columns + j / 2]};
        end else begin
          hh3_valid = 1'b1;
          hh3_tok = '{virt: 1'b0, row: ROW_BITS'(m - 1), col: COL_BITS'(j / 2), data: band_hh3[(m - 1) * columns + j / 2]};
        end
      end
    end
  end

  // stored bands, written long before the inverse reads them
  int hl1_taken;
  int lh1_taken;
  int hh1_taken;
  int hl2_taken;
  int lh2_taken;
  int hh2_taken;
  int z3_taken;
  logic hl1_rd_pop;
  logic lh1_rd_pop;
  logic hh1_rd_pop;
  logic hl2_rd_pop;
  logic lh2_rd_pop;
  logic hh2_rd_pop;
  logic z3_rd_pop;
  int band1_count;
  int band2_count;
  int band3_count;

  assign band1_count = height / 2 * width / 2;
  assign band2_count = height / 4 * width / 4;
  assign band3_count = width / 4;

  always_ff @(posedge clk) begin
    if (stripe_start && adv) begin
      hl1_taken <= 0;
      lh1_taken <= 0;
      hh1_taken <= 0;
      hl2_taken <= 0;
      lh2_taken <= 0;
      hh2_taken <= 0;
      z3_taken <= 0;
    end else if (adv) begin
      hl1_taken <= hl1_taken + int'(hl1_rd_pop);
      lh1_taken <= lh1_taken + int'(lh1_rd_pop);
      hh1_taken <= hh1_taken + int'(hh1_rd_pop);
      hl2_taken <= hl2_taken + int'(hl2_rd_pop);
      lh2_taken <= lh2_taken + int'(lh2_rd_pop);
      hh2_taken <= hh2_taken + int'(hh2_rd_pop);
      z3_taken <= z3_taken + int'(z3_rd_pop);
    end
  end

  // channels of the units
  logic p1_wr_valid;
  logic [15:0] p1_wr_data;
  logic p1_rd_avail [1];
  logic [15:0] p1_rd_data [1];
  logic p1_rd_pop [1];
  logic r1_wr_valid;
  logic [15:0] r1_wr_data;
  logic r1_rd_avail [2];
  logic [15:0] r1_rd_data [2];
  logic r1_rd_pop [2];
  logic [9:0] r1_rd_start [2];
  logic wi1_wr_valid;
  logic [7:0] wi1_wr_data;
  logic wi1_rd_avail [1];
  logic [7:0] wi1_rd_data [1];
  logic wi1_rd_pop [1];
  logic p2_wr_valid;
  logic [15:0] p2_wr_data;
  logic p2_rd_avail [1];
  logic [15:0] p2_rd_data [1];
  logic p2_rd_pop [1];
  logic r2_wr_valid;
  logic [15:0] r2_wr_data;
  logic r2_rd_avail [2];
  logic [15:0] r2_rd_data [2];
  logic r2_rd_pop [2];
  logic [9:0] r2_rd_start [2];
  logic wi2_wr_valid;
  logic [7:0] wi2_wr_data;
  logic wi2_rd_avail [1];
  logic [7:0] wi2_rd_data [1];
  logic wi2_rd_pop [1];
  logic p3_wr_valid;
  logic [15:0] p3_wr_data;
  logic p3_rd_avail [1];
  logic [15:0] p3_rd_data [1];
  logic p3_rd_pop [1];
  logic r3_wr_valid;
  logic [15:0] r3_wr_data;
  logic r3_rd_avail [2];
  logic [15:0] r3_rd_data [2];
  logic r3_rd_pop [2];
  logic [9:0] r3_rd_start [2];
  logic wi3_wr_valid;
  logic [7:0] wi3_wr_data;
  logic wi3_rd_avail [1];
  logic [7:0] wi3_rd_data [1];
  logic wi3_rd_pop [1];
  logic [9:0] start_zero [1];
  int channel_errors [9];
  int jit;

  assign start_zero[0] = '0;
  assign jit = width == MAX_W ? 1 : -1;

  tb_inv_channel #(.WIDTH(16), .SIZE(512), .READERS(1)) u_p1 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(jit),
    .wr_valid(p1_wr_valid), .wr_data(p1_wr_data), .rd_start(start_zero), .rd_pop(p1_rd_pop),
    .rd_avail(p1_rd_avail), .rd_data(p1_rd_data), .errors(channel_errors[0]));
  tb_inv_channel #(.WIDTH(16), .SIZE(512), .READERS(2)) u_r1 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(jit),
    .wr_valid(r1_wr_valid), .wr_data(r1_wr_data), .rd_start(r1_rd_start), .rd_pop(r1_rd_pop),
    .rd_avail(r1_rd_avail), .rd_data(r1_rd_data), .errors(channel_errors[1]));
  tb_inv_channel #(.WIDTH(8), .SIZE(512), .READERS(1)) u_wi1 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(jit),
    .wr_valid(wi1_wr_valid), .wr_data(wi1_wr_data), .rd_start(start_zero), .rd_pop(wi1_rd_pop),
    .rd_avail(wi1_rd_avail), .rd_data(wi1_rd_data), .errors(channel_errors[2]));
  tb_inv_channel #(.WIDTH(16), .SIZE(256), .READERS(1)) u_p2 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(-1),
    .wr_valid(p2_wr_valid), .wr_data(p2_wr_data), .rd_start(start_zero), .rd_pop(p2_rd_pop),
    .rd_avail(p2_rd_avail), .rd_data(p2_rd_data), .errors(channel_errors[3]));
  tb_inv_channel #(.WIDTH(16), .SIZE(256), .READERS(2)) u_r2 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(-1),
    .wr_valid(r2_wr_valid), .wr_data(r2_wr_data), .rd_start(r2_rd_start), .rd_pop(r2_rd_pop),
    .rd_avail(r2_rd_avail), .rd_data(r2_rd_data), .errors(channel_errors[4]));
  tb_inv_channel #(.WIDTH(8), .SIZE(256), .READERS(1)) u_wi2 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(-1),
    .wr_valid(wi2_wr_valid), .wr_data(wi2_wr_data), .rd_start(start_zero), .rd_pop(wi2_rd_pop),
    .rd_avail(wi2_rd_avail), .rd_data(wi2_rd_data), .errors(channel_errors[5]));
  tb_inv_channel #(.WIDTH(16), .SIZE(128), .READERS(1)) u_p3 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(-1),
    .wr_valid(p3_wr_valid), .wr_data(p3_wr_data), .rd_start(start_zero), .rd_pop(p3_rd_pop),
    .rd_avail(p3_rd_avail), .rd_data(p3_rd_data), .errors(channel_errors[6]));
  tb_inv_channel #(.WIDTH(16), .SIZE(128), .READERS(2)) u_r3 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(-1),
    .wr_valid(r3_wr_valid), .wr_data(r3_wr_data), .rd_start(r3_rd_start), .rd_pop(r3_rd_pop),
    .rd_avail(r3_rd_avail), .rd_data(r3_rd_data), .errors(channel_errors[7]));
  tb_inv_channel #(.WIDTH(8), .SIZE(128), .READERS(1)) u_wi3 (
    .clk(clk), .adv(adv), .clear(stripe_start), .tick(tick), .jit_limit(-1),
    .wr_valid(wi3_wr_valid), .wr_data(wi3_wr_data), .rd_start(start_zero), .rd_pop(wi3_rd_pop),
    .rd_avail(wi3_rd_avail), .rd_data(wi3_rd_data), .errors(channel_errors[8]));

  // units under test
  logic ll1_valid;
  tok_t ll1_tok;
  logic out_valid;
  logic [15:0] out_data;

  eaw_inv_l23 #(.WEIGHT_DEPTH(DEPTH)) dut23 (
    .core_clk(clk),
    .rst(rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .tick_phase(tick_phase),
    .test_mode(1'b0),
    .cfg_load(cfg_load),
    .shadow_gain(shadow_gain),
    .shadow_thr(shadow_thr),
    .weight_shift(active_shift[11:4]),
    .weight_table({active_table[2], active_table[1]}),
    .act_width(act_width),
    .act_height(act_height),
    .inv2_job(inv2_job),
    .inv2_row(inv2_row),
    .inv3_job(inv3_job),
    .inv3_row(inv3_row),
    .ll3_valid(ll3_valid),
    .ll3_tok(ll3_tok),
    .hl3_valid(hl3_valid),
    .hl3_tok(hl3_tok),
    .lh3_valid(lh3_valid),
    .lh3_tok(lh3_tok),
    .hh3_valid(hh3_valid),
    .hh3_tok(hh3_tok),
    .z3_rd_avail(z3_taken < band3_count),
    .z3_rd_data(z3_taken % 2 == 0 ? band_ll3[z3_taken / 2] : band_hl3[z3_taken / 2]),
    .z3_rd_pop(z3_rd_pop),
    .hl2_rd_avail(hl2_taken < band2_count),
    .hl2_rd_data(band_hl2[hl2_taken]),
    .hl2_rd_pop(hl2_rd_pop),
    .lh2_rd_avail(lh2_taken < band2_count),
    .lh2_rd_data(band_lh2[lh2_taken]),
    .lh2_rd_pop(lh2_rd_pop),
    .hh2_rd_avail(hh2_taken < band2_count),
    .hh2_rd_data(band_hh2[hh2_taken]),
    .hh2_rd_pop(hh2_rd_pop),
    .p2_wr_valid(p2_wr_valid),
    .p2_wr_data(p2_wr_data),
    .p2_rd_avail(p2_rd_avail[0]),
    .p2_rd_data(p2_rd_data[0]),
    .p2_rd_pop(p2_rd_pop[0]),
    .p3_wr_valid(p3_wr_valid),
    .p3_wr_data(p3_wr_data),
    .p3_rd_avail(p3_rd_avail[0]),
    .p3_rd_data(p3_rd_data[0]),
    .p3_rd_pop(p3_rd_pop[0]),
    .r2_wr_valid(r2_wr_valid),
    .r2_wr_data(r2_wr_data),
    .r2_replay_rd_avail(r2_rd_avail[0]),
    .r2_replay_rd_data(r2_rd_data[0]),
    .r2_replay_rd_pop(r2_rd_pop[0]),
    .r2_replay_rd_start(r2_rd_start[0]),
    .r2_next_rd_avail(r2_rd_avail[1]),
    .r2_next_rd_data(r2_rd_data[1]),
    .r2_next_rd_pop(r2_rd_pop[1]),
    .r3_wr_valid(r3_wr_valid),
    .r3_wr_data(r3_wr_data),
    .r3_replay_rd_avail(r3_rd_avail[0]),
    .r3_replay_rd_data(r3_rd_data[0]),
    .r3_replay_rd_pop(r3_rd_pop[0]),
    .r3_replay_rd_start(r3_rd_start[0]),
    .r3_next_rd_avail(r3_rd_avail[1]),
    .r3_next_rd_data(r3_rd_data[1]),
    .r3_next_rd_pop(r3_rd_pop[1]),
    .wi2_wr_valid(wi2_wr_valid),
    .wi2_wr_data(wi2_wr_data),
    .wi2_rd_avail(wi2_rd_avail[0]),
    .wi2_rd_data(wi2_rd_data[0]),
    .wi2_rd_pop(wi2_rd_pop[0]),
    .wi3_wr_valid(wi3_wr_valid),
    .wi3_wr_data(wi3_wr_data),
    .wi3_rd_avail(wi3_rd_avail[0]),
    .wi3_rd_data(wi3_rd_data[0]),
    .wi3_rd_pop(wi3_rd_pop[0]),
    .ll1_valid(ll1_valid),
    .ll1_tok(ll1_tok)
  );

  eaw_inv_l1 #(.WEIGHT_DEPTH(DEPTH)) dut1 (
    .core_clk(clk),
    .rst(rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .test_mode(1'b0),
    .cfg_load(cfg_load),
    .shadow_gain(shadow_gain),
    .shadow_thr(shadow_thr),
    .weight_shift(active_shift[3:0]),
    .weight_table(active_table[0]),
    .act_width(act_width),
    .act_height(act_height),
    .inv1_job(inv1_job),
    .inv1_row(inv1_row),
    .ll1_valid(ll1_valid),
    .ll1_tok(ll1_tok),
    .hl1_rd_avail(hl1_taken < band1_count),
    .hl1_rd_data(band_hl1[hl1_taken]),
    .hl1_rd_pop(hl1_rd_pop),
    .hh1_rd_avail(hh1_taken < band1_count),
    .hh1_rd_data(band_hh1[hh1_taken]),
    .hh1_rd_pop(hh1_rd_pop),
    .lh1_rd_avail(lh1_taken < band1_count),
    .lh1_rd_data(band_lh1[lh1_taken]),
    .lh1_rd_pop(lh1_rd_pop),
    .p1_wr_valid(p1_wr_valid),
    .p1_wr_data(p1_wr_data),
    .p1_rd_avail(p1_rd_avail[0]),
    .p1_rd_data(p1_rd_data[0]),
    .p1_rd_pop(p1_rd_pop[0]),
    .r1_wr_valid(r1_wr_valid),
    .r1_wr_data(r1_wr_data),
    .r1_replay_rd_avail(r1_rd_avail[0]),
    .r1_replay_rd_data(r1_rd_data[0]),
    .r1_replay_rd_pop(r1_rd_pop[0]),
    .r1_replay_rd_start(r1_rd_start[0]),
    .r1_next_rd_avail(r1_rd_avail[1]),
    .r1_next_rd_data(r1_rd_data[1]),
    .r1_next_rd_pop(r1_rd_pop[1]),
    .wi1_wr_valid(wi1_wr_valid),
    .wi1_wr_data(wi1_wr_data),
    .wi1_rd_avail(wi1_rd_avail[0]),
    .wi1_rd_data(wi1_rd_data[0]),
    .wi1_rd_pop(wi1_rd_pop[0]),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  assign r1_rd_start[1] = '0;
  assign r2_rd_start[1] = '0;
  assign r3_rd_start[1] = '0;

  // rebuilt rows: value and tick of every sample
  int out_count;
  int ll1_count;
  int ll2_count;

  function automatic longint strobe2(int q);
    return line_start(q == 0 ? 0 : 2 * q - 1) - delay2;
  endfunction

  function automatic longint strobe3(int q);
    return line_start(q == 0 ? 0 : 4 * q - 3) - delay3;
  endfunction

  always_ff @(posedge clk) begin
    int row;
    int column;
    longint due;
    if (stripe_start && adv) begin
      out_count <= 0;
      ll1_count <= 0;
      ll2_count <= 0;
    end else if (!running && !rst && (out_valid || ll1_valid || dut23.ll2_valid)) begin
      $display("ERROR output valid outside a stripe");
      sample_errors <= sample_errors + 1;
    end else if (running && adv) begin
      if (out_valid) begin
        row = out_count / width;
        column = out_count % width;
        due = line_start(row) + column;
        if (out_count >= width * height || out_data !== expect_out[out_count] || tick != due) begin
          $display("ERROR output row %0d column %0d: %h at tick %0d, expected %h at tick %0d",
                   row, column, out_data, tick, expect_out[out_count], due);
          sample_errors <= sample_errors + 1;
        end
        out_count <= out_count + 1;
      end
      if (ll1_valid) begin
        row = ll1_count / (width / 2);
        column = ll1_count % (width / 2);
        due = strobe2(row) + dut23.INV2_DELAY + 2 * column;
        if (ll1_count >= width * height / 4 || ll1_tok.data !== expect_ll1[ll1_count] || tick != due
            || ll1_tok.row != ROW_BITS'(row) || ll1_tok.col != COL_BITS'(column)) begin
          $display("ERROR LL1 row %0d column %0d: %h at tick %0d, expected %h at tick %0d",
                   row, column, ll1_tok.data, tick, expect_ll1[ll1_count], due);
          sample_errors <= sample_errors + 1;
        end
        ll1_count <= ll1_count + 1;
      end
      if (dut23.ll2_valid) begin
        row = ll2_count / (width / 4);
        column = ll2_count % (width / 4);
        due = strobe3(row) + dut23.INV3_DELAY + 4 * column;
        if (ll2_count >= width * height / 16 || dut23.ll2_data !== expect_ll2[ll2_count] || tick != due) begin
          $display("ERROR LL2 row %0d column %0d: %h at tick %0d, expected %h at tick %0d",
                   row, column, dut23.ll2_data, tick, expect_ll2[ll2_count], due);
          sample_errors <= sample_errors + 1;
        end
        ll2_count <= ll2_count + 1;
      end
    end
  end

  // ticks with random stalls
  always_ff @(posedge clk) begin
    if (!running) begin
      tick <= 0;
    end else if (adv) begin
      tick <= tick + 1;
    end
  end

  // the sequence below changes signals at falling edges, clear of the sampling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_stripe(int index);
    string prefix;
    int depth_base;
    prefix = $sformatf("%s/s%0d_", folder, index);
    $readmemh({prefix, "cfg.hex"}, cfg_word);
    $readmemh({prefix, "hl1.hex"}, band_hl1);
    $readmemh({prefix, "lh1.hex"}, band_lh1);
    $readmemh({prefix, "hh1.hex"}, band_hh1);
    $readmemh({prefix, "hl2.hex"}, band_hl2);
    $readmemh({prefix, "lh2.hex"}, band_lh2);
    $readmemh({prefix, "hh2.hex"}, band_hh2);
    $readmemh({prefix, "ll3.hex"}, band_ll3);
    $readmemh({prefix, "hl3.hex"}, band_hl3);
    $readmemh({prefix, "lh3.hex"}, band_lh3);
    $readmemh({prefix, "hh3.hex"}, band_hh3);
    $readmemh({prefix, "ll2.hex"}, expect_ll2);
    $readmemh({prefix, "ll1.hex"}, expect_ll1);
    $readmemh({prefix, "out.hex"}, expect_out);
    width = int'(cfg_word[0]);
    height = int'(cfg_word[1]);
    shadow_shift = {cfg_word[4][3:0], cfg_word[3][3:0], cfg_word[2][3:0]};
    for (int b = 0; b < 9; b++) begin
      shadow_gain[10*b +: 10] = cfg_word[5 + b][9:0];
      shadow_thr[16*b +: 16] = cfg_word[14 + b];
    end
    depth_base = 23;
    for (int l = 0; l < 3; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        shadow_table[l][8*e +: 8] = cfg_word[depth_base + l * DEPTH + e][7:0];
      end
    end
  endtask

  task automatic check_stripe_end(int index);
    if (out_count != width * height || ll1_count != width * height / 4 || ll2_count != width * height / 16) begin
      $display("ERROR stripe %0d: %0d output, %0d LL1 and %0d LL2 samples", index, out_count, ll1_count, ll2_count);
      errors++;
    end
    if (hl1_taken != band1_count || lh1_taken != band1_count || hh1_taken != band1_count
        || hl2_taken != band2_count || lh2_taken != band2_count || hh2_taken != band2_count
        || z3_taken != band3_count) begin
      $display("ERROR stripe %0d: stored bands not read exactly once", index);
      errors++;
    end
    if (u_p1.written != u_p1.taken[0] || u_r1.written != u_r1.taken[0] || u_r1.written != u_r1.taken[1]
        || u_wi1.written != u_wi1.taken[0] || u_p2.written != u_p2.taken[0] || u_r2.written != u_r2.taken[0]
        || u_r2.written != u_r2.taken[1] || u_wi2.written != u_wi2.taken[0] || u_p3.written != u_p3.taken[0]
        || u_r3.written != u_r3.taken[0] || u_r3.written != u_r3.taken[1] || u_wi3.written != u_wi3.taken[0]) begin
      $display("ERROR stripe %0d: own channels left unbalanced", index);
      errors++;
    end
    if (!dut23.approx3_empty || !dut23.detail3_empty || !dut23.ll2_empty || !dut1.ll1_empty) begin
      $display("ERROR stripe %0d: token queues not empty", index);
      errors++;
    end
  endtask

  initial begin
    longint finish;
    if (!$value$plusargs("case=%s", folder)) folder = ".";
    if (!$value$plusargs("stall=%d", stall)) stall = 25;
    if (!$value$plusargs("lead_a=%d", lead_a)) lead_a = 3;
    if (!$value$plusargs("lead_d=%d", lead_d)) lead_d = 13;
    if (!$value$plusargs("slack2=%d", slack2)) slack2 = 0;
    if (!$value$plusargs("slack3=%d", slack3)) slack3 = 0;
    if (!$value$plusargs("reset_mid=%d", reset_mid)) reset_mid = 0;
    $readmemh({folder, "/info.hex"}, info);
    stripes = int'(info[0]);

    delay1 = dut1.INV1_DELAY;
    delay2 = delay1 + dut23.INV2_DELAY + slack2;
    while ((C0 - delay2) % 2 == 0) delay2++;
    delay3 = delay2 + dut23.INV3_DELAY + slack3;
    while ((C0 - delay3) % 4 != 0) delay3++;
    $display("INV1_DELAY %0d INV2_DELAY %0d INV3_DELAY %0d, strobe leads %0d %0d %0d, LL1 lead %0d, LL2 lead %0d",
             dut1.INV1_DELAY, dut23.INV2_DELAY, dut23.INV3_DELAY, delay1, delay2, delay3,
             delay2 - delay1 - dut23.INV2_DELAY, delay3 - delay2 - dut23.INV3_DELAY);

    // job timing rules of the units' queues
    if (delay2 - delay1 - dut23.INV2_DELAY > 2 * dut1.LL1_QUEUE_DEPTH - 1
        || delay3 - delay2 - dut23.INV3_DELAY > 4 * dut23.LL2_QUEUE_DEPTH - 1
        || lead_a < 1 || lead_a > 4 * dut23.APPROX3_QUEUE_DEPTH
        || lead_d < 1 || lead_d > 4 * dut23.DETAIL3_QUEUE_DEPTH) begin
      $fatal(1, "schedule outside the job timing rules");
    end

    cycles(4);
    rst = 1'b0;
    cycles(2);

    for (int s = 0; s < stripes; s++) begin
      load_stripe(s);
      cycles(1);
      act_width = 10'(width);
      act_height = ROW_BITS'(height);
      cfg_load = 1'b1;
      cycles(1);
      cfg_load = 1'b0;
      cycles(1);

      running = 1'b1;
      finish = line_start(height) + 64;

      // a core reset halfway through the first stripe ends it, and the next stripe must run clean
      if (reset_mid != 0 && s == 0) begin
        finish = finish / 2;
      end

      while (!(running && tick >= finish)) begin
        adv = $urandom_range(99) >= stall;
        @(negedge clk);
      end
      adv = 1'b0;
      @(negedge clk);
      if (reset_mid != 0 && s == 0) begin
        running = 1'b0;
        rst = 1'b1;
        cycles(3);
        rst = 1'b0;
        $display("stripe %0d: reset at tick %0d after %0d output samples", s, finish, out_count);
        continue;
      end
      check_stripe_end(s);
      $display("stripe %0d: %0d x %0d, %0d output, %0d LL1 and %0d LL2 samples checked in %0d ticks",
               s, width, height, out_count, ll1_count, ll2_count, tick);
      running = 1'b0;
      cycles(3);
    end

    errors += sample_errors;
    for (int k = 0; k < 9; k++) begin
      errors += channel_errors[k];
    end
    $display("%s: %0d stripes, %0d errors", folder, stripes, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
