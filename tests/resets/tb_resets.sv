`timescale 1ps/1ps

module tb_resets;

  `include "eaw_ports.svh"

  // sweep 2 finds the accept cycle this long after its first edge
  localparam int PROBE_DELAY = 200;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4541_5701;

  // stripe shape of both legal sets
  localparam int W = 64;
  localparam int H = 8;
  localparam int N = W * H;
  localparam int STRIPE_BOUND = 3000;   // core cycles from offering a stripe to its last output
  localparam int MAX_OUT = 2048;

  // data

  string data_dir;
  logic [43:0] config_a [256];
  logic [43:0] config_b [256];
  logic [15:0] in_data [N];
  logic [15:0] expect_a [N];
  logic [15:0] expect_b [N];

  // run state

  int failures;
  int points;
  bit verbose;

  `include "pixel_stream.svh"
  longint stripe_end_edge;    // edge that took output sample out_target - 1, 0 until then
  int out_target;

  function automatic void monitor_edge();
    if (record_streams() && out_count == out_target)
      stripe_end_edge = $time + 1;
  endfunction

  // AXI4-Lite master

  `include "axil_master.svh"

  // responses the master takes (BREADY and RREADY are always high)
  int b_total;
  int r_total;
  always @(posedge axil_clk) begin
    if (v_bvalid === 1'b1 && s_axil_bready)
      b_total++;
    if (v_rvalid === 1'b1 && s_axil_rready)
      r_total++;
  end

  function automatic string status_text(input int status);
    case (status)
      0: return "answered";
      1: return $sformatf("not accepted within %0d axil cycles", HANDSHAKE_BOUND);
      default: return $sformatf("accepted, no response within %0d axil cycles", RESPONSE_BOUND);
    endcase
  endfunction

  // a register write that must be answered OKAY; returns a complaint or ""
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, output string err);
    logic [1:0] resp;
    int status;
    longint edge_time;
    int cycles;
    axil_write(addr, data, resp, status, edge_time, cycles);
    err = "";
    if (status != 0)
      err = $sformatf("write 0x%03h: %s", addr, status_text(status));
    else if (resp !== OKAY)
      err = $sformatf("write 0x%03h = 0x%08h answered %0d, not OKAY", addr, data, resp);
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data, output string err);
    logic [1:0] resp;
    int status;
    longint edge_time;
    int cycles;
    axil_read(addr, data, resp, status, edge_time, cycles);
    err = "";
    if (status != 0)
      err = $sformatf("read 0x%03h: %s", addr, status_text(status));
    else if (resp !== OKAY)
      err = $sformatf("read 0x%03h answered %0d, not OKAY", addr, resp);
  endtask

  // common steps

  task automatic idle_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 16'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // both resets asserted between edges, held four axil cycles and released
  // together; returns once both domains are out of reset
  task automatic reset_both();
    @(negedge core_clk);
    #100;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    idle_inputs();
    release_resets(4, 6);
    #DRIVE_DELAY;
  endtask

  task automatic program_set(ref logic [43:0] writes [256], output string err);
    err = "";
    for (int i = 0; i < 256 && writes[i] !== 44'hFFF_0000_0000 && err == ""; i++)
      write_ok(writes[i][43:32], writes[i][31:0], err);
  endtask

  // the output of one stripe against the two legal outcomes:
  // returns "A", "B" or a complaint
  function automatic string judge_stripe(input int count, input int first);
    int bad_a;
    int bad_b;
    int framing;
    string first_framing;
    if (count == 0)
      return "no output sample";
    if (count != N)
      return $sformatf("%0d output samples, not %0d", count, N);
    if (first + N > MAX_OUT)
      return "bench error: output record overflow";
    bad_a = 0;
    bad_b = 0;
    framing = 0;
    first_framing = "";
    for (int i = 0; i < N; i++) begin
      if (out_data[first + i] !== expect_a[i])
        bad_a++;
      if (out_data[first + i] !== expect_b[i])
        bad_b++;
      if (out_user[first + i] !== (i == 0) || out_last[first + i] !== (i % W == W - 1)) begin
        if (framing == 0)
          first_framing = $sformatf("sample %0d TUSER %b TLAST %b", i, out_user[first + i], out_last[first + i]);
        framing++;
      end
    end
    if (framing != 0)
      return $sformatf("%0d samples with the wrong TUSER/TLAST for a %0d-wide stripe (first: %s)", framing, W,
                       first_framing);
    if (bad_a == 0)
      return "A";
    if (bad_b == 0)
      return "B";
    return $sformatf("output matches neither set A (%0d samples differ) nor set B (%0d differ)", bad_a, bad_b);
  endfunction

  task automatic report(input string name, input string err);
    points++;
    if (err != "") begin
      failures++;
      $display("FAIL %s: %s", name, err);
    end else if (verbose) begin
      $display("ok   %s", name);
    end
  endtask

  // sweep 1: AXI4-Lite reset at a deferred copy

  int outcome_a;
  int outcome_b;
  bit abort;

  function automatic bit is_axil_edge(input longint t);
    // core rising edges fall at CORE_LOW + n * CORE_PERIOD; axil_clk rises at even n
    return ((t - CORE_LOW) / CORE_PERIOD) % 2 == 0;
  endfunction

  function automatic string edge_kind(input longint t);
    if (is_axil_edge(t))
      return "an axil_clk edge";
    return "not an axil_clk edge";
  endfunction

  // phase: the first stripe's first sample is offered for a core_clk edge that
  // is not an axil_clk edge (0) or for one that is (1);
  // offset: axil_rst_n falls this long after the edge that took the stripe's last output sample
  task automatic sweep1_point(input int phase, input int offset);
    string err;
    string sub;
    string name;
    string outcome;
    logic [31:0] value;
    int taken;
    int n;
    int first;
    int apply_polls;
    bit stripe1_ok;
    longint assert_time;
    longint release_time;
    longint next_edge;

    err = "";
    name = $sformatf("sweep1 phase %0d axil_rst_n at +%0d ps", phase, offset);
    reset_both();
    // the stream records start again (between edges, so no monitor update is lost)
    out_count = 0;
    out_target = -1;
    stripe_end_edge = 0;
    m_axis_tready = 1'b1;

    // step 1: set A applied while idle
    program_set(config_a, sub);
    if (sub == "")
      write_ok(ADDR_CTRL, 32'h1, sub);
    apply_polls = 0;
    value = 32'h1;
    while (sub == "" && value[0] !== 1'b0 && apply_polls < 50) begin
      read_ok(ADDR_CTRL, value, sub);
      apply_polls++;
    end
    if (sub == "" && value[0] !== 1'b0)
      sub = "APPLY of set A still reads 1 after 50 reads";
    if (sub != "") begin
      report(name, {"setup: ", sub});
      return;
    end

    // step 2 and 3: a stripe at full rate, set B and APPLY written during its input
    @(posedge axil_clk);
    if (phase != 0)
      @(posedge core_clk);
    first = out_count;
    out_target = out_count + N;
    stripe_end_edge = 0;
    abort = 1'b0;
    stripe1_ok = 1'b0;
    assert_time = 0;
    release_time = 0;
    fork
      begin : stripe_one
        int start;
        start = in_taken;
        fork
          send_stripe(in_data, taken);
          begin
            string bsub;
            logic [31:0] ctrl;
            n = 0;
            while (in_taken == start && n < STRIPE_BOUND) begin
              @(negedge core_clk);
              n++;
            end
            bsub = "";
            if (in_taken == start)
              bsub = "the first stripe's first sample was not taken";
            if (bsub == "")
              program_set(config_b, bsub);
            if (bsub == "")
              write_ok(ADDR_CTRL, 32'h1, bsub);
            if (bsub == "") begin
              read_ok(ADDR_CTRL, ctrl, bsub);
              if (bsub == "" && ctrl[0] !== 1'b1)
                bsub = $sformatf("CTRL reads 0x%08h after APPLY during the stripe, APPLY should read 1", ctrl);
              if (bsub == "" && out_count >= out_target)
                bsub = "set B's APPLY came after the first stripe had drained";
            end
            if (bsub != "")
              sub = bsub;
          end
        join
        n = 0;
        while (out_count < out_target && n < STRIPE_BOUND) begin
          @(negedge core_clk);
          n++;
        end
        if (sub == "" && taken != N)
          sub = $sformatf("the first stripe's input took %0d of %0d samples", taken, N);
        if (sub == "" && out_count != out_target)
          sub = $sformatf("the first stripe gave %0d of %0d output samples", out_count - first, N);
        if (sub == "") begin
          outcome = judge_stripe(N, first);
          if (outcome == "B")
            sub = "the first stripe, run with set A, gave the output of set B";
          else if (outcome != "A")
            sub = {"the first stripe, run with set A: ", outcome};
        end
        stripe1_ok = sub == "";
        abort = !stripe1_ok;
      end
      begin : injector
        // steps 4 and 5: axil_rst_n alone, offset after the last output sample
        wait (stripe_end_edge != 0 || abort);
        if (!abort) begin
          #(stripe_end_edge + offset - $time);
          axil_rst_n = 1'b0;
          assert_time = $time;
          #(2 * AXIL_PERIOD);
          axil_rst_n = 1'b1;
          release_time = $time;
        end
      end
    join
    if (!stripe1_ok) begin
      report(name, {"setup: ", sub});
      return;
    end
    // where the assertion fell: before which core_clk edge
    next_edge = stripe_end_edge;
    while (next_edge <= assert_time)
      next_edge += CORE_PERIOD;
    name = $sformatf("%s (%0d ps before core edge k+%0d, %s)", name, next_edge - assert_time,
                     (next_edge - stripe_end_edge) / CORE_PERIOD, edge_kind(next_edge));

    // step 6: reprogram nothing and offer a 64 x 8 stripe
    repeat (8) @(posedge axil_clk);
    first = out_count;
    out_target = out_count + N;
    stripe_end_edge = 0;
    send_stripe(in_data, taken);
    n = 0;
    while (out_count < out_target && n < STRIPE_BOUND) begin
      @(negedge core_clk);
      n++;
    end
    // samples beyond the stripe
    repeat (64) @(negedge core_clk);
    if (taken != N) begin
      err = $sformatf("the input took %0d of the stripe's %0d samples within %0d core cycles", taken, N,
                      STRIPE_BOUND);
    end else if (out_count - first == 0) begin
      err = $sformatf("stall: all %0d input samples taken, no output sample within %0d core cycles", N,
                      STRIPE_BOUND);
    end else if (out_count - first < N) begin
      err = $sformatf("stall: %0d of %0d output samples within %0d core cycles", out_count - first, N,
                      STRIPE_BOUND);
    end else begin
      outcome = judge_stripe(out_count - first, first);
      if (outcome == "A")
        outcome_a++;
      else if (outcome == "B")
        outcome_b++;
      else
        err = outcome;
    end
    if (err != "") begin
      // what the registers say, for the report
      logic [31:0] status;
      logic [31:0] ctrl;
      string rsub;
      read_ok(ADDR_STATUS, status, rsub);
      if (rsub == "")
        read_ok(ADDR_CTRL, ctrl, rsub);
      if (rsub == "")
        err = $sformatf("%s; then STATUS.ACTIVE %0d BUSY %0d, CTRL.APPLY %0d, s_axis_tready %b", err, status[0],
                        status[1], ctrl[0], s_axis_tready);
      else
        err = {err, "; ", rsub};
    end else if (verbose) begin
      name = {name, " -> set ", outcome};
    end
    report(name, err);
  endtask

  // sweep 2: core reset in an accept cycle

  // core_rst_n falls lead ps before the axil_clk edge that ends the accept
  // cycle of a write of IRQ_ENABLE (is_read 0) or a read of ID (is_read 1)
  task automatic sweep2_point(input bit is_read, input int lead);
    string err;
    string name;
    string sub;
    logic [1:0] resp;
    logic [31:0] data;
    int status;
    int wait_cycles;
    longint master_edge;
    longint accept_end;
    longint release_time;
    bit found;
    int b_before;
    int r_before;

    string kind;
    string handshake;
    string valid;
    kind = "write IRQ_ENABLE";
    handshake = "write address and data";
    valid = "BVALID";
    if (is_read) begin
      kind = "read ID";
      handshake = "read address";
      valid = "RVALID";
    end
    err = "";
    name = $sformatf("sweep2 %s, core_rst_n %0d ps before the accept edge", kind, lead);
    reset_both();
    repeat (4) @(posedge axil_clk);
    #DRIVE_DELAY;
    b_before = b_total;
    r_before = r_total;
    found = 1'b0;
    accept_end = 0;
    release_time = 0;
    fork
      begin : probe
        // the accept cycle: the master's valids and the slave's readies all
        // high at the ports after an edge; it ends at the next edge
        for (int n = 0; n < HANDSHAKE_BOUND && !found; n++) begin
          @(posedge axil_clk);
          #PROBE_DELAY;
          if (is_read ? (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
                      : (s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1 && s_axil_awready === 1'b1
                         && s_axil_wready === 1'b1)) begin
            found = 1'b1;
            accept_end = $time - PROBE_DELAY + AXIL_PERIOD;
          end
        end
        if (found) begin
          #(accept_end - lead - $time);
          core_rst_n = 1'b0;
          #(4 * AXIL_PERIOD);
          core_rst_n = 1'b1;
          release_time = $time;
        end
      end
      begin : master
        if (is_read)
          axil_read(ADDR_ID, data, resp, status, master_edge, wait_cycles);
        else
          axil_write(ADDR_IRQ_ENABLE, 32'h0000_001F, resp, status, master_edge, wait_cycles);
      end
    join
    if (!found) begin
      report(name, "no accept cycle: the slave never raised its readies with the master's valids high");
      return;
    end
    // quiet time after the release for late or extra responses
    while ($time < release_time + RESPONSE_BOUND * AXIL_PERIOD)
      @(posedge axil_clk);
    #DRIVE_DELAY;

    if (status == 2 && master_edge == accept_end)
      err = $sformatf("the master completed the %s handshake at the accept edge (%0d ps), the slave never gave %s",
                      handshake, master_edge, valid);
    else if (status == 2)
      err = $sformatf("the master completed the handshake at %0d ps (%0d axil cycles after the accept edge), no response within %0d axil cycles",
                      master_edge, (master_edge - accept_end) / AXIL_PERIOD, RESPONSE_BOUND);
    else if (status == 1)
      err = $sformatf("not accepted in the master's view within %0d axil cycles, also after the reset",
                      HANDSHAKE_BOUND);
    else if (resp !== OKAY)
      err = $sformatf("response %0d, not OKAY", resp);
    else if (is_read && data !== ID_VALUE)
      err = $sformatf("ID reads 0x%08h, not 0x%08h", data, ID_VALUE);

    if (err == "" && is_read && (r_total - r_before != 1 || b_total != b_before))
      err = $sformatf("%0d read responses and %0d write responses for one read", r_total - r_before,
                      b_total - b_before);
    if (err == "" && !is_read && (b_total - b_before != 1 || r_total != r_before))
      err = $sformatf("%0d write responses and %0d read responses for one write", b_total - b_before,
                      r_total - r_before);

    // the write, answered, has taken effect (IRQ_ENABLE is kept by a core reset)
    if (err == "" && !is_read) begin
      read_ok(ADDR_IRQ_ENABLE, data, sub);
      if (sub != "")
        err = {"read back: ", sub};
      else if (data !== 32'h1F)
        err = $sformatf("IRQ_ENABLE reads 0x%08h after its write was answered OKAY", data);
    end

    if (verbose && err == "") begin
      if (master_edge == accept_end)
        name = {name, ": accepted at the accept edge and answered"};
      else
        name = {name, $sformatf(": presented again, accepted %0d axil cycles after the release and answered",
                                (master_edge - release_time + AXIL_PERIOD - 1) / AXIL_PERIOD)};
    end
    report(name, err);
  endtask

  // watchdog

  // every wait of the bench is bounded; this catches a bench that hangs anyway
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 3_000_000;
    #(limit_ns * 1000);
    $display("FAIL watchdog: the run did not end within %0d ns of simulated time", limit_ns);
    $display("FAIL");
    $fflush();
    $c("std::exit(1);");
  end

  // main

  initial begin
    string which;
    int step;
    int span;
    int phases;
    int f1_fail;
    int f2_fail;
    int f1_points;
    int f2_points;
    longint started;

    set_port_defaults();
    in_taken = 0;
    out_count = 0;
    out_target = -1;
    stripe_end_edge = 0;
    b_total = 0;
    r_total = 0;
    failures = 0;
    points = 0;
    outcome_a = 0;
    outcome_b = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "build/resets/data";
    if (!$value$plusargs("sweep=%s", which))
      which = "both";
    if (!$value$plusargs("step=%d", step))
      step = 150;
    if (!$value$plusargs("span=%d", span))
      span = 19000;
    if (!$value$plusargs("phases=%d", phases))
      phases = 2;

    for (int i = 0; i < 256; i++) begin
      config_a[i] = 44'hFFF_0000_0000;
      config_b[i] = 44'hFFF_0000_0000;
    end
    for (int i = 0; i < N; i++) begin
      in_data[i] = 16'hxxxx;
      expect_a[i] = 16'hxxxx;
      expect_b[i] = 16'hxxxx;
    end
    $readmemh({data_dir, "/config_a.hex"}, config_a);
    $readmemh({data_dir, "/config_b.hex"}, config_b);
    $readmemh({data_dir, "/input.hex"}, in_data);
    $readmemh({data_dir, "/expect_a.hex"}, expect_a);
    $readmemh({data_dir, "/expect_b.hex"}, expect_b);
    if ($isunknown(in_data[N - 1]) || $isunknown(expect_a[N - 1]) || $isunknown(expect_b[N - 1])
        || config_a[0] === 44'hFFF_0000_0000 || config_b[0] === 44'hFFF_0000_0000) begin
      $display("FAIL data files missing or short in %s (run gen_data.py)", data_dir);
      $display("FAIL");
      $fflush();
      $c("std::exit(1);");
    end

    $display("tb_resets: core_clk %0d ps, axil_clk %0d ps, master view delay %0d ps, data %s", CORE_PERIOD,
             AXIL_PERIOD, VIEW_DELAY, data_dir);

    f1_fail = 0;
    f2_fail = 0;
    f1_points = 0;
    f2_points = 0;

    if (which == "both" || which == "1") begin
      started = $time;
      $display("sweep 1: axil_rst_n alone around a deferred copy, %0d phase(s), +50 to +%0d ps every %0d ps",
               phases, span, step);
      for (int phase = 0; phase < phases; phase++)
        for (int offset = 50; offset <= span; offset += step)
          sweep1_point(phase, offset);
      f1_points = points;
      f1_fail = failures;
      $display("sweep 1: %0d points, %0d failing; the next stripe ran with set A in %0d, with set B in %0d",
               f1_points, f1_fail, outcome_a, outcome_b);
    end

    if (which == "both" || which == "2") begin
      int leads [$];
      for (int lead = 100; lead <= 950; lead += 50)
        leads.push_back(lead);
      leads.push_back(990);
      leads.push_back(1100);
      leads.push_back(1500);
      $display("sweep 2: core_rst_n alone in the AXI4-Lite accept cycle, %0d leads, write and read",
               leads.size());
      foreach (leads[i]) begin
        sweep2_point(1'b0, leads[i]);
        sweep2_point(1'b1, leads[i]);
      end
      f2_points = points - f1_points;
      f2_fail = failures - f1_fail;
      $display("sweep 2: %0d points, %0d failing", f2_points, f2_fail);
    end

    if (points == 0) begin
      $display("FAIL no point ran (+sweep=%s)", which);
      failures++;
    end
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
