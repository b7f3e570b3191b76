module eaw_weightstore (
  input  logic            core_clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic            adv,
  input  logic            idle,

  input  logic [eaw_store_pkg::WT_CHANNELS-1:0]      wr_valid,
  input  logic [eaw_store_pkg::WT_CHANNELS-1:0][7:0] wr_data,

  output logic [eaw_store_pkg::WT_READERS-1:0]       rd_avail,
  output logic [eaw_store_pkg::WT_READERS-1:0][7:0]  rd_data,
  input  logic [eaw_store_pkg::WT_READERS-1:0]       rd_pop,
  input  logic [eaw_store_pkg::WT_READERS-1:0]       rd_skip,

  output logic            m_ce,
  output logic            m_we,
  output logic [7:0]      m_addr,
  output logic [63:0]     m_wd,
  input  logic [63:0]     m_rd
);

  // one macro, eight weights a word, every reader starts at the row start
  eaw_linestore #(
    .WR_IN_PLACE('1),
    .SAMPLE_BITS (8),
    .MACROS      (1),
    .CHANNELS    (eaw_store_pkg::WT_CHANNELS),
    .READERS     (eaw_store_pkg::WT_READERS),
    .CH_WORDS    (eaw_store_pkg::WT_CH_WORDS),
    .CH_BASE     (eaw_store_pkg::WT_CH_BASE),
    .CH_ROW      (eaw_store_pkg::WT_CH_ROW),
    .WR_RATE     (eaw_store_pkg::WT_WR_RATE),
    .WR_PHASE    (eaw_store_pkg::WT_WR_PHASE),
    .RD_CHANNEL  (eaw_store_pkg::WT_RD_CHANNEL),
    .RD_RATE     (eaw_store_pkg::WT_RD_RATE),
    .RD_PHASE    (eaw_store_pkg::WT_RD_PHASE)
  ) u_store (
    .core_clk     (core_clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .adv          (adv),
    .idle         (idle),
    .act_width    (10'd0),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .rd_avail     (rd_avail),
    .rd_data      (rd_data),
    .rd_pop       (rd_pop),
    .rd_skip      (rd_skip),
    .rd_start     ('0),
    .m0_ce        (m_ce),
    .m0_we        (m_we),
    .m0_addr      (m_addr),
    .m0_wd        (m_wd),
    .m0_rd        (m_rd),
    .m1_ce        (),
    .m1_we        (),
    .m1_addr      (),
    .m1_wd        (),
    .m1_rd        (64'd0)
  );

endmodule
