// clocks of the 1.06 GHz grade
localparam int CORE_PERIOD = 943;
localparam int CORE_HIGH = 471;
localparam int CORE_LOW = CORE_PERIOD - CORE_HIGH;
localparam int AXIL_PERIOD = 2 * CORE_PERIOD;
localparam int FAB_PERIOD = 1000;

// inputs change this long after their clock edge
localparam int DRIVE_DELAY = 100;

// ports
logic core_clk;
logic core_rst_n;
logic axil_clk;
logic axil_rst_n;
logic fab_clk;

logic [15:0] s_axis_tdata;
logic s_axis_tvalid;
logic s_axis_tready;
logic s_axis_tuser;
logic s_axis_tlast;

logic [15:0] m_axis_tdata;
logic m_axis_tvalid;
logic m_axis_tready;
logic m_axis_tuser;
logic m_axis_tlast;

logic [11:0] s_axil_awaddr;
logic s_axil_awvalid;
logic s_axil_awready;
logic [31:0] s_axil_wdata;
logic [3:0] s_axil_wstrb;
logic s_axil_wvalid;
logic s_axil_wready;
logic [1:0] s_axil_bresp;
logic s_axil_bvalid;
logic s_axil_bready;
logic [11:0] s_axil_araddr;
logic s_axil_arvalid;
logic s_axil_arready;
logic [31:0] s_axil_rdata;
logic [1:0] s_axil_rresp;
logic s_axil_rvalid;
logic s_axil_rready;
logic irq;

logic scan_en;
logic test_mode;
logic [15:0] scan_in;
logic [15:0] scan_out;

logic [255:0] pt_s_data;
logic [31:0] pt_s_ctrl;
logic [7:0] pt_s_credit;
logic [255:0] pt_n_data;
logic [31:0] pt_n_ctrl;
logic [7:0] pt_n_credit;

eaw dut (.*);

// clocks

// One process drives both related clocks, so their common rising edges fall
// in one evaluation; axil_clk rises with every second core_clk rise. The
// bench's own monitor_edge runs 1 ps before each core_clk rise, so it sees
// the settled values that the edge takes.
initial begin
  core_clk = 1'b0;
  axil_clk = 1'b0;
  forever begin
    #(CORE_LOW - 1);
    monitor_edge();
    #1;
    core_clk = 1'b1;
    axil_clk = ~axil_clk;
    #CORE_HIGH;
    core_clk = 1'b0;
  end
end

// asynchronous to both, with its own phase
initial begin
  fab_clk = 1'b0;
  #370;
  forever begin
    fab_clk = 1'b1;
    #(FAB_PERIOD / 2);
    fab_clk = 1'b0;
    #(FAB_PERIOD - FAB_PERIOD / 2);
  end
end

// both resets asserted, every input idle
function automatic void set_port_defaults();
  core_rst_n = 1'b0;
  axil_rst_n = 1'b0;
  m_axis_tready = 1'b1;
  s_axis_tvalid = 1'b0;
  s_axis_tuser = 1'b0;
  s_axis_tlast = 1'b0;
  s_axis_tdata = 16'h0;
  s_axil_awaddr = 12'h0;
  s_axil_awvalid = 1'b0;
  s_axil_wdata = 32'h0;
  s_axil_wstrb = 4'h0;
  s_axil_wvalid = 1'b0;
  s_axil_araddr = 12'h0;
  s_axil_arvalid = 1'b0;
  s_axil_bready = 1'b1;
  s_axil_rready = 1'b1;
  scan_en = 1'b0;
  test_mode = 1'b0;
  scan_in = 16'h0;
  pt_s_data = 256'h0;
  pt_s_ctrl = 32'h0;
  pt_n_credit = 8'h0;
endfunction

// both resets released together between edges
task automatic release_resets(input int hold_cycles, input int settle_cycles);
  repeat (hold_cycles) @(posedge axil_clk);
  #300;
  core_rst_n = 1'b1;
  axil_rst_n = 1'b1;
  repeat (settle_cycles) @(posedge axil_clk);
endtask
