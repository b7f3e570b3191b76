`timescale 1ps/1ps

module tb_weights;

  // clocks of the 1.06 GHz grade
  localparam int CORE_PERIOD = 943;
  localparam int CORE_HIGH = 471;
  localparam int CORE_LOW = CORE_PERIOD - CORE_HIGH;
  localparam int AXIL_PERIOD = 2 * CORE_PERIOD;
  localparam int FAB_PERIOD = 1000;

  // the master sees every slave output 1.0 ns late (port budget of s_axil_*)
  localparam int VIEW_DELAY = 1000;
  localparam int DRIVE_DELAY = 100;

  localparam int HANDSHAKE_BOUND = 64;  // axil cycles for a handshake in the master's view
  localparam int RESPONSE_BOUND = 20;   // axil cycles from a handshake to its response
  localparam int APPLY_POLLS = 50;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [43:0] END_OF_SET = 44'hFFF_0000_0000;

  // stripe of every run
  localparam int W = 64;
  localparam int H = 8;
  localparam int N = W * H;
  localparam int RUNS = 3;
  localparam int STRIPE_BOUND = 3000;   // core cycles from offering a stripe to its last output
  localparam int MAX_OUT = 2048;

  // step stimulus and the values stated for it
  localparam logic [15:0] LOW = 16'd1000;
  localparam logic [15:0] HIGH = 16'd2000;
  localparam logic [15:0] LEVEL1_STEP = 16'd1125;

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

  // data

  string data_dir;
  logic [43:0] config_words [RUNS * 256];
  logic [15:0] expect_words [RUNS * N];

  // pixel stream monitors, updated 1 ps before each core_clk rising edge
  // with the values that the edge takes
  int in_taken;
  int out_count;
  logic [15:0] out_data [MAX_OUT];
  bit out_user [MAX_OUT];
  bit out_last [MAX_OUT];
  int failures;

  // clocks

  // One process drives both related clocks, so their common rising edges fall
  // in one evaluation; axil_clk rises with every second core_clk rise.
  initial begin
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(CORE_LOW - 1);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        in_taken++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (out_count < MAX_OUT) begin
          out_data[out_count] = m_axis_tdata;
          out_user[out_count] = m_axis_tuser;
          out_last[out_count] = m_axis_tlast;
        end
        out_count++;
      end
      #1;
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #CORE_HIGH;
      core_clk = 1'b0;
    end
  end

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

  // AXI4-Lite master

  // The master acts only at its rising edges, so its view of a slave output
  // at an edge is that output sampled VIEW_DELAY before the edge.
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

  // returns a complaint, or "" for a write answered OKAY
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, output string err);
    bit aw_done;
    bit w_done;
    int n;
    err = "";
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
      #DRIVE_DELAY;
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
    end
    if (!(aw_done && w_done)) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      err = $sformatf("write 0x%03h not accepted within %0d axil cycles", addr, HANDSHAKE_BOUND);
      return;
    end
    err = $sformatf("write 0x%03h got no response within %0d axil cycles", addr, RESPONSE_BOUND);
    for (n = 0; n < RESPONSE_BOUND; n++) begin
      @(posedge axil_clk);
      if (v_bvalid === 1'b1) begin
        err = "";
        if (v_bresp !== OKAY)
          err = $sformatf("write 0x%03h = 0x%08h answered %0d, not OKAY", addr, data, v_bresp);
        break;
      end
    end
    #DRIVE_DELAY;
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data, output string err);
    bit ar_done;
    int n;
    err = "";
    data = 32'hxxxx_xxxx;
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    ar_done = 1'b0;
    n = 0;
    while (!ar_done && n < HANDSHAKE_BOUND) begin
      @(posedge axil_clk);
      n++;
      if (s_axil_arvalid && v_arready === 1'b1)
        ar_done = 1'b1;
      #DRIVE_DELAY;
      if (ar_done)
        s_axil_arvalid = 1'b0;
    end
    if (!ar_done) begin
      s_axil_arvalid = 1'b0;
      err = $sformatf("read 0x%03h not accepted within %0d axil cycles", addr, HANDSHAKE_BOUND);
      return;
    end
    err = $sformatf("read 0x%03h got no response within %0d axil cycles", addr, RESPONSE_BOUND);
    for (n = 0; n < RESPONSE_BOUND; n++) begin
      @(posedge axil_clk);
      if (v_rvalid === 1'b1) begin
        data = v_rdata;
        err = "";
        if (v_rresp !== OKAY)
          err = $sformatf("read 0x%03h answered %0d, not OKAY", addr, v_rresp);
        break;
      end
    end
    #DRIVE_DELAY;
  endtask

  // configuration of one run, then APPLY until it reads 0
  task automatic apply_set(input int run, output string err);
    logic [31:0] ctrl;
    int polls;
    err = "";
    for (int i = 0; i < 256 && config_words[run * 256 + i] !== END_OF_SET && err == ""; i++)
      write_ok(config_words[run * 256 + i][43:32], config_words[run * 256 + i][31:0], err);
    if (err == "")
      write_ok(ADDR_CTRL, 32'h1, err);
    ctrl = 32'h1;
    polls = 0;
    while (err == "" && ctrl[0] !== 1'b0 && polls < APPLY_POLLS) begin
      read_ok(ADDR_CTRL, ctrl, err);
      polls++;
    end
    if (err == "" && ctrl[0] !== 1'b0)
      err = $sformatf("APPLY still reads 1 after %0d reads", APPLY_POLLS);
  endtask

  // stimulus

  function automatic int edge_column(input int run);
    return run == 0 ? 21 : 41;
  endfunction

  function automatic logic [15:0] input_sample(input int run, input int index);
    return index % W < edge_column(run) ? LOW : HIGH;
  endfunction

  // the values stated for a sample; returns 0 where only the model's output applies
  function automatic bit stated(input int run, input int index, output logic [15:0] value);
    int column;
    column = index % W;
    value = input_sample(run, index);
    if (run == 0) begin
      if (column == edge_column(run))
        value = LEVEL1_STEP;
      return 1'b1;
    end
    return column == edge_column(run) - 1;
  endfunction

  // one stripe with TUSER on its first sample and TLAST on the last sample
  // of each line, at full rate
  task automatic send_stripe(input int run, output int taken);
    int start;
    int cycles;
    @(negedge core_clk);
    start = in_taken;
    taken = 0;
    cycles = 0;
    while (taken < N && cycles < STRIPE_BOUND) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_sample(run, taken);
      s_axis_tuser = taken == 0;
      s_axis_tlast = taken % W == W - 1;
      @(negedge core_clk);
      cycles++;
      taken = in_taken - start;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // one run, counted in failures if any check misses
  task automatic run_one(input int run);
    string err;
    string name;
    int taken;
    int first;
    int count;
    int n;
    int model_misses;
    int stated_misses;
    int framing;
    int worst;
    int difference;
    int level;
    logic [15:0] value;
    logic [15:0] model;
    string shown;

    level = run + 1;
    name = $sformatf("run %0d (gain 16 on HL%0d and HH%0d, bright from column %0d)", level, level, level,
                     edge_column(run));
    apply_set(run, err);
    if (err != "") begin
      $display("FAIL %s: setup: %s", name, err);
      failures++;
      return;
    end

    first = out_count;
    send_stripe(run, taken);
    n = 0;
    while (out_count < first + N && n < STRIPE_BOUND) begin
      @(negedge core_clk);
      n++;
    end
    // samples beyond the stripe
    repeat (64) @(negedge core_clk);
    count = out_count - first;
    if (taken != N) begin
      $display("FAIL %s: the input took %0d of %0d samples within %0d core cycles", name, taken, N, STRIPE_BOUND);
      failures++;
      return;
    end
    if (count != N || out_count > MAX_OUT) begin
      $display("FAIL %s: %0d output samples, not %0d", name, count, N);
      failures++;
      return;
    end

    model_misses = 0;
    stated_misses = 0;
    framing = 0;
    worst = 0;
    for (int i = 0; i < N; i++) begin
      model = expect_words[run * N + i];
      if (out_data[first + i] !== model) begin
        model_misses++;
        difference = int'(out_data[first + i]) - int'(model);
        if (difference < 0)
          difference = -difference;
        if ($isunknown(out_data[first + i]))
          difference = 65535;
        if (difference > worst)
          worst = difference;
      end
      if (stated(run, i, value) && out_data[first + i] !== value)
        stated_misses++;
      if (out_user[first + i] !== (i == 0) || out_last[first + i] !== (i % W == W - 1))
        framing++;
    end

    // row 0 around the step, for the log
    shown = "";
    for (int column = edge_column(run) - 1; column <= edge_column(run) + 1; column++)
      shown = {shown, $sformatf(" %0d", out_data[first + column])};
    $display("%s: %0d of %0d samples differ from the model, worst by %0d; %0d miss the stated values; row 0, columns %0d to %0d:%s",
             name, model_misses, N, worst, stated_misses, edge_column(run) - 1, edge_column(run) + 1, shown);
    if (framing != 0)
      $display("FAIL %s: %0d samples with the wrong TUSER or TLAST for a %0d-wide stripe", name, framing, W);
    if (model_misses != 0 || stated_misses != 0 || framing != 0)
      failures++;
  endtask

  // watchdog

  // every wait of the bench is bounded; this catches a bench that hangs anyway
  initial begin
    #(64'd200_000 * 1000);
    $display("FAIL watchdog: the run did not end within 200,000 ns of simulated time");
    $display("FAIL");
    $fflush();
    $c("std::exit(1);");
  end

  // main

  initial begin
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
    in_taken = 0;
    out_count = 0;
    failures = 0;

    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "build/weights/data";
    for (int i = 0; i < RUNS * 256; i++)
      config_words[i] = END_OF_SET;
    for (int i = 0; i < RUNS * N; i++)
      expect_words[i] = 16'hxxxx;
    for (int run = 0; run < RUNS; run++) begin
      $readmemh($sformatf("%s/config_%0d.hex", data_dir, run + 1), config_words, run * 256);
      $readmemh($sformatf("%s/expect_%0d.hex", data_dir, run + 1), expect_words, run * N, run * N + N - 1);
    end
    for (int run = 0; run < RUNS; run++) begin
      if (config_words[run * 256] === END_OF_SET || $isunknown(expect_words[run * N + N - 1])) begin
        $display("FAIL data files of run %0d missing or short in %s (run gen_data.py)", run + 1, data_dir);
        $display("FAIL");
        $fflush();
        $c("std::exit(1);");
      end
    end

    $display("tb_weights: core_clk %0d ps, axil_clk %0d ps, data %s", CORE_PERIOD, AXIL_PERIOD, data_dir);

    // both resets released together between edges
    repeat (4) @(posedge axil_clk);
    #300;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (6) @(posedge axil_clk);
    #DRIVE_DELAY;

    for (int run = 0; run < RUNS; run++)
      run_one(run);

    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fflush();
      $c("std::exit(1);");
    end
  end

endmodule
