`timescale 1ps/1ps

module tb_widths;

  `include "eaw_ports.svh"

  localparam int APPLY_POLLS = 50;
  localparam int WEIGHT_DEPTH = 16;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PARAMS = 12'h020;
  localparam logic [43:0] END_OF_SET = 44'hFFF_0000_0000;

  // data files
  localparam int MAX_STRIPES = 64;
  localparam int SET_WORDS = 128;
  localparam int MAX_SAMPLES = 262144;

  // apply modes of the plan
  localparam int SAME_SET = 0;
  localparam int DURING_PREVIOUS = 1;
  localparam int AFTER_DRAIN = 2;

  localparam int LATENCY_BOUND = 200;   // largest C of the specification
  localparam int HOLD_CYCLES = 64;      // idle cycles after the last stripe

  // random stalls: m_axis_tready high for 1 to 128 cycles, then low for 1 to
  // 12, or one time in 32 for 200 to 500; s_axis_tvalid low for 1 to 8
  // cycles after one sample in 16, or 50 to 150 after one in 256
  localparam int unsigned STALL_SEED = 32'h6A09_E667;
  localparam int unsigned GAP_SEED = 32'hBB67_AE85;

  string data_dir;
  logic [31:0] plan [MAX_STRIPES];
  logic [43:0] config_words [MAX_STRIPES * SET_WORDS];

  // bit 16 marks a word read from the file, since Verilator holds no X
  logic [16:0] input_words [MAX_SAMPLES];
  logic [16:0] expect_words [MAX_SAMPLES];

  int stripes;
  int widths [MAX_STRIPES];
  int heights [MAX_STRIPES];
  int counts [MAX_STRIPES];
  int bases [MAX_STRIPES];

  // per stripe, from the monitor
  longint first_in [MAX_STRIPES];
  longint last_in [MAX_STRIPES];
  longint first_out [MAX_STRIPES];
  longint last_out [MAX_STRIPES];
  int mismatches [MAX_STRIPES];
  int worst [MAX_STRIPES];
  int first_miss [MAX_STRIPES];
  logic [15:0] first_miss_value [MAX_STRIPES];
  int framing [MAX_STRIPES];
  int held_changes [MAX_STRIPES];
  bit early_start [MAX_STRIPES];
  bit early_output [MAX_STRIPES];

  function automatic int plan_sequence(input int k);
    return int'(plan[k][31:28]);
  endfunction

  function automatic bit plan_reduced(input int k);
    return plan[k][3];
  endfunction

  function automatic bit plan_stalls(input int k);
    return plan[k][2];
  endfunction

  function automatic int plan_mode(input int k);
    return int'(plan[k][1:0]);
  endfunction

  // monitor

  longint cycle;
  longint free_cycles;
  int in_stripe;
  int in_index;
  int out_stripe;
  int out_index;
  int extra_inputs;
  int extra_outputs;
  bit input_gap;
  bit held;
  logic [17:0] held_word;

  // m_axis_tready statistics of a sequence
  int low_run;
  int longest_low_run;
  longint low_cycles;

  function automatic void take_input();
    if (in_stripe >= stripes) begin
      extra_inputs++;
      return;
    end
    if (in_index == 0) begin
      first_in[in_stripe] = cycle;
      // the previous stripe's last output must have left first
      if (in_stripe > 0 && out_stripe < in_stripe)
        early_start[in_stripe] = 1'b1;
    end
    if (in_index == counts[in_stripe] - 1)
      last_in[in_stripe] = cycle;
    in_index++;
    if (in_index == counts[in_stripe]) begin
      in_stripe++;
      in_index = 0;
    end
  endfunction

  function automatic void take_output();
    int k;
    int difference;
    logic [15:0] model;
    if (out_stripe >= stripes) begin
      extra_outputs++;
      return;
    end
    k = out_stripe;
    if (in_stripe < k || (in_stripe == k && in_index == 0))
      early_output[k] = 1'b1;
    if (out_index == 0)
      first_out[k] = cycle;

    model = expect_words[bases[k] + out_index][15:0];
    if (m_axis_tdata !== model) begin
      if (mismatches[k] == 0) begin
        first_miss[k] = out_index;
        first_miss_value[k] = m_axis_tdata;
      end
      mismatches[k]++;
      difference = int'(m_axis_tdata) - int'(model);
      if (difference < 0)
        difference = -difference;
      if ($isunknown(m_axis_tdata))
        difference = 65535;
      if (difference > worst[k])
        worst[k] = difference;
    end
    if (m_axis_tuser !== (out_index == 0) || m_axis_tlast !== (out_index % widths[k] == widths[k] - 1))
      framing[k]++;

    out_index++;
    if (out_index == counts[k]) begin
      last_out[k] = cycle;
      out_stripe++;
      out_index = 0;
    end
  endfunction

  // runs 1 ps before each core_clk rising edge with the values that the edge takes
  function automatic void monitor_edge();
    cycle++;
    if (m_axis_tready === 1'b1 && !input_gap)
      free_cycles++;
    if (m_axis_tready === 1'b0) begin
      low_cycles++;
      low_run++;
      if (low_run > longest_low_run)
        longest_low_run = low_run;
    end else begin
      low_run = 0;
    end

    // an output sample offered and not taken must hold
    if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_word))
      held_changes[out_stripe < stripes ? out_stripe : stripes - 1]++;
    held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      take_input();
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_output();
  endfunction

  // random runs

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  bit stalls_on;

  initial begin
    int unsigned state;
    int left;
    state = STALL_SEED;
    left = 0;
    forever begin
      @(negedge core_clk);
      if (!stalls_on) begin
        m_axis_tready = 1'b1;
        left = 0;
      end else if (left > 0) begin
        left--;
      end else if (m_axis_tready) begin
        m_axis_tready = 1'b0;
        if (next_random(state) % 32 == 0)
          left = 199 + int'(next_random(state) % 301);
        else
          left = int'(next_random(state) % 12);
      end else begin
        m_axis_tready = 1'b1;
        left = int'(next_random(state) % 128);
      end
    end
  end

  // pixel stream

  int unsigned gap_state;

  // free cycles (m_axis_tready high, no input gap) that a stripe may take
  // from its first offered sample to its last output sample
  function automatic longint budget(input int k);
    longint cycles;
    cycles = 2 * (counts[k] + 8 * widths[k]) + 1000;
    if (k > 0 && plan_mode(k) == SAME_SET)
      cycles += 8 * widths[k - 1] + LATENCY_BOUND;
    return cycles;
  endfunction

  // stripe k at one sample a cycle, or with random gaps; returns 0 on a time-out
  task automatic send_stripe(input int k, input bit gaps, input longint start_free, output bit ok);
    int taken;
    int previous;
    int gap;
    @(negedge core_clk);
    previous = -1;
    gap = 0;
    ok = 1'b1;
    forever begin
      taken = in_stripe > k ? counts[k] : (in_stripe == k ? in_index : 0);
      if (taken >= counts[k])
        break;
      if (free_cycles - start_free > budget(k)) begin
        ok = 1'b0;
        break;
      end
      if (gaps && taken != previous && taken > 0 && gap == 0) begin
        if (next_random(gap_state) % 16 == 0)
          gap = 1 + int'(next_random(gap_state) % 8);
        else if (next_random(gap_state) % 256 == 0)
          gap = 50 + int'(next_random(gap_state) % 101);
      end
      previous = taken;
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        input_gap = 1'b1;
        gap--;
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = input_words[bases[k] + taken][15:0];
        s_axis_tuser = taken == 0;
        s_axis_tlast = taken % widths[k] == widths[k] - 1;
        input_gap = 1'b0;
      end
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    input_gap = 1'b0;
  endtask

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

  // shadow set of stripe k, then 1 to APPLY
  task automatic write_set(input int k, output string err);
    logic [43:0] word;
    err = "";
    for (int i = 0; i < SET_WORDS && err == ""; i++) begin
      word = config_words[k * SET_WORDS + i];
      if (word === END_OF_SET)
        break;
      write_ok(word[43:32], word[31:0], err);
    end
    if (err == "")
      write_ok(ADDR_CTRL, 32'h1, err);
  endtask

  task automatic wait_applied(output string err);
    logic [31:0] ctrl;
    int polls;
    err = "";
    ctrl = 32'h1;
    polls = 0;
    while (err == "" && ctrl[0] !== 1'b0 && polls < APPLY_POLLS) begin
      read_ok(ADDR_CTRL, ctrl, err);
      polls++;
    end
    if (err == "" && ctrl[0] !== 1'b0)
      err = $sformatf("APPLY still reads 1 after %0d reads", APPLY_POLLS);
  endtask

  // results

  int failures;
  int reported;
  longint send_free [MAX_STRIPES];

  function automatic string stripe_name(input int k);
    return $sformatf("stripe %0d (sequence %0d), %0d x %0d", k + 1, plan_sequence(k), widths[k], heights[k]);
  endfunction

  task automatic stop_run(input string message);
    $display("FAIL %s", message);
    $display("FAIL");
    $fflush();
    $c("std::exit(1);");
  endtask

  // waits for the last output sample of every stripe up to k and reports each
  task automatic report_through(input int k);
    string details;
    string gain;
    longint first_c;
    longint last_c;
    bit bad;
    while (reported <= k) begin
      while (out_stripe <= reported) begin
        if (free_cycles - send_free[reported] > budget(reported))
          stop_run($sformatf("%s: %0d of %0d output samples after %0d free cycles (input took %0d)",
                             stripe_name(reported), out_stripe == reported ? out_index : 0,
                             counts[reported], budget(reported),
                             in_stripe > reported ? counts[reported] : in_index));
        @(negedge core_clk);
      end

      // latency and pace at full rate, 7 * W + C with C at most LATENCY_BOUND
      details = "";
      first_c = first_out[reported] - first_in[reported] - 7 * widths[reported];
      last_c = last_out[reported] - last_in[reported] - 7 * widths[reported];
      if (!plan_stalls(reported))
        details = $sformatf(", C %0d", first_c);
      if (mismatches[reported] != 0)
        details = {details, $sformatf(", first at row %0d, column %0d (%0d, model %0d)",
                                      first_miss[reported] / widths[reported],
                                      first_miss[reported] % widths[reported], first_miss_value[reported],
                                      expect_words[bases[reported] + first_miss[reported]][15:0])};
      gain = plan_reduced(reported) ? "reduced" : "unity";
      $display("%s, %s gain: %0d of %0d samples differ from the model, worst by %0d%s",
               stripe_name(reported), gain, mismatches[reported], counts[reported], worst[reported], details);

      bad = 1'b0;
      if (!plan_stalls(reported) && (last_in[reported] - first_in[reported] != counts[reported] - 1
          || first_c != last_c || first_c < 0 || first_c > LATENCY_BOUND)) begin
        $display("FAIL %s: input over %0d cycles, output over %0d, latency 7 * W + %0d at the first sample and 7 * W + %0d at the last",
                 stripe_name(reported), last_in[reported] - first_in[reported] + 1,
                 last_out[reported] - first_out[reported] + 1, first_c, last_c);
        bad = 1'b1;
      end
      if (framing[reported] != 0) begin
        $display("FAIL %s: %0d output samples with the wrong TUSER or TLAST", stripe_name(reported), framing[reported]);
        bad = 1'b1;
      end
      if (held_changes[reported] != 0) begin
        $display("FAIL %s: the output changed %0d times while m_axis_tready was low", stripe_name(reported),
                 held_changes[reported]);
        bad = 1'b1;
      end
      if (early_start[reported]) begin
        $display("FAIL %s: first input sample taken before the previous stripe's last output sample", stripe_name(reported));
        bad = 1'b1;
      end
      if (early_output[reported]) begin
        $display("FAIL %s: output sample taken before the stripe's first input sample", stripe_name(reported));
        bad = 1'b1;
      end
      if (mismatches[reported] != 0 || bad)
        failures++;
      reported++;
    end
  endtask

  // interrupt bits of a sequence: both done bits set, no framing bit
  task automatic check_interrupts(input int number);
    logic [31:0] status;
    string err;
    repeat (4) @(negedge core_clk);
    read_ok(ADDR_IRQ_STATUS, status, err);
    if (err == "" && status[4:0] !== 5'b00011)
      err = $sformatf("IRQ_STATUS reads 0x%02h, not 0x03", status[4:0]);
    if (err == "")
      write_ok(ADDR_IRQ_STATUS, 32'h1F, err);
    if (err != "")
      stop_run($sformatf("end of sequence %0d: %s", number, err));
  endtask

  // stripes

  task automatic run_stripes();
    string err;
    string config_err;
    bit sent;
    int number;
    number = 0;
    for (int k = 0; k < stripes; k++) begin

      // a new sequence starts from a drained engine with its own stall setting
      if (plan_sequence(k) != number) begin
        if (k > 0) begin
          report_through(k - 1);
          check_interrupts(number);
          $display("sequence %0d ends: m_axis_tready low for %0d cycles, longest run %0d",
                   number, low_cycles, longest_low_run);
        end
        number = plan_sequence(k);
        stalls_on = plan_stalls(k);
        low_cycles = 0;
        longest_low_run = 0;
      end

      // set of the stripe
      if (plan_mode(k) == AFTER_DRAIN) begin
        if (k > 0)
          report_through(k - 1);
        write_set(k, err);
        if (err != "")
          stop_run($sformatf("%s: set: %s", stripe_name(k), err));
      end
      if (plan_mode(k) != SAME_SET) begin
        if (k > 0)
          report_through(k - 1);
        wait_applied(err);
        if (err != "")
          stop_run($sformatf("%s: set: %s", stripe_name(k), err));
      end

      $display("%s: offered at %0d ns", stripe_name(k), $time / 1000);

      // the next set is written while this stripe runs
      send_free[k] = free_cycles;
      config_err = "";
      fork
        begin
          send_stripe(k, plan_stalls(k), send_free[k], sent);
        end
        begin
          if (k + 1 < stripes && plan_mode(k + 1) == DURING_PREVIOUS && plan_sequence(k + 1) == number)
            write_set(k + 1, config_err);
        end
      join
      if (!sent)
        stop_run($sformatf("%s: the input took %0d of %0d samples within %0d free cycles", stripe_name(k),
                           in_stripe > k ? counts[k] : in_index, counts[k], budget(k)));
      if (config_err != "")
        stop_run($sformatf("%s: next set: %s", stripe_name(k), config_err));
    end

    report_through(stripes - 1);
    check_interrupts(number);
    $display("sequence %0d ends: m_axis_tready low for %0d cycles, longest run %0d", number, low_cycles,
             longest_low_run);
    stalls_on = 1'b0;
    repeat (HOLD_CYCLES) @(negedge core_clk);
    if (extra_inputs != 0 || extra_outputs != 0)
      $display("FAIL %0d input and %0d output samples beyond the last stripe", extra_inputs, extra_outputs);
  endtask

  // data

  task automatic load_data();
    int total;
    for (int k = 0; k < MAX_STRIPES; k++)
      plan[k] = 32'h0;
    for (int i = 0; i < MAX_STRIPES * SET_WORDS; i++)
      config_words[i] = END_OF_SET;
    $readmemh({data_dir, "/plan.hex"}, plan);
    $readmemh({data_dir, "/config.hex"}, config_words);

    stripes = 0;
    total = 0;
    while (stripes < MAX_STRIPES && plan[stripes][27:16] != 12'd0) begin
      widths[stripes] = int'(plan[stripes][27:16]);
      heights[stripes] = int'(plan[stripes][15:4]);
      counts[stripes] = widths[stripes] * heights[stripes];
      bases[stripes] = total;
      total += counts[stripes];
      stripes++;
    end
    if (stripes == 0 || total > MAX_SAMPLES)
      stop_run($sformatf("plan in %s missing or too large (run gen_data.py)", data_dir));

    for (int i = 0; i < total; i++) begin
      input_words[i] = 17'h0;
      expect_words[i] = 17'h0;
    end
    $readmemh({data_dir, "/input.hex"}, input_words, 0, total - 1);
    $readmemh({data_dir, "/expect.hex"}, expect_words, 0, total - 1);
    if (input_words[total - 1][16] !== 1'b1 || expect_words[total - 1][16] !== 1'b1
        || config_words[(stripes - 1) * SET_WORDS] === END_OF_SET)
      stop_run($sformatf("data files in %s short (run gen_data.py)", data_dir));
    $display("tb_widths: %0d stripes, %0d samples, core_clk %0d ps, axil_clk %0d ps, data %s", stripes, total,
             CORE_PERIOD, AXIL_PERIOD, data_dir);
  endtask

  // watchdog

  // every wait of the bench is bounded; this catches a bench that hangs anyway
  initial begin
    longint limit;
    wait (stripes > 0);
    limit = 0;
    for (int k = 0; k < stripes; k++)
      limit += 3 * budget(k) + 4000;
    #(limit * CORE_PERIOD);
    stop_run($sformatf("watchdog: the run did not end within %0d core cycles", limit));
  end

  // main

  initial begin
    logic [31:0] params;
    string err;
    set_port_defaults();
    cycle = 0;
    free_cycles = 0;
    in_stripe = 0;
    in_index = 0;
    out_stripe = 0;
    out_index = 0;
    extra_inputs = 0;
    extra_outputs = 0;
    input_gap = 1'b0;
    held = 1'b0;
    stalls_on = 1'b0;
    gap_state = GAP_SEED;
    failures = 0;
    reported = 0;
    for (int k = 0; k < MAX_STRIPES; k++) begin
      mismatches[k] = 0;
      worst[k] = 0;
      framing[k] = 0;
      held_changes[k] = 0;
      early_start[k] = 1'b0;
      early_output[k] = 1'b0;
    end

    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "build/widths/data";
    load_data();

    release_resets(4, 6);
    #DRIVE_DELAY;

    read_ok(ADDR_PARAMS, params, err);
    if (err == "" && params[7:0] !== WEIGHT_DEPTH[7:0])
      err = $sformatf("PARAMS reads %0d, the data have tables of %0d entries", params[7:0], WEIGHT_DEPTH);
    if (err != "")
      stop_run(err);

    run_stripes();

    if (failures == 0 && extra_inputs == 0 && extra_outputs == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("%0d of %0d stripes failed", failures, stripes);
      $display("FAIL");
      $fflush();
      $c("std::exit(1);");
    end
  end

endmodule
