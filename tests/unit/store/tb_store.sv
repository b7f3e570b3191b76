`timescale 1ns / 1ps

module tb_store #(
  parameter string STORE = "L1F",
  parameter int    SEED = 1
);

  import eaw_store_pkg::*;

  localparam bit WEIGHTS = STORE == "WT";
  localparam int SAMPLE_BITS = WEIGHTS ? 8 : 16;
  localparam int LANES = 64 / SAMPLE_BITS;
  localparam int MACROS = WEIGHTS ? 1 : 2;
  localparam int DEPTH = 16384;
  localparam int RUNS = 9;

  function automatic int pick_int(input int l1f, input int l1d, input int l1i, input int l23, input int wt);
    case (STORE)
      "L1F": return l1f;
      "L1D": return l1d;
      "L1I": return l1i;
      "L23": return l23;
      default: return wt;
    endcase
  endfunction

  function automatic logic [255:0] pick(input logic [255:0] l1f, input logic [255:0] l1d, input logic [255:0] l1i,
                                        input logic [255:0] l23, input logic [255:0] wt);
    case (STORE)
      "L1F": return l1f;
      "L1D": return l1d;
      "L1I": return l1i;
      "L23": return l23;
      default: return wt;
    endcase
  endfunction

  localparam int CHANNELS = pick_int(L1F_CHANNELS, L1D_CHANNELS, L1I_CHANNELS, L23_CHANNELS, WT_CHANNELS);
  localparam int READERS = pick_int(L1F_READERS, L1D_READERS, L1I_READERS, L23_READERS, WT_READERS);
  localparam logic [255:0] CH_WORDS = pick(L1F_CH_WORDS, L1D_CH_WORDS, L1I_CH_WORDS, L23_CH_WORDS, WT_CH_WORDS);
  localparam logic [255:0] CH_BASE = pick(L1F_CH_BASE, L1D_CH_BASE, L1I_CH_BASE, L23_CH_BASE, WT_CH_BASE);
  localparam logic [255:0] CH_ROW = pick(L1F_CH_ROW, L1D_CH_ROW, L1I_CH_ROW, L23_CH_ROW, WT_CH_ROW);
  localparam logic [255:0] WR_RATE = pick(L1F_WR_RATE, L1D_WR_RATE, L1I_WR_RATE, L23_WR_RATE, WT_WR_RATE);
  localparam logic [255:0] WR_PHASE = pick(L1F_WR_PHASE, L1D_WR_PHASE, L1I_WR_PHASE, L23_WR_PHASE, WT_WR_PHASE);
  localparam logic [255:0] RD_CHANNEL = pick(L1F_RD_CHANNEL, L1D_RD_CHANNEL, L1I_RD_CHANNEL, L23_RD_CHANNEL,
                                             WT_RD_CHANNEL);
  localparam logic [255:0] RD_RATE = pick(L1F_RD_RATE, L1D_RD_RATE, L1I_RD_RATE, L23_RD_RATE, WT_RD_RATE);
  localparam logic [255:0] RD_PHASE = pick(L1F_RD_PHASE, L1D_RD_PHASE, L1I_RD_PHASE, L23_RD_PHASE, WT_RD_PHASE);
  localparam logic [255:0] RD_DEEP = pick(L1F_RD_DEEP, L1D_RD_DEEP, L1I_RD_DEEP, L23_RD_DEEP, WT_RD_DEEP);

  // the top packs in place in every line store but l23
  localparam bit IN_PLACE = STORE != "L23";

  // readers that replay a rebuilt row, and readers whose lag is one row
  function automatic bit replay_reader(input int r);
    return (STORE == "L1I" && r == L1I_RD_R1_REPLAY)
           || (STORE == "L23" && (r == L23_RD_R2_REPLAY || r == L23_RD_R3_REPLAY));
  endfunction

  function automatic bit row_reader(input int r);
    return (STORE == "L1F" && r == L1F_RD_E1)
           || (STORE == "L1I" && r == L1I_RD_R1_NEXT)
           || (STORE == "L23" && (r == L23_RD_R2_NEXT || r == L23_RD_R3_NEXT));
  endfunction

  function automatic int field(input logic [255:0] vector, input int index);
    return int'(vector[16*index +: 16]);
  endfunction

  // ports and macros
  logic                                 core_clk = 1'b0;
  logic                                 rst = 1'b1;
  logic                                 adv = 1'b0;
  logic                                 idle_level = 1'b1;
  logic [9:0]                           act_width = 10'd512;
  logic [CHANNELS-1:0]                  wr_valid = '0;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] wr_data = '0;
  logic [READERS-1:0]                   rd_avail;
  logic [READERS-1:0][SAMPLE_BITS-1:0]  rd_data;
  logic [READERS-1:0]                   rd_pop = '0;
  logic [READERS-1:0][9:0]              rd_start = '0;
  logic                                 m0_ce;
  logic                                 m0_we;
  logic [7:0]                           m0_addr;
  logic [63:0]                          m0_wd;
  logic [63:0]                          m0_rd;
  logic                                 m1_ce;
  logic                                 m1_we;
  logic [7:0]                           m1_addr;
  logic [63:0]                          m1_wd;
  logic [63:0]                          m1_rd;

  always #0.5 core_clk = ~core_clk;

  if (WEIGHTS) begin : g_dut
    eaw_weightstore u_dut (
      .core_clk     (core_clk),
      .rst          (rst),
      .test_mode    (1'b0),
      .adv          (adv),
      .idle         (idle_level),
      .wr_valid     (wr_valid),
      .wr_data      (wr_data),
      .rd_avail     (rd_avail),
      .rd_data      (rd_data),
      .rd_pop       (rd_pop),
      .m_ce         (m0_ce),
      .m_we         (m0_we),
      .m_addr       (m0_addr),
      .m_wd         (m0_wd),
      .m_rd         (m0_rd)
    );

    assign m1_ce = 1'b0;
    assign m1_we = 1'b0;
    assign m1_addr = 8'd0;
    assign m1_wd = 64'd0;
  end else begin : g_dut
    eaw_linestore #(
      .RD_DEEP     (RD_DEEP[READERS-1:0]),
      .WR_IN_PLACE ({CHANNELS{IN_PLACE}}),
      .CHANNELS    (CHANNELS),
      .READERS     (READERS),
      .CH_WORDS    (CH_WORDS[CHANNELS*16-1:0]),
      .CH_BASE     (CH_BASE[CHANNELS*16-1:0]),
      .CH_ROW      (CH_ROW[CHANNELS*16-1:0]),
      .WR_RATE     (WR_RATE[CHANNELS*16-1:0]),
      .WR_PHASE    (WR_PHASE[CHANNELS*16-1:0]),
      .RD_CHANNEL  (RD_CHANNEL[READERS*16-1:0]),
      .RD_RATE     (RD_RATE[READERS*16-1:0]),
      .RD_PHASE    (RD_PHASE[READERS*16-1:0])
    ) u_dut (
      .core_clk     (core_clk),
      .rst          (rst),
      .test_mode    (1'b0),
      .adv          (adv),
      .idle         (idle_level),
      .act_width    (act_width),
      .wr_valid     (wr_valid),
      .wr_data      (wr_data),
      .rd_avail     (rd_avail),
      .rd_data      (rd_data),
      .rd_pop       (rd_pop),
      .rd_start     (rd_start),
      .m0_ce        (m0_ce),
      .m0_we        (m0_we),
      .m0_addr      (m0_addr),
      .m0_wd        (m0_wd),
      .m0_rd        (m0_rd),
      .m1_ce        (m1_ce),
      .m1_we        (m1_we),
      .m1_addr      (m1_addr),
      .m1_wd        (m1_wd),
      .m1_rd        (m1_rd)
    );
  end

  eaw_sram_256x64 u_ram0 (
    .clk  (core_clk),
    .ce   (m0_ce),
    .we   (m0_we),
    .addr (m0_addr),
    .wd   (m0_wd),
    .rd   (m0_rd)
  );

  eaw_sram_256x64 u_ram1 (
    .clk  (core_clk),
    .ce   (m1_ce),
    .we   (m1_we),
    .addr (m1_addr),
    .wd   (m1_wd),
    .rd   (m1_rd)
  );

  // stream state
  string                  mode;
  int                     tick;
  int                     cycles;
  int                     accesses;
  int                     pushed [CHANNELS];
  int                     total [CHANNELS];
  int                     first_push [CHANNELS];
  int                     row_samples [CHANNELS];
  logic [SAMPLE_BITS-1:0] history [CHANNELS][DEPTH];
  int                     position [READERS];
  int                     lag [READERS];
  int                     last_pop [READERS];
  int                     starved [READERS];
  int                     start [READERS];
  int                     first_pop [READERS];
  bit                     stopped [READERS];
  int                     failures;
  bit                     release_reset;

  function automatic int period(input int rate);
    return LANES << rate;
  endfunction

  // the port that owns a macro at a slot, writers first, -1 for none
  function automatic int owner(input int slot, input int macro);
    int found;
    found = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (slot % period(field(WR_RATE, c)) == field(WR_PHASE, c) % period(field(WR_RATE, c))
          && ((slot - field(WR_PHASE, c)) / period(field(WR_RATE, c)) + 64) % MACROS == macro) begin
        found = found == -1 ? c : -2;
      end
    end
    for (int r = 0; r < READERS; r++) begin
      if (slot % period(field(RD_RATE, r)) == field(RD_PHASE, r) % period(field(RD_RATE, r))
          && ((slot - field(RD_PHASE, r)) / period(field(RD_RATE, r)) + 64) % MACROS == macro) begin
        found = found == -1 ? CHANNELS + r : -2;
      end
    end
    return found;
  endfunction

  // every access must fall in a tick, in its port's slot. the tick count has
  // already moved on when the edge comes.
  always @(posedge core_clk) begin
    if (!rst) begin
      if (m0_ce || m1_ce) begin
        accesses = accesses + int'(m0_ce) + int'(m1_ce);
        if (!adv) begin
          $error("tb_store: macro enabled outside a tick");
          failures++;
        end
        if (m0_we && m1_we) begin
          $error("tb_store: two writes in one tick");
          failures++;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (m == 0 ? m0_ce : m1_ce) begin
          int port;
          port = owner((tick - 1) % 64, m);
          if (port < 0 || (port < CHANNELS) != (m == 0 ? m0_we : m1_we)) begin
            $error("tb_store: access on macro %0d at slot %0d is not its port's (owner %0d)", m, (tick - 1) % 64, port);
            failures++;
          end
        end
      end
    end
  end

  // a word's macro is its index modulo the macro count
  function automatic bit slot_of(input int tick, input int rate, input int phase, input int word);
    return tick % period(rate) == phase % period(rate)
           && ((tick - phase) / period(rate) + 64) % MACROS == word % MACROS;
  endfunction

  // tick of a word's write, for a writer that runs from first_push
  function automatic int write_tick(input int c, input int word);
    int slot;
    slot = first_push[c] + (LANES * word + LANES - 1) * (1 << field(WR_RATE, c)) + 2;
    while (!slot_of(slot, field(WR_RATE, c), field(WR_PHASE, c), word)) slot++;
    return slot;
  endfunction

  // a reader that pops at its rate from tick first must find every word in
  // its buffer, fetched at most one word ahead (two for a deep reader),
  // before the writer replaces it, and on a row buffer within 13 ticks of
  // the replacing write
  function automatic bit cadence_fits(input int r, input int first);
    int c;
    int step;
    int origin;
    int held;
    int slot;
    int previous;
    c = field(RD_CHANNEL, r);
    step = LANES * (1 << field(RD_RATE, r));
    origin = start[r] / LANES;
    held = RD_DEEP[r] ? 3 : 2;
    previous = -1000;
    for (int word = origin; word < origin + held + 2; word++) begin
      slot = write_tick(c, word) + 1;
      if (previous + 1 > slot) slot = previous + 1;
      if (word >= origin + held && first + (word - held + 1 - origin) * step - (1 << field(RD_RATE, r)) + 1 > slot) begin
        slot = first + (word - held + 1 - origin) * step - (1 << field(RD_RATE, r)) + 1;
      end
      while (!slot_of(slot, field(RD_RATE, r), field(RD_PHASE, r), word)) slot++;
      if (slot + 2 > first + (word - origin) * step) return 1'b0;
      if (slot >= write_tick(c, word + field(CH_WORDS, c))) return 1'b0;
      if (mode != "row" && field(CH_ROW, c) != 0 && row_reader(r) && word >= origin + 2
          && (write_tick(c, word + row_samples[c] / LANES) - slot > 13
              || write_tick(c, word + row_samples[c] / LANES) <= slot)) return 1'b0;
      previous = slot;
    end
    return 1'b1;
  endfunction

  // the pack break pushes a slow writer at one sample a tick
  function automatic int fast_writer();
    for (int c = 0; c < CHANNELS; c++) begin
      if (field(WR_RATE, c) > 0) return c;
    end
    return 0;
  endfunction

  // the first word of a writer's run must reach its slot before the writer
  // completes the next one, so the run starts at a tick that fits the table
  function automatic int writer_start(input int c, input int earliest);
    int step;
    int complete;
    int slot;
    step = period(field(WR_RATE, c));
    complete = earliest + (LANES - 1) * (1 << field(WR_RATE, c));
    slot = complete + 2;
    while (slot % (step * MACROS) != field(WR_PHASE, c) % (step * MACROS)) slot++;
    return slot > complete + step + 1 ? earliest + step : earliest;
  endfunction

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge core_clk);
      adv = 1'b0;
      idle_level = 1'b1;
      wr_valid = '0;
      rd_pop = '0;
    end
  endtask

  task automatic run_stripe(input int run, input int width, input int reset_at);
    int lines;
    int words;
    int busy;

    act_width = 10'(width);
    lines = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      row_samples[c] = width >> field(WR_RATE, c);
      words = field(CH_WORDS, c);
      if ((5 * words * LANES) / (2 * row_samples[c]) + 1 > lines) lines = (5 * words * LANES) / (2 * row_samples[c]) + 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      total[c] = lines * row_samples[c];
      pushed[c] = 0;
      first_push[c] = writer_start(c, int'($urandom_range(0, 3)));
    end
    for (int r = 0; r < READERS; r++) begin
      int c;
      int size;
      c = field(RD_CHANNEL, r);
      size = field(CH_WORDS, c) * LANES;
      start[r] = replay_reader(r) ? row_samples[c] : 0;
      position[r] = start[r];
      rd_start[r] = 10'(start[r]);
      if (row_reader(r)) lag[r] = row_samples[c];
      else if (replay_reader(r)) lag[r] = 6 * LANES;
      else lag[r] = 6 * LANES + int'($urandom_range(0, size - 10 * LANES));
      if (mode == "row" && row_reader(r)) lag[r] = row_samples[c] - 4 * LANES;
      last_pop[r] = -100;
      starved[r] = 0;
      stopped[r] = 1'b0;

      // row and replay readers always keep their rate, the others do so in
      // even runs and otherwise pop whenever a sample is there
      first_pop[r] = -1;
      if (row_reader(r) || replay_reader(r) || run % 2 == 0 || mode != "none") begin
        int fits [$];
        int origin;
        origin = first_push[c] + (start[r] + lag[r]) * (1 << field(RD_RATE, r));
        for (int offset = 0; offset < 4 * period(field(RD_RATE, r)); offset++) begin
          if (cadence_fits(r, origin + offset)) fits.push_back(origin + offset);
        end
        if (fits.size() == 0) $fatal(1, "tb_store: reader %0d has no tick to start at its rate", r);
        first_pop[r] = fits[$urandom_range(0, fits.size() - 1)];
      end
    end

    // the sequencer's idle level is low in the cycle before the first tick,
    // which is at the earliest the second cycle after a reset ends
    @(negedge core_clk);
    if (release_reset) begin
      rst = 1'b0;
      release_reset = 1'b0;
    end
    adv = 1'b0;
    idle_level = 1'b0;

    tick = 0;
    cycles = 0;
    busy = 1;
    while (busy != 0) begin
      @(negedge core_clk);
      cycles++;
      if (release_reset) begin
        rst = 1'b0;
        release_reset = 1'b0;
      end

      // stall cycles carry junk on every port, which the store must ignore
      if (tick > 0 && $urandom_range(0, 99) < 25) begin
        adv = 1'b0;
        wr_valid = CHANNELS'($urandom());
        rd_pop = READERS'($urandom());
        for (int c = 0; c < CHANNELS; c++) wr_data[c] = SAMPLE_BITS'($urandom());
        continue;
      end

      if (tick == reset_at) begin
        adv = 1'b0;
        rst = 1'b1;
        repeat (4) @(negedge core_clk);
        release_reset = 1'b1;
        if (rd_avail != '0 || m0_ce || m1_ce) begin
          $error("tb_store: store not idle after reset");
          failures++;
        end
        $display("tb_store: run %0d reset at tick %0d", run, tick);
        return;
      end

      adv = 1'b1;

      // writers at their rate
      for (int c = 0; c < CHANNELS; c++) begin
        int interval;
        interval = mode == "pack" && c == fast_writer() ? 1 : 1 << field(WR_RATE, c);
        wr_valid[c] = tick >= first_push[c] && (tick - first_push[c]) % interval == 0 && pushed[c] < total[c];
        wr_data[c] = SAMPLE_BITS'($urandom());
        if (wr_valid[c]) begin
          history[c][pushed[c] % DEPTH] = wr_data[c];
          pushed[c]++;
        end
      end

      // outputs settle after the stall cycle's junk before the readers look
      #0.1;

      // readers at most at their rate, and only behind their writer by the lag
      busy = 0;
      for (int r = 0; r < READERS; r++) begin
        int c;
        bit wanted;
        c = field(RD_CHANNEL, r);
        if (mode == "overrun" && r == 0 && position[r] >= row_samples[c]) stopped[r] = 1'b1;
        if (first_pop[r] >= 0) begin
          wanted = !stopped[r] && position[r] < total[c]
                   && tick == first_pop[r] + (position[r] - start[r]) * (1 << field(RD_RATE, r));
          if (wanted && !rd_avail[r]) begin
            $error("tb_store: run %0d reader %0d has no sample %0d at its rate", run, r, position[r]);
            failures++;
          end
        end else begin
          wanted = tick > 0 && !stopped[r] && position[r] < total[c] && tick - last_pop[r] >= (1 << field(RD_RATE, r))
                   && (pushed[c] - int'(wr_valid[c]) > position[r] + lag[r] || pushed[c] == total[c]);
        end
        rd_pop[r] = wanted && rd_avail[r];
        if (wanted && !rd_avail[r] && position[r] > start[r]) starved[r]++;
        if (mode == "pop" && r == 0 && tick == 2) begin
          rd_pop[r] = 1'b1;
        end else if (rd_pop[r]) begin
          if (rd_data[r] !== history[c][position[r] % DEPTH]) begin
            $error("tb_store: run %0d reader %0d sample %0d is %h, expected %h", run, r, position[r], rd_data[r],
                   history[c][position[r] % DEPTH]);
            failures++;
          end
          position[r]++;
          last_pop[r] = tick;
        end
        if (position[r] < total[c] && !stopped[r]) busy++;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (pushed[c] < total[c]) busy++;
      end

      tick++;
      if (tick > 40 * lines * width + 4000) begin
        $fatal(1, "tb_store: run %0d stuck at tick %0d", run, tick);
      end
    end

    $write("tb_store: run %0d width %0d, %0d ticks in %0d cycles, starved ticks", run, width, tick, cycles);
    for (int r = 0; r < READERS; r++) $write(" %0d", starved[r]);
    $write("\n");
  endtask

  initial begin
    int widths [3];
    widths = '{64, 256, 512};
    void'($urandom(SEED));
    if (!$value$plusargs("break=%s", mode)) mode = "none";
    failures = 0;
    release_reset = 1'b0;
    accesses = 0;
    tick = 0;

    idle(4);
    rst = 1'b0;
    idle(2);

    if (mode != "none") begin
      run_stripe(0, 512, -1);
      $fatal(1, "tb_store: the %s run ended without an assertion", mode);
    end

    // run 4 is cut by a reset, and run 5 starts as soon after it as the
    // sequencer can; the idle level is high in at least one cycle between
    // stripes
    for (int run = 0; run < RUNS; run++) begin
      run_stripe(run, widths[run % 3], run == 4 ? 1500 : -1);
      if (run != 4) idle(int'($urandom_range(1, 20)));
    end

    if (failures != 0) begin
      $display("%s: 0 passed, %0d failed", STORE, RUNS);
      $fatal(1, "tb_store: %0d mismatches", failures);
    end
    $display("tb_store: %0d macro accesses checked against the slot table", accesses);
    $display("%s: %0d passed, 0 failed", STORE, RUNS);
    $finish;
  end

endmodule
