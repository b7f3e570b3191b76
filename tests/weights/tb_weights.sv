`timescale 1ps/1ps

module tb_weights;

  `include "eaw_ports.svh"

  localparam int APPLY_POLLS = 50;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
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

  // data

  string data_dir;
  logic [43:0] config_words [RUNS * 256];
  logic [15:0] expect_words [RUNS * N];

  `include "pixel_stream.svh"
  int failures;

  function automatic void monitor_edge();
    void'(record_streams());
  endfunction

  // AXI4-Lite master

  `include "axil_master.svh"

  // returns a complaint, or "" for a write answered OKAY
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, output string err);
    logic [1:0] resp;
    int status;
    longint accept_edge;
    int wait_cycles;
    axil_write(addr, data, resp, status, accept_edge, wait_cycles);
    err = "";
    if (status == 1)
      err = $sformatf("write 0x%03h not accepted within %0d axil cycles", addr, HANDSHAKE_BOUND);
    else if (status == 2)
      err = $sformatf("write 0x%03h got no response within %0d axil cycles", addr, RESPONSE_BOUND);
    else if (resp !== OKAY)
      err = $sformatf("write 0x%03h = 0x%08h answered %0d, not OKAY", addr, data, resp);
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data, output string err);
    logic [1:0] resp;
    int status;
    longint accept_edge;
    int wait_cycles;
    axil_read(addr, data, resp, status, accept_edge, wait_cycles);
    err = "";
    if (status == 1)
      err = $sformatf("read 0x%03h not accepted within %0d axil cycles", addr, HANDSHAKE_BOUND);
    else if (status == 2)
      err = $sformatf("read 0x%03h got no response within %0d axil cycles", addr, RESPONSE_BOUND);
    else if (resp !== OKAY)
      err = $sformatf("read 0x%03h answered %0d, not OKAY", addr, resp);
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
    logic [15:0] samples [N];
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

    for (int i = 0; i < N; i++)
      samples[i] = input_sample(run, i);
    first = out_count;
    send_stripe(samples, taken);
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
    set_port_defaults();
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

    release_resets(4, 6);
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
