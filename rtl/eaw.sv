module eaw
  import eaw_pkg::*;
  import eaw_store_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         fab_clk,

  input  logic [15:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic [15:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] pt_s_data,
  input  logic [31:0]  pt_s_ctrl,
  output logic [7:0]   pt_s_credit,
  output logic [255:0] pt_n_data,
  output logic [31:0]  pt_n_ctrl,
  input  logic [7:0]   pt_n_credit
);

  // The detail-index queues carry 4-bit table indices in the stores' free
  // words, which hold them at a table depth of 16 and at no other depth that
  // the requirements accept, so the specification offers 16 alone.
  if (WEIGHT_DEPTH != 16) begin : g_weight_depth
    $fatal(1, "eaw: WEIGHT_DEPTH must be 16");
  end

  // the strobe of output row o falls C0 ticks after line o + 7 starts, less each level's job delay
  localparam int C0 = 196;
  localparam int D1 = 30;
  localparam int D2 = 61;
  localparam int D3 = 96;

  // scan chains are stitched after placement; until then the outputs stay low
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic axil_rst;

  eaw_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_out(core_rst)
  );

  eaw_reset_sync u_axil_reset_sync (
    .clk(axil_clk),
    .rst_n_in(axil_rst_n),
    .test_mode(test_mode),
    .rst_out(axil_rst)
  );

  // the AXI4-Lite readies drop with a core reset too, so the register file
  // sees the core reset through its own synchronizer on axil_clk
  logic core_rst_axil;

  eaw_reset_sync u_core_reset_axil_sync (
    .clk(axil_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_out(core_rst_axil)
  );

  // fabric pass-through
  eaw_passthru u_passthru (
    .fab_clk(fab_clk),
    .pt_s_data(pt_s_data),
    .pt_s_ctrl(pt_s_ctrl),
    .pt_s_credit(pt_s_credit),
    .pt_n_data(pt_n_data),
    .pt_n_ctrl(pt_n_ctrl),
    .pt_n_credit(pt_n_credit)
  );

  // register file
  logic [9:0] shadow_width;
  logic [13:0] shadow_height;
  logic [11:0] shadow_shift;
  logic [89:0] shadow_gain;
  logic [143:0] shadow_thr;
  logic [8*WEIGHT_DEPTH-1:0] shadow_table1;
  logic [8*WEIGHT_DEPTH-1:0] shadow_table2;
  logic [8*WEIGHT_DEPTH-1:0] shadow_table3;
  logic apply_req;
  logic apply_ack;
  logic active;
  logic busy;
  logic stripe_done;
  logic apply_done;
  logic tuser_err;
  logic tlast_early;
  logic tlast_late;

  eaw_regs #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH)
  ) u_regs (
    .axil_clk(axil_clk),
    .axil_rst(axil_rst),
    .core_rst(core_rst_axil),
    .test_mode(test_mode),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .shadow_width(shadow_width),
    .shadow_height(shadow_height),
    .shadow_shift(shadow_shift),
    .shadow_gain(shadow_gain),
    .shadow_thr(shadow_thr),
    .shadow_table1(shadow_table1),
    .shadow_table2(shadow_table2),
    .shadow_table3(shadow_table3),
    .apply_req(apply_req),
    .apply_ack(apply_ack),
    .active(active),
    .busy(busy),
    .stripe_done(stripe_done),
    .apply_done(apply_done),
    .tuser_err(tuser_err),
    .tlast_early(tlast_early),
    .tlast_late(tlast_late)
  );

  // pixel input and sequencer
  logic in_avail;
  logic in_coming;
  logic [15:0] in_data;
  logic in_user;
  logic in_last;
  logic in_pop;
  logic in_enable;
  logic out_room;
  logic out_empty;
  logic cfg_load;
  logic [9:0] act_width;
  logic [13:0] act_height;
  logic adv;
  logic stripe_start;
  logic seq_idle;
  logic [1:0] tick_phase;
  logic l1_valid;
  tok_t l1_tok;
  logic inv1_job;
  logic [ROW_BITS-1:0] inv1_row;
  logic inv2_job;
  logic [ROW_BITS-1:0] inv2_row;
  logic inv3_job;
  logic [ROW_BITS-1:0] inv3_row;
  logic out_valid;
  logic [15:0] out_data;

  eaw_stream_in u_stream_in (
    .clk(core_clk),
    .rst(core_rst),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .enable(in_enable),
    .act_width(act_width),
    .act_height(act_height),
    .in_avail(in_avail),
    .in_coming(in_coming),
    .in_data(in_data),
    .in_user(in_user),
    .in_last(in_last),
    .in_pop(in_pop)
  );

  eaw_sequencer #(
    .C0(C0),
    .D1(D1),
    .D2(D2),
    .D3(D3)
  ) u_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .shadow_width(shadow_width),
    .shadow_height(shadow_height),
    .apply_req(apply_req),
    .apply_ack(apply_ack),
    .cfg_load(cfg_load),
    .act_width(act_width),
    .act_height(act_height),
    .in_avail(in_avail),
    .in_coming(in_coming),
    .in_data(in_data),
    .in_user(in_user),
    .in_last(in_last),
    .in_pop(in_pop),
    .in_enable(in_enable),
    .room(out_room),
    .empty(out_empty),
    .adv(adv),
    .stripe_start(stripe_start),
    .idle(seq_idle),
    .tick_phase(tick_phase),
    .l1_valid(l1_valid),
    .l1_tok(l1_tok),
    .inv1_job(inv1_job),
    .inv1_row(inv1_row),
    .inv2_job(inv2_job),
    .inv2_row(inv2_row),
    .inv3_job(inv3_job),
    .inv3_row(inv3_row),
    .out_valid(out_valid),
    .active(active),
    .busy(busy),
    .apply_done(apply_done),
    .tuser_err(tuser_err),
    .tlast_early(tlast_early),
    .tlast_late(tlast_late)
  );

  // level-1 forward lines
  logic [L1F_CHANNELS-1:0] l1f_wr_valid;
  logic [L1F_CHANNELS-1:0][15:0] l1f_wr_data;
  logic [L1F_READERS-1:0] l1f_rd_avail;
  logic [L1F_READERS-1:0][15:0] l1f_rd_data;
  logic [L1F_READERS-1:0] l1f_rd_pop;
  logic [L1F_READERS-1:0] l1f_rd_skip;

  // level-1 detail delay
  logic [L1D_CHANNELS-1:0] l1d_wr_valid;
  logic [L1D_CHANNELS-1:0][15:0] l1d_wr_data;
  logic [L1D_READERS-1:0] l1d_rd_avail;
  logic [L1D_READERS-1:0][15:0] l1d_rd_data;
  logic [L1D_READERS-1:0] l1d_rd_pop;

  // level-1 inverse lines
  logic [L1I_CHANNELS-1:0] l1i_wr_valid;
  logic [L1I_CHANNELS-1:0][15:0] l1i_wr_data;
  logic [L1I_READERS-1:0] l1i_rd_avail;
  logic [L1I_READERS-1:0][15:0] l1i_rd_data;
  logic [L1I_READERS-1:0] l1i_rd_pop;
  logic [L1I_READERS-1:0][9:0] l1i_rd_start;

  // level-2 and level-3 lines
  logic [L23_CHANNELS-1:0] l23_wr_valid;
  logic [L23_CHANNELS-1:0][15:0] l23_wr_data;
  logic [L23_READERS-1:0] l23_rd_avail;
  logic [L23_READERS-1:0][15:0] l23_rd_data;
  logic [L23_READERS-1:0] l23_rd_pop;
  logic [L23_READERS-1:0][9:0] l23_rd_start;

  // weight lines
  logic [WT_CHANNELS-1:0] wt_wr_valid;
  logic [WT_CHANNELS-1:0][7:0] wt_wr_data;
  logic [WT_READERS-1:0] wt_rd_avail;
  logic [WT_READERS-1:0][7:0] wt_rd_data;
  logic [WT_READERS-1:0] wt_rd_pop;
  logic [WT_READERS-1:0] wt_rd_skip;

  // forward detail indices of level 1
  logic [15:0] x1_wr_data;

  // level-3 direct streams and rebuilt LL1
  logic ll1_valid;
  tok_t ll1_tok;
  logic ll3_valid;
  tok_t ll3_tok;
  logic hl3_valid;
  tok_t hl3_tok;
  logic lh3_valid;
  tok_t lh3_tok;
  logic hh3_valid;
  tok_t hh3_tok;
  logic rebuilt_ll1_valid;
  tok_t rebuilt_ll1_tok;

  // active weight tables, one copy for the forward and inverse units
  logic [8*WEIGHT_DEPTH-1:0] active_table1;
  logic [8*WEIGHT_DEPTH-1:0] active_table2;
  logic [8*WEIGHT_DEPTH-1:0] active_table3;
  logic [11:0]               active_shift;

  logic table_clk;

  eaw_clock_gate u_table_gate (
    .clk     (core_clk),
    .en      (cfg_load || core_rst),
    .test_en (test_mode),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (core_rst) begin
      active_table1 <= '0;
      active_table2 <= '0;
      active_table3 <= '0;
      active_shift <= '0;
    end else begin
      active_table1 <= shadow_table1;
      active_table2 <= shadow_table2;
      active_table3 <= shadow_table3;
      active_shift <= shadow_shift;
    end
  end

  // level-1 forward
  eaw_fwd_l1 #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH)
  ) u_fwd_l1 (
    .core_clk(core_clk),
    .rst(core_rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .test_mode(test_mode),
    .weight_table(active_table1),
    .weight_shift(active_shift[3:0]),
    .act_width(act_width),
    .in_valid(l1_valid),
    .in_tok(l1_tok),
    .ll1_valid(ll1_valid),
    .ll1_tok(ll1_tok),
    .e1_wr_valid(l1f_wr_valid[L1F_E1]),
    .e1_wr_data(l1f_wr_data[L1F_E1]),
    .e1_rd_avail(l1f_rd_avail[L1F_RD_E1]),
    .e1_rd_data(l1f_rd_data[L1F_RD_E1]),
    .e1_rd_pop(l1f_rd_pop[L1F_RD_E1]),
    .o1_wr_valid(l1f_wr_valid[L1F_O1]),
    .o1_wr_data(l1f_wr_data[L1F_O1]),
    .o1_rd_avail(l1f_rd_avail[L1F_RD_O1]),
    .o1_rd_data(l1f_rd_data[L1F_RD_O1]),
    .o1_rd_pop(l1f_rd_pop[L1F_RD_O1]),
    .wf1_wr_valid(wt_wr_valid[WT_WF1]),
    .wf1_wr_data(wt_wr_data[WT_WF1]),
    .wf1_rd_avail(wt_rd_avail[WT_RD_WF1]),
    .wf1_rd_data(wt_rd_data[WT_RD_WF1]),
    .wf1_rd_pop(wt_rd_pop[WT_RD_WF1]),
    .hl1_wr_valid(l1d_wr_valid[L1D_HL1]),
    .hl1_wr_data(l1d_wr_data[L1D_HL1]),
    .hh1_wr_valid(l1d_wr_valid[L1D_HH1]),
    .hh1_wr_data(l1d_wr_data[L1D_HH1]),
    .hh1_rd_avail(l1d_rd_avail[L1D_RD_HH1_FWD]),
    .hh1_rd_data(l1d_rd_data[L1D_RD_HH1_FWD]),
    .hh1_rd_pop(l1d_rd_pop[L1D_RD_HH1_FWD]),
    .lh1_wr_valid(l1i_wr_valid[L1I_LH1]),
    .lh1_wr_data(l1i_wr_data[L1I_LH1]),
    .lh1_rd_avail(l1i_rd_avail[L1I_RD_LH1_FWD]),
    .lh1_rd_data(l1i_rd_data[L1I_RD_LH1_FWD]),
    .lh1_rd_pop(l1i_rd_pop[L1I_RD_LH1_FWD]),
    .x1a_wr_valid(l23_wr_valid[L23_X1A]),
    .x1b_wr_valid(l1f_wr_valid[L1F_X1B]),
    .x1_wr_data(x1_wr_data)
  );

  assign l23_wr_data[L23_X1A] = x1_wr_data;
  assign l1f_wr_data[L1F_X1B] = x1_wr_data;

  // level-2/3 forward
  eaw_fwd_l23 #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH)
  ) u_fwd_l23 (
    .core_clk(core_clk),
    .rst(core_rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .tick_phase(tick_phase),
    .test_mode(test_mode),
    .weight_table({active_table3, active_table2}),
    .weight_shift(active_shift[11:4]),
    .act_width(act_width),
    .ll1_valid(ll1_valid),
    .ll1_tok(ll1_tok),
    .hl2_wr_valid(l23_wr_valid[L23_HL2]),
    .hl2_wr_data(l23_wr_data[L23_HL2]),
    .lh2_wr_valid(l23_wr_valid[L23_LH2]),
    .lh2_wr_data(l23_wr_data[L23_LH2]),
    .lh2_rd_avail(l23_rd_avail[L23_RD_LH2_FWD]),
    .lh2_rd_data(l23_rd_data[L23_RD_LH2_FWD]),
    .lh2_rd_pop(l23_rd_pop[L23_RD_LH2_FWD]),
    .hh2_wr_valid(l23_wr_valid[L23_HH2]),
    .hh2_wr_data(l23_wr_data[L23_HH2]),
    .hh2_rd_avail(l23_rd_avail[L23_RD_HH2_FWD]),
    .hh2_rd_data(l23_rd_data[L23_RD_HH2_FWD]),
    .hh2_rd_pop(l23_rd_pop[L23_RD_HH2_FWD]),
    .e2_wr_valid(l1f_wr_valid[L1F_E2]),
    .e2_wr_data(l1f_wr_data[L1F_E2]),
    .e2_rd_avail(l1f_rd_avail[L1F_RD_E2]),
    .e2_rd_data(l1f_rd_data[L1F_RD_E2]),
    .e2_rd_pop(l1f_rd_pop[L1F_RD_E2]),
    .o2_wr_valid(l1f_wr_valid[L1F_O2]),
    .o2_wr_data(l1f_wr_data[L1F_O2]),
    .o2_rd_avail(l1f_rd_avail[L1F_RD_O2]),
    .o2_rd_data(l1f_rd_data[L1F_RD_O2]),
    .o2_rd_pop(l1f_rd_pop[L1F_RD_O2]),
    .e3_wr_valid(l1f_wr_valid[L1F_E3]),
    .e3_wr_data(l1f_wr_data[L1F_E3]),
    .e3_rd_avail(l1f_rd_avail[L1F_RD_E3]),
    .e3_rd_data(l1f_rd_data[L1F_RD_E3]),
    .e3_rd_pop(l1f_rd_pop[L1F_RD_E3]),
    .o3_wr_valid(l1f_wr_valid[L1F_O3]),
    .o3_wr_data(l1f_wr_data[L1F_O3]),
    .o3_rd_avail(l1f_rd_avail[L1F_RD_O3]),
    .o3_rd_data(l1f_rd_data[L1F_RD_O3]),
    .o3_rd_pop(l1f_rd_pop[L1F_RD_O3]),
    .wf2_wr_valid(wt_wr_valid[WT_WF2]),
    .wf2_wr_data(wt_wr_data[WT_WF2]),
    .wf2_rd_avail(wt_rd_avail[WT_RD_WF2]),
    .wf2_rd_data(wt_rd_data[WT_RD_WF2]),
    .wf2_rd_pop(wt_rd_pop[WT_RD_WF2]),
    .wf3_wr_valid(wt_wr_valid[WT_WF3]),
    .wf3_wr_data(wt_wr_data[WT_WF3]),
    .wf3_rd_avail(wt_rd_avail[WT_RD_WF3]),
    .wf3_rd_data(wt_rd_data[WT_RD_WF3]),
    .wf3_rd_pop(wt_rd_pop[WT_RD_WF3]),
    .f3_wr_valid(l23_wr_valid[L23_F3]),
    .f3_wr_data(l23_wr_data[L23_F3]),
    .f3_rd_avail(l23_rd_avail[L23_RD_F3]),
    .f3_rd_data(l23_rd_data[L23_RD_F3]),
    .f3_rd_pop(l23_rd_pop[L23_RD_F3]),
    .z3_wr_valid(l23_wr_valid[L23_Z3]),
    .z3_wr_data(l23_wr_data[L23_Z3]),
    .ll3_valid(ll3_valid),
    .ll3_tok(ll3_tok),
    .hl3_valid(hl3_valid),
    .hl3_tok(hl3_tok),
    .lh3_valid(lh3_valid),
    .lh3_tok(lh3_tok),
    .hh3_valid(hh3_valid),
    .hh3_tok(hh3_tok),
    .x2_wr_valid(wt_wr_valid[WT_X2]),
    .x2_wr_data(wt_wr_data[WT_X2]),
    .x3_wr_valid(l1f_wr_valid[L1F_X3]),
    .x3_wr_data(l1f_wr_data[L1F_X3])
  );

  // level-2/3 inverse
  eaw_inv_l23 #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH)
  ) u_inv_l23 (
    .core_clk(core_clk),
    .rst(core_rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .tick_phase(tick_phase),
    .test_mode(test_mode),
    .cfg_load(cfg_load),
    .shadow_gain(shadow_gain),
    .shadow_thr(shadow_thr),
    .weight_shift(active_shift[11:4]),
    .weight_table({active_table3, active_table2}),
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
    .z3_rd_avail(l23_rd_avail[L23_RD_Z3]),
    .z3_rd_data(l23_rd_data[L23_RD_Z3]),
    .z3_rd_pop(l23_rd_pop[L23_RD_Z3]),
    .hl2_rd_avail(l23_rd_avail[L23_RD_HL2]),
    .hl2_rd_data(l23_rd_data[L23_RD_HL2]),
    .hl2_rd_pop(l23_rd_pop[L23_RD_HL2]),
    .lh2_rd_avail(l23_rd_avail[L23_RD_LH2_INV]),
    .lh2_rd_data(l23_rd_data[L23_RD_LH2_INV]),
    .lh2_rd_pop(l23_rd_pop[L23_RD_LH2_INV]),
    .hh2_rd_avail(l23_rd_avail[L23_RD_HH2_INV]),
    .hh2_rd_data(l23_rd_data[L23_RD_HH2_INV]),
    .hh2_rd_pop(l23_rd_pop[L23_RD_HH2_INV]),
    .p2_wr_valid(l23_wr_valid[L23_P2]),
    .p2_wr_data(l23_wr_data[L23_P2]),
    .p2_rd_avail(l23_rd_avail[L23_RD_P2]),
    .p2_rd_data(l23_rd_data[L23_RD_P2]),
    .p2_rd_pop(l23_rd_pop[L23_RD_P2]),
    .p3_wr_valid(l23_wr_valid[L23_P3]),
    .p3_wr_data(l23_wr_data[L23_P3]),
    .p3_rd_avail(l23_rd_avail[L23_RD_P3]),
    .p3_rd_data(l23_rd_data[L23_RD_P3]),
    .p3_rd_pop(l23_rd_pop[L23_RD_P3]),
    .r2_wr_valid(l23_wr_valid[L23_R2]),
    .r2_wr_data(l23_wr_data[L23_R2]),
    .r2_replay_rd_avail(l23_rd_avail[L23_RD_R2_REPLAY]),
    .r2_replay_rd_data(l23_rd_data[L23_RD_R2_REPLAY]),
    .r2_replay_rd_pop(l23_rd_pop[L23_RD_R2_REPLAY]),
    .r2_replay_rd_start(l23_rd_start[L23_RD_R2_REPLAY]),
    .r2_next_rd_avail(l23_rd_avail[L23_RD_R2_NEXT]),
    .r2_next_rd_data(l23_rd_data[L23_RD_R2_NEXT]),
    .r2_next_rd_pop(l23_rd_pop[L23_RD_R2_NEXT]),
    .r3_wr_valid(l23_wr_valid[L23_R3]),
    .r3_wr_data(l23_wr_data[L23_R3]),
    .r3_replay_rd_avail(l23_rd_avail[L23_RD_R3_REPLAY]),
    .r3_replay_rd_data(l23_rd_data[L23_RD_R3_REPLAY]),
    .r3_replay_rd_pop(l23_rd_pop[L23_RD_R3_REPLAY]),
    .r3_replay_rd_start(l23_rd_start[L23_RD_R3_REPLAY]),
    .r3_next_rd_avail(l23_rd_avail[L23_RD_R3_NEXT]),
    .r3_next_rd_data(l23_rd_data[L23_RD_R3_NEXT]),
    .r3_next_rd_pop(l23_rd_pop[L23_RD_R3_NEXT]),
    .wi2_wr_valid(wt_wr_valid[WT_WI2]),
    .wi2_wr_data(wt_wr_data[WT_WI2]),
    .wi2_rd_avail(wt_rd_avail[WT_RD_WI2]),
    .wi2_rd_data(wt_rd_data[WT_RD_WI2]),
    .wi2_rd_pop(wt_rd_pop[WT_RD_WI2]),
    .wi3_wr_valid(wt_wr_valid[WT_WI3]),
    .wi3_wr_data(wt_wr_data[WT_WI3]),
    .wi3_rd_avail(wt_rd_avail[WT_RD_WI3]),
    .wi3_rd_data(wt_rd_data[WT_RD_WI3]),
    .wi3_rd_pop(wt_rd_pop[WT_RD_WI3]),
    .x2_rd_avail(wt_rd_avail[WT_RD_X2]),
    .x2_rd_data(wt_rd_data[WT_RD_X2]),
    .x2_rd_pop(wt_rd_pop[WT_RD_X2]),
    .x2_rd_skip(wt_rd_skip[WT_RD_X2]),
    .x3_rd_avail(l1f_rd_avail[L1F_RD_X3]),
    .x3_rd_data(l1f_rd_data[L1F_RD_X3]),
    .x3_rd_pop(l1f_rd_pop[L1F_RD_X3]),
    .x3_rd_skip(l1f_rd_skip[L1F_RD_X3]),
    .ll1_valid(rebuilt_ll1_valid),
    .ll1_tok(rebuilt_ll1_tok)
  );

  // level-1 inverse
  eaw_inv_l1 #(
    .WEIGHT_DEPTH(WEIGHT_DEPTH)
  ) u_inv_l1 (
    .core_clk(core_clk),
    .rst(core_rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .test_mode(test_mode),
    .cfg_load(cfg_load),
    .shadow_gain(shadow_gain),
    .shadow_thr(shadow_thr),
    .weight_shift(active_shift[3:0]),
    .weight_table(active_table1),
    .act_width(act_width),
    .act_height(act_height),
    .inv1_job(inv1_job),
    .inv1_row(inv1_row),
    .ll1_valid(rebuilt_ll1_valid),
    .ll1_tok(rebuilt_ll1_tok),
    .hl1_rd_avail(l1d_rd_avail[L1D_RD_HL1]),
    .hl1_rd_data(l1d_rd_data[L1D_RD_HL1]),
    .hl1_rd_pop(l1d_rd_pop[L1D_RD_HL1]),
    .hh1_rd_avail(l1d_rd_avail[L1D_RD_HH1_INV]),
    .hh1_rd_data(l1d_rd_data[L1D_RD_HH1_INV]),
    .hh1_rd_pop(l1d_rd_pop[L1D_RD_HH1_INV]),
    .lh1_rd_avail(l1i_rd_avail[L1I_RD_LH1_INV]),
    .lh1_rd_data(l1i_rd_data[L1I_RD_LH1_INV]),
    .lh1_rd_pop(l1i_rd_pop[L1I_RD_LH1_INV]),
    .p1_wr_valid(l1i_wr_valid[L1I_P1]),
    .p1_wr_data(l1i_wr_data[L1I_P1]),
    .p1_rd_avail(l1i_rd_avail[L1I_RD_P1]),
    .p1_rd_data(l1i_rd_data[L1I_RD_P1]),
    .p1_rd_pop(l1i_rd_pop[L1I_RD_P1]),
    .r1_wr_valid(l1i_wr_valid[L1I_R1]),
    .r1_wr_data(l1i_wr_data[L1I_R1]),
    .r1_replay_rd_avail(l1i_rd_avail[L1I_RD_R1_REPLAY]),
    .r1_replay_rd_data(l1i_rd_data[L1I_RD_R1_REPLAY]),
    .r1_replay_rd_pop(l1i_rd_pop[L1I_RD_R1_REPLAY]),
    .r1_replay_rd_start(l1i_rd_start[L1I_RD_R1_REPLAY]),
    .r1_next_rd_avail(l1i_rd_avail[L1I_RD_R1_NEXT]),
    .r1_next_rd_data(l1i_rd_data[L1I_RD_R1_NEXT]),
    .r1_next_rd_pop(l1i_rd_pop[L1I_RD_R1_NEXT]),
    .wi1_wr_valid(wt_wr_valid[WT_WI1]),
    .wi1_wr_data(wt_wr_data[WT_WI1]),
    .wi1_rd_avail(wt_rd_avail[WT_RD_WI1]),
    .wi1_rd_data(wt_rd_data[WT_RD_WI1]),
    .wi1_rd_pop(wt_rd_pop[WT_RD_WI1]),
    .x1a_rd_avail(l23_rd_avail[L23_RD_X1A]),
    .x1a_rd_data(l23_rd_data[L23_RD_X1A]),
    .x1a_rd_pop(l23_rd_pop[L23_RD_X1A]),
    .x1b_rd_avail(l1f_rd_avail[L1F_RD_X1B]),
    .x1b_rd_data(l1f_rd_data[L1F_RD_X1B]),
    .x1b_rd_pop(l1f_rd_pop[L1F_RD_X1B]),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // readers that begin at the stripe's first sample
  assign l1i_rd_start[L1I_RD_LH1_INV] = '0;
  assign l1i_rd_start[L1I_RD_LH1_FWD] = '0;
  assign l1i_rd_start[L1I_RD_P1] = '0;
  assign l1i_rd_start[L1I_RD_R1_NEXT] = '0;
  assign l23_rd_start[L23_RD_HL2] = '0;
  assign l23_rd_start[L23_RD_LH2_INV] = '0;
  assign l23_rd_start[L23_RD_LH2_FWD] = '0;
  assign l23_rd_start[L23_RD_HH2_INV] = '0;
  assign l23_rd_start[L23_RD_HH2_FWD] = '0;
  assign l23_rd_start[L23_RD_F3] = '0;
  assign l23_rd_start[L23_RD_P2] = '0;
  assign l23_rd_start[L23_RD_P3] = '0;
  assign l23_rd_start[L23_RD_R2_NEXT] = '0;
  assign l23_rd_start[L23_RD_R3_NEXT] = '0;
  assign l23_rd_start[L23_RD_Z3] = '0;
  assign l23_rd_start[L23_RD_X1A] = '0;

  // only the level-2 and level-3 index readers drop the rest of a word
  for (genvar r = 0; r < L1F_READERS; r++) begin : g_l1f_skip
    if (r != L1F_RD_X3) begin : g_none
      assign l1f_rd_skip[r] = 1'b0;
    end
  end

  for (genvar r = 0; r < WT_READERS; r++) begin : g_wt_skip
    if (r != WT_RD_X2) begin : g_none
      assign wt_rd_skip[r] = 1'b0;
    end
  end

  // pixel output
  eaw_stream_out u_stream_out (
    .clk(core_clk),
    .rst(core_rst),
    .adv(adv),
    .stripe_start(stripe_start),
    .act_width(act_width),
    .act_height(act_height),
    .in_valid(out_valid),
    .in_data(out_data),
    .room(out_room),
    .empty(out_empty),
    .stripe_done(stripe_done),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  // store controllers
  logic l1f_m0_ce;
  logic l1f_m0_we;
  logic [7:0] l1f_m0_addr;
  logic [63:0] l1f_m0_wd;
  logic [63:0] l1f_m0_rd;
  logic l1f_m1_ce;
  logic l1f_m1_we;
  logic [7:0] l1f_m1_addr;
  logic [63:0] l1f_m1_wd;
  logic [63:0] l1f_m1_rd;

  eaw_linestore #(
    .RD_DEEP(L1F_RD_DEEP),
    .WR_IN_PLACE('1),
    .CHANNELS(L1F_CHANNELS),
    .READERS(L1F_READERS),
    .CH_WORDS(L1F_CH_WORDS),
    .CH_BASE(L1F_CH_BASE),
    .CH_ROW(L1F_CH_ROW),
    .WR_RATE(L1F_WR_RATE),
    .WR_PHASE(L1F_WR_PHASE),
    .RD_CHANNEL(L1F_RD_CHANNEL),
    .RD_RATE(L1F_RD_RATE),
    .RD_PHASE(L1F_RD_PHASE)
  ) u_l1f (
    .core_clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .adv(adv),
    .idle(seq_idle),
    .act_width(act_width),
    .wr_valid(l1f_wr_valid),
    .wr_data(l1f_wr_data),
    .rd_avail(l1f_rd_avail),
    .rd_data(l1f_rd_data),
    .rd_pop(l1f_rd_pop),
    .rd_skip(l1f_rd_skip),
    .rd_start('0),
    .m0_ce(l1f_m0_ce),
    .m0_we(l1f_m0_we),
    .m0_addr(l1f_m0_addr),
    .m0_wd(l1f_m0_wd),
    .m0_rd(l1f_m0_rd),
    .m1_ce(l1f_m1_ce),
    .m1_we(l1f_m1_we),
    .m1_addr(l1f_m1_addr),
    .m1_wd(l1f_m1_wd),
    .m1_rd(l1f_m1_rd)
  );

  logic l1d_m0_ce;
  logic l1d_m0_we;
  logic [7:0] l1d_m0_addr;
  logic [63:0] l1d_m0_wd;
  logic [63:0] l1d_m0_rd;
  logic l1d_m1_ce;
  logic l1d_m1_we;
  logic [7:0] l1d_m1_addr;
  logic [63:0] l1d_m1_wd;
  logic [63:0] l1d_m1_rd;

  eaw_linestore #(
    .RD_DEEP(L1D_RD_DEEP),
    .WR_IN_PLACE('1),
    .CHANNELS(L1D_CHANNELS),
    .READERS(L1D_READERS),
    .CH_WORDS(L1D_CH_WORDS),
    .CH_BASE(L1D_CH_BASE),
    .CH_ROW(L1D_CH_ROW),
    .WR_RATE(L1D_WR_RATE),
    .WR_PHASE(L1D_WR_PHASE),
    .RD_CHANNEL(L1D_RD_CHANNEL),
    .RD_RATE(L1D_RD_RATE),
    .RD_PHASE(L1D_RD_PHASE)
  ) u_l1d (
    .core_clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .adv(adv),
    .idle(seq_idle),
    .act_width(act_width),
    .wr_valid(l1d_wr_valid),
    .wr_data(l1d_wr_data),
    .rd_avail(l1d_rd_avail),
    .rd_data(l1d_rd_data),
    .rd_pop(l1d_rd_pop),
    .rd_skip('0),
    .rd_start('0),
    .m0_ce(l1d_m0_ce),
    .m0_we(l1d_m0_we),
    .m0_addr(l1d_m0_addr),
    .m0_wd(l1d_m0_wd),
    .m0_rd(l1d_m0_rd),
    .m1_ce(l1d_m1_ce),
    .m1_we(l1d_m1_we),
    .m1_addr(l1d_m1_addr),
    .m1_wd(l1d_m1_wd),
    .m1_rd(l1d_m1_rd)
  );

  logic l1i_m0_ce;
  logic l1i_m0_we;
  logic [7:0] l1i_m0_addr;
  logic [63:0] l1i_m0_wd;
  logic [63:0] l1i_m0_rd;
  logic l1i_m1_ce;
  logic l1i_m1_we;
  logic [7:0] l1i_m1_addr;
  logic [63:0] l1i_m1_wd;
  logic [63:0] l1i_m1_rd;

  eaw_linestore #(
    .RD_DEEP(L1I_RD_DEEP),
    .WR_IN_PLACE('1),
    .CHANNELS(L1I_CHANNELS),
    .READERS(L1I_READERS),
    .CH_WORDS(L1I_CH_WORDS),
    .CH_BASE(L1I_CH_BASE),
    .CH_ROW(L1I_CH_ROW),
    .WR_RATE(L1I_WR_RATE),
    .WR_PHASE(L1I_WR_PHASE),
    .RD_CHANNEL(L1I_RD_CHANNEL),
    .RD_RATE(L1I_RD_RATE),
    .RD_PHASE(L1I_RD_PHASE)
  ) u_l1i (
    .core_clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .adv(adv),
    .idle(seq_idle),
    .act_width(act_width),
    .wr_valid(l1i_wr_valid),
    .wr_data(l1i_wr_data),
    .rd_avail(l1i_rd_avail),
    .rd_data(l1i_rd_data),
    .rd_pop(l1i_rd_pop),
    .rd_skip('0),
    .rd_start(l1i_rd_start),
    .m0_ce(l1i_m0_ce),
    .m0_we(l1i_m0_we),
    .m0_addr(l1i_m0_addr),
    .m0_wd(l1i_m0_wd),
    .m0_rd(l1i_m0_rd),
    .m1_ce(l1i_m1_ce),
    .m1_we(l1i_m1_we),
    .m1_addr(l1i_m1_addr),
    .m1_wd(l1i_m1_wd),
    .m1_rd(l1i_m1_rd)
  );

  logic l23_m0_ce;
  logic l23_m0_we;
  logic [7:0] l23_m0_addr;
  logic [63:0] l23_m0_wd;
  logic [63:0] l23_m0_rd;
  logic l23_m1_ce;
  logic l23_m1_we;
  logic [7:0] l23_m1_addr;
  logic [63:0] l23_m1_wd;
  logic [63:0] l23_m1_rd;

  eaw_linestore #(
    .RD_DEEP(L23_RD_DEEP),
    .CHANNELS(L23_CHANNELS),
    .READERS(L23_READERS),
    .CH_WORDS(L23_CH_WORDS),
    .CH_BASE(L23_CH_BASE),
    .CH_ROW(L23_CH_ROW),
    .WR_RATE(L23_WR_RATE),
    .WR_PHASE(L23_WR_PHASE),
    .RD_CHANNEL(L23_RD_CHANNEL),
    .RD_RATE(L23_RD_RATE),
    .RD_PHASE(L23_RD_PHASE)
  ) u_l23 (
    .core_clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .adv(adv),
    .idle(seq_idle),
    .act_width(act_width),
    .wr_valid(l23_wr_valid),
    .wr_data(l23_wr_data),
    .rd_avail(l23_rd_avail),
    .rd_data(l23_rd_data),
    .rd_pop(l23_rd_pop),
    .rd_skip('0),
    .rd_start(l23_rd_start),
    .m0_ce(l23_m0_ce),
    .m0_we(l23_m0_we),
    .m0_addr(l23_m0_addr),
    .m0_wd(l23_m0_wd),
    .m0_rd(l23_m0_rd),
    .m1_ce(l23_m1_ce),
    .m1_we(l23_m1_we),
    .m1_addr(l23_m1_addr),
    .m1_wd(l23_m1_wd),
    .m1_rd(l23_m1_rd)
  );

  logic wt_ce;
  logic wt_we;
  logic [7:0] wt_addr;
  logic [63:0] wt_wd;
  logic [63:0] wt_rd;

  eaw_weightstore u_wt (
    .core_clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .adv(adv),
    .idle(seq_idle),
    .wr_valid(wt_wr_valid),
    .wr_data(wt_wr_data),
    .rd_avail(wt_rd_avail),
    .rd_data(wt_rd_data),
    .rd_pop(wt_rd_pop),
    .rd_skip(wt_rd_skip),
    .m_ce(wt_ce),
    .m_we(wt_we),
    .m_addr(wt_addr),
    .m_wd(wt_wd),
    .m_rd(wt_rd)
  );

  // macros
  eaw_sram_256x64 u_l1f_ram0 (
    .clk(core_clk),
    .ce(l1f_m0_ce),
    .we(l1f_m0_we),
    .addr(l1f_m0_addr),
    .wd(l1f_m0_wd),
    .rd(l1f_m0_rd)
  );

  eaw_sram_256x64 u_l1f_ram1 (
    .clk(core_clk),
    .ce(l1f_m1_ce),
    .we(l1f_m1_we),
    .addr(l1f_m1_addr),
    .wd(l1f_m1_wd),
    .rd(l1f_m1_rd)
  );

  eaw_sram_256x64 u_l1d_ram0 (
    .clk(core_clk),
    .ce(l1d_m0_ce),
    .we(l1d_m0_we),
    .addr(l1d_m0_addr),
    .wd(l1d_m0_wd),
    .rd(l1d_m0_rd)
  );

  eaw_sram_256x64 u_l1d_ram1 (
    .clk(core_clk),
    .ce(l1d_m1_ce),
    .we(l1d_m1_we),
    .addr(l1d_m1_addr),
    .wd(l1d_m1_wd),
    .rd(l1d_m1_rd)
  );

  eaw_sram_256x64 u_l1i_ram0 (
    .clk(core_clk),
    .ce(l1i_m0_ce),
    .we(l1i_m0_we),
    .addr(l1i_m0_addr),
    .wd(l1i_m0_wd),
    .rd(l1i_m0_rd)
  );

  eaw_sram_256x64 u_l1i_ram1 (
    .clk(core_clk),
    .ce(l1i_m1_ce),
    .we(l1i_m1_we),
    .addr(l1i_m1_addr),
    .wd(l1i_m1_wd),
    .rd(l1i_m1_rd)
  );

  eaw_sram_256x64 u_l23_ram0 (
    .clk(core_clk),
    .ce(l23_m0_ce),
    .we(l23_m0_we),
    .addr(l23_m0_addr),
    .wd(l23_m0_wd),
    .rd(l23_m0_rd)
  );

  eaw_sram_256x64 u_l23_ram1 (
    .clk(core_clk),
    .ce(l23_m1_ce),
    .we(l23_m1_we),
    .addr(l23_m1_addr),
    .wd(l23_m1_wd),
    .rd(l23_m1_rd)
  );

  eaw_sram_256x64 u_wt_ram (
    .clk(core_clk),
    .ce(wt_ce),
    .we(wt_we),
    .addr(wt_addr),
    .wd(wt_wd),
    .rd(wt_rd)
  );

endmodule
