// the master sees every slave output 1.0 ns late (port budget of s_axil_*)
localparam int VIEW_DELAY = 1000;

localparam int HANDSHAKE_BOUND = 64;  // axil cycles for a handshake in the master's view
localparam int RESPONSE_BOUND = 20;   // axil cycles from a handshake to its response
localparam logic [1:0] OKAY = 2'd0;

// The master's view of each slave output is the output 1,000 ps earlier
// (transport delay). The master acts only at its rising edges, so the view
// at an edge is the output sampled VIEW_DELAY before that edge.
logic v_awready = 1'b0;
logic v_wready = 1'b0;
logic v_bvalid = 1'b0;
logic [1:0] v_bresp = 2'd0;
logic v_arready = 1'b0;
logic v_rvalid = 1'b0;
logic [31:0] v_rdata = 32'h0;
logic [1:0] v_rresp = 2'd0;

always @(posedge axil_clk) begin
  #(AXIL_PERIOD - VIEW_DELAY);
  v_awready = s_axil_awready;
  v_wready = s_axil_wready;
  v_bvalid = s_axil_bvalid;
  v_bresp = s_axil_bresp;
  v_arready = s_axil_arready;
  v_rvalid = s_axil_rvalid;
  v_rdata = s_axil_rdata;
  v_rresp = s_axil_rresp;
end

// status: 0 answered, 1 never accepted in the master's view, 2 accepted but no response
task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                          output int status, output longint accept_edge, output int wait_cycles);
  bit aw_done;
  bit w_done;
  int n;
  resp = 2'bxx;
  accept_edge = 0;
  wait_cycles = 0;
  @(posedge axil_clk);
  #DRIVE_DELAY;
  s_axil_awaddr = addr;
  s_axil_awvalid = 1'b1;
  s_axil_wdata = data;
  s_axil_wstrb = 4'hF;
  s_axil_wvalid = 1'b1;
  aw_done = 1'b0;
  w_done = 1'b0;
  n = 0;
  while (!(aw_done && w_done) && n < HANDSHAKE_BOUND) begin
    @(posedge axil_clk);
    n++;
    if (s_axil_awvalid && v_awready === 1'b1)
      aw_done = 1'b1;
    if (s_axil_wvalid && v_wready === 1'b1)
      w_done = 1'b1;
    if (aw_done && w_done)
      accept_edge = $time;
    #DRIVE_DELAY;
    if (aw_done)
      s_axil_awvalid = 1'b0;
    if (w_done)
      s_axil_wvalid = 1'b0;
  end
  wait_cycles = n;
  if (!(aw_done && w_done)) begin
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    status = 1;
    return;
  end
  n = 0;
  status = 2;
  while (n < RESPONSE_BOUND) begin
    @(posedge axil_clk);
    n++;
    if (v_bvalid === 1'b1) begin
      resp = v_bresp;
      status = 0;
      break;
    end
  end
  #DRIVE_DELAY;
endtask

task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                         output int status, output longint accept_edge, output int wait_cycles);
  bit ar_done;
  int n;
  data = 32'hxxxx_xxxx;
  resp = 2'bxx;
  accept_edge = 0;
  @(posedge axil_clk);
  #DRIVE_DELAY;
  s_axil_araddr = addr;
  s_axil_arvalid = 1'b1;
  ar_done = 1'b0;
  n = 0;
  while (!ar_done && n < HANDSHAKE_BOUND) begin
    @(posedge axil_clk);
    n++;
    if (s_axil_arvalid && v_arready === 1'b1) begin
      ar_done = 1'b1;
      accept_edge = $time;
    end
    #DRIVE_DELAY;
    if (ar_done)
      s_axil_arvalid = 1'b0;
  end
  wait_cycles = n;
  if (!ar_done) begin
    s_axil_arvalid = 1'b0;
    status = 1;
    return;
  end
  n = 0;
  status = 2;
  while (n < RESPONSE_BOUND) begin
    @(posedge axil_clk);
    n++;
    if (v_rvalid === 1'b1) begin
      data = v_rdata;
      resp = v_rresp;
      status = 0;
      break;
    end
  end
  #DRIVE_DELAY;
endtask
