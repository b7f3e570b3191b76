module eaw_linestore #(
  parameter int SAMPLE_BITS = 16,
  parameter int MACROS = 2,
  parameter int CHANNELS = 1,
  parameter int READERS = 1,
  parameter logic [READERS-1:0] RD_DEEP = '0,
  parameter logic [CHANNELS-1:0] WR_IN_PLACE = '0,
  parameter logic [CHANNELS*16-1:0] CH_WORDS = '0,
  parameter logic [CHANNELS*16-1:0] CH_BASE = '0,
  parameter logic [CHANNELS*16-1:0] CH_ROW = '0,
  parameter logic [CHANNELS*16-1:0] WR_RATE = '0,
  parameter logic [CHANNELS*16-1:0] WR_PHASE = '0,
  parameter logic [READERS*16-1:0]  RD_CHANNEL = '0,
  parameter logic [READERS*16-1:0]  RD_RATE = '0,
  parameter logic [READERS*16-1:0]  RD_PHASE = '0
) (
  input  logic                                 core_clk,
  input  logic                                 rst,
  input  logic                                 test_mode,
  input  logic                                 adv,
  input  logic                                 idle,
  input  logic [9:0]                           act_width,

  input  logic [CHANNELS-1:0]                  wr_valid,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] wr_data,

  output logic [READERS-1:0]                   rd_avail,
  output logic [READERS-1:0][SAMPLE_BITS-1:0]  rd_data,
  input  logic [READERS-1:0]                   rd_pop,
  input  logic [READERS-1:0]                   rd_skip,
  input  logic [READERS-1:0][9:0]              rd_start,

  output logic                                 m0_ce,
  output logic                                 m0_we,
  output logic [7:0]                           m0_addr,
  output logic [63:0]                          m0_wd,
  input  logic [63:0]                          m0_rd,

  output logic                                 m1_ce,
  output logic                                 m1_we,
  output logic [7:0]                           m1_addr,
  output logic [63:0]                          m1_wd,
  input  logic [63:0]                          m1_rd
);

  localparam int LANES = 64 / SAMPLE_BITS;
  localparam int LANE_BITS = $clog2(LANES);

  // prefetch buffer states
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] ISSUED = 2'd1;
  localparam logic [1:0] FLIGHT = 2'd2;
  localparam logic [1:0] VALID = 2'd3;

  // slot table
  function automatic logic slot_hit(input logic [5:0] slot, input int rate, input int phase);
    int mask;
    mask = (LANES << rate) - 1;
    return (int'(slot) & mask) == (phase & mask);
  endfunction

  function automatic logic slot_macro(input logic [5:0] slot, input int rate, input int phase);
    int shift;
    shift = LANE_BITS + rate;
    return MACROS > 1 && (((int'(slot) >> shift) ^ (phase >> shift)) & 1) == 1;
  endfunction

  function automatic logic table_clash();
    int claims0;
    int claims1;
    int writes;
    for (int tick = 0; tick < 64; tick++) begin
      claims0 = 0;
      claims1 = 0;
      writes = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (slot_hit(6'(tick), int'(WR_RATE[16*c +: 16]), int'(WR_PHASE[16*c +: 16]))) begin
          writes = writes + 1;
          if (slot_macro(6'(tick), int'(WR_RATE[16*c +: 16]), int'(WR_PHASE[16*c +: 16]))) claims1 = claims1 + 1;
          else claims0 = claims0 + 1;
        end
      end
      for (int r = 0; r < READERS; r++) begin
        if (slot_hit(6'(tick), int'(RD_RATE[16*r +: 16]), int'(RD_PHASE[16*r +: 16]))) begin
          if (slot_macro(6'(tick), int'(RD_RATE[16*r +: 16]), int'(RD_PHASE[16*r +: 16]))) claims1 = claims1 + 1;
          else claims0 = claims0 + 1;
        end
      end
      if (claims0 > 1 || claims1 > 1 || (MACROS > 1 && writes > 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic region_clash();
    int low;
    int high;
    for (int c = 0; c < CHANNELS; c++) begin
      low = int'(CH_BASE[16*c +: 16]);
      high = low + int'(CH_WORDS[16*c +: 16]) / MACROS;
      if (high > 256 || int'(CH_WORDS[16*c +: 16]) % MACROS != 0) return 1'b1;
      for (int d = 0; d < c; d++) begin
        if (low < int'(CH_BASE[16*d +: 16]) + int'(CH_WORDS[16*d +: 16]) / MACROS && int'(CH_BASE[16*d +: 16]) < high) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int last_reader(input int channel);
    int last;
    last = -1;
    for (int r = 0; r < READERS; r++) begin
      if (int'(RD_CHANNEL[16*r +: 16]) == channel) last = r;
    end
    return last;
  endfunction

  if (table_clash()) begin : g_table_clash
    $fatal(1, "eaw_linestore: the slot table gives two ports one macro in a tick, or two writes one tick");
  end

  if (region_clash()) begin : g_region_clash
    $fatal(1, "eaw_linestore: channel regions overlap, leave the macro or split unevenly over the macros");
  end

  // clear level
  // The sequencer's idle level, registered here, presets the slot counter,
  // the pointers and the pending accesses between stripes. idle is high in
  // at least one cycle between stripes and low in the cycle before a
  // stripe's first tick, and no tick comes while clear_q is high, so the
  // stripe's first tick finds every pointer at its start.
  logic clear_q;

  always_ff @(posedge core_clk) begin
    clear_q <= rst || idle;
  end

  // tick clock and slot counter
  logic       tick_clk;
  logic [5:0] slot_q;
  logic [5:0] slot_next;

  eaw_clock_gate u_tick_gate (
    .clk     (core_clk),
    .en      (adv || rst || clear_q),
    .test_en (test_mode),
    .gclk    (tick_clk)
  );

  assign slot_next = slot_q + 6'd1;

  always_ff @(posedge tick_clk) begin
    if (rst || clear_q) begin
      slot_q <= 6'd0;
    end else begin
      slot_q <= slot_next;
    end
  end

`ifndef SYNTHESIS
  int tick_count;

  always @(posedge core_clk) begin
    if (rst) begin
      tick_count <= 0;
    end else begin
      assert (^{adv, idle} !== 1'bx)
        else $error("eaw_linestore: unknown adv or idle");
      assert (!(adv && clear_q))
        else $error("eaw_linestore: a tick while the pointers are cleared");
      if (adv) begin
        tick_count <= tick_count + 1;
        assert (^{wr_valid, rd_pop} !== 1'bx)
          else $error("eaw_linestore: unknown push or pop");
      end
    end
  end
`endif

  // port requests for the next tick's slot
  logic [CHANNELS-1:0]       wr_go;
  logic [CHANNELS-1:0]       wr_macro;
  logic [CHANNELS-1:0][7:0]  wr_addr;
  logic [CHANNELS-1:0][63:0] wr_word;
  logic [CHANNELS-1:0][15:0] wr_issued;

  logic [READERS-1:0]        rd_go;
  logic [READERS-1:0]        rd_macro;
  logic [READERS-1:0][7:0]   rd_addr;

  // macro pins
  logic [1:0]              ce_d;
  logic [1:0]              we_d;
  logic [1:0][7:0]         addr_d;
  logic [1:0][READERS-1:0] select_d;
  logic [63:0]             wd_d;
  logic [1:0]              ce_q;
  logic [1:0]              we_q;
  logic [1:0][7:0]         addr_q;
  logic [1:0][READERS-1:0] select_q;
  logic [63:0]             wd_q;
  logic                    wd_clk;
  logic [1:0]              fire;
  logic [1:0][63:0]        macro_rd;

  // the table gives each macro at most one port a tick, so requests are ORed
  for (genvar m = 0; m < 2; m++) begin : g_request
    always_comb begin
      ce_d[m] = 1'b0;
      we_d[m] = 1'b0;
      addr_d[m] = '0;
      select_d[m] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (wr_go[c] && wr_macro[c] == 1'(m)) begin
          ce_d[m] = 1'b1;
          we_d[m] = 1'b1;
          addr_d[m] = addr_d[m] | wr_addr[c];
        end
      end
      for (int r = 0; r < READERS; r++) begin
        if (rd_go[r] && rd_macro[r] == 1'(m)) begin
          ce_d[m] = 1'b1;
          addr_d[m] = addr_d[m] | rd_addr[r];
          select_d[m][r] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    wd_d = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (wr_go[c]) begin
        wd_d = wd_d | wr_word[c];
      end
    end
  end

  always_ff @(posedge tick_clk) begin
    if (rst || clear_q) begin
      ce_q <= '0;
      we_q <= '0;
      addr_q <= '0;
      select_q <= '0;
    end else begin
      ce_q <= ce_d;
      we_q <= we_d;
      addr_q <= addr_d;
      select_q <= select_d;
    end
  end

  // both macros take their write data from one register, so the table
  // allows one write a tick
  eaw_clock_gate u_wd_gate (
    .clk     (core_clk),
    .en      (adv && |wr_go),
    .test_en (test_mode),
    .gclk    (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    wd_q <= wd_d;
  end

  // the enable is the one macro pin behind a gate, because adv must hold an
  // access registered in the tick before its slot until that tick comes.
  // the clear level drops an access registered before a stripe starts.
  assign fire = ce_q & {2{adv}};

  assign m0_ce = fire[0];
  assign m0_we = we_q[0];
  assign m0_addr = addr_q[0];
  assign m0_wd = wd_q;

  assign m1_ce = MACROS > 1 && fire[1];
  assign m1_we = MACROS > 1 && we_q[1];
  assign m1_addr = MACROS > 1 ? addr_q[1] : 8'd0;
  assign m1_wd = MACROS > 1 ? wd_q : 64'd0;

  assign macro_rd[0] = m0_rd;
  assign macro_rd[1] = m1_rd;

  // writers
  for (genvar c = 0; c < CHANNELS; c++) begin : g_writer
    localparam int WORDS = int'(CH_WORDS[16*c +: 16]);
    localparam int BASE = int'(CH_BASE[16*c +: 16]);
    localparam int RATE = int'(WR_RATE[16*c +: 16]);
    localparam int PHASE = int'(WR_PHASE[16*c +: 16]);
    localparam int PTR_BITS = $clog2(WORDS) + 2;
    localparam int INDEX_BITS = $clog2(WORDS / MACROS);

    logic [PTR_BITS-1:0]               issued;
    logic [LANE_BITS-1:0]              lane;
    logic [1:0]                        pending;
    logic                              complete;
    logic                              filling;
    logic [1:0][63:0]                  word_q;

    assign complete = wr_valid[c] && lane == LANE_BITS'(LANES - 1);
    assign filling = issued[0] ^ pending[0];

    assign wr_go[c] = pending != 2'd0 && slot_hit(slot_next, RATE, PHASE)
                      && (MACROS == 1 || slot_macro(slot_next, RATE, PHASE) == issued[0]);
    assign wr_macro[c] = MACROS > 1 && issued[0];
    assign wr_issued[c] = 16'(issued);

    // a region of no power of two keeps its own row count
    if ((WORDS & (WORDS - 1)) != 0) begin : g_row_count
      logic [INDEX_BITS-1:0] row;

      always_ff @(posedge tick_clk) begin
        if (rst || clear_q) begin
          row <= '0;
        end else if (wr_go[c] && (MACROS == 1 || issued[0])) begin
          row <= row == INDEX_BITS'(WORDS / MACROS - 1) ? '0 : row + 1'b1;
        end
      end

      assign wr_addr[c] = 8'(BASE) + 8'(row);
    end else begin : g_row_bits
      assign wr_addr[c] = 8'(BASE) + 8'(issued[MACROS-1 +: INDEX_BITS]);
    end
    assign wr_word[c] = word_q[issued[0]];

    always_ff @(posedge tick_clk) begin
      if (rst || clear_q) begin
        issued <= '0;
        lane <= '0;
        pending <= 2'd0;
      end else begin
        issued <= issued + PTR_BITS'(wr_go[c]);
        lane <= lane + LANE_BITS'(wr_valid[c]);
        pending <= pending + 2'(complete) - 2'(wr_go[c]);
      end
    end

    // a writer whose older word always leaves before the next word begins
    // packs its samples in place
    if (WR_IN_PLACE[c]) begin : g_in_place
      for (genvar k = 0; k < 2; k++) begin : g_word
        for (genvar l = 0; l < LANES; l++) begin : g_lane
          logic lane_clk;

          eaw_clock_gate u_gate (
            .clk     (core_clk),
            .en      (adv && wr_valid[c] && lane == LANE_BITS'(l) && filling == 1'(k)),
            .test_en (test_mode),
            .gclk    (lane_clk)
          );

          always_ff @(posedge lane_clk) begin
            word_q[k][SAMPLE_BITS*l +: SAMPLE_BITS] <= wr_data[c];
          end
        end
      end

`ifndef SYNTHESIS
      always @(posedge core_clk) begin
        if (!rst && adv) begin
          assert (!(wr_valid[c] && lane == '0 && pending == 2'd2 && !wr_go[c]))
            else $error("eaw_linestore: channel %0d begins a word while both words wait for their slots", c);
        end
      end
`endif
    end else begin : g_packed
      logic [LANES-2:0][SAMPLE_BITS-1:0] pack;

      for (genvar l = 0; l < LANES - 1; l++) begin : g_lane
        logic                   lane_clk;
        logic [SAMPLE_BITS-1:0] sample_q;

        eaw_clock_gate u_gate (
          .clk     (core_clk),
          .en      (adv && wr_valid[c] && lane == LANE_BITS'(l)),
          .test_en (test_mode),
          .gclk    (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          sample_q <= wr_data[c];
        end

        assign pack[l] = sample_q;
      end

      for (genvar k = 0; k < 2; k++) begin : g_word
        logic word_clk;

        eaw_clock_gate u_word_gate (
          .clk     (core_clk),
          .en      (adv && complete && filling == 1'(k)),
          .test_en (test_mode),
          .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q[k] <= {wr_data[c], pack};
        end
      end
    end

`ifndef SYNTHESIS
    always @(posedge core_clk) begin
      if (!rst && adv) begin
        assert (!(complete && pending == 2'd2 && !wr_go[c]))
          else $error("eaw_linestore: channel %0d completes a word while the one before waits for its slot", c);
      end
    end
`endif
  end

  // readers
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    localparam int CHANNEL = int'(RD_CHANNEL[16*r +: 16]);
    localparam int WORDS = int'(CH_WORDS[16*CHANNEL +: 16]);
    localparam int BASE = int'(CH_BASE[16*CHANNEL +: 16]);
    localparam int RATE = int'(RD_RATE[16*r +: 16]);
    localparam int PHASE = int'(RD_PHASE[16*r +: 16]);
    localparam int PTR_BITS = $clog2(WORDS) + 2;
    localparam int INDEX_BITS = $clog2(WORDS / MACROS);
    // a reader whose pops can outrun its slots keeps a third word. with two,
    // word k always lands in buffer k mod 2, the buffer of its macro
    localparam int DEPTH = RD_DEEP[r] ? 3 : 2;
    localparam bit BOUND = DEPTH == 2 && MACROS > 1;

    logic [PTR_BITS-1:0]                    fetch;
    logic [LANE_BITS-1:0]                   lane;
    logic [1:0]                             tail;
    logic [1:0]                             head;
    logic [DEPTH-1:0][1:0]                  state;
    logic [DEPTH-1:0][1:0]                  state_d;
    logic [1:0]                             count;
    logic                                   word_done;
    logic                                   room;
    logic [PTR_BITS-1:0]                    backlog;
    logic                                   written;
    logic [DEPTH-1:0]                       load_q;
    logic [DEPTH-1:0]                       load_d;
    logic [DEPTH*64-1:0]                    buffer;
    logic [1:0]                             first;

    always_comb begin
      count = '0;
      for (int i = 0; i < DEPTH; i++) count = count + 2'(state[i] != EMPTY);
    end
    assign rd_avail[r] = state[head] == VALID;
    assign rd_data[r] = buffer[64*head + SAMPLE_BITS*lane +: SAMPLE_BITS];

    // a pop with rd_skip also drops the rest of its word
    assign word_done = rd_pop[r] && (lane == LANE_BITS'(LANES - 1) || rd_skip[r]);
    assign room = count != 2'(DEPTH) || word_done;
    assign backlog = wr_issued[CHANNEL][PTR_BITS-1:0] - fetch;
    assign written = !backlog[PTR_BITS-1] && backlog != '0;

    assign rd_go[r] = room && written && slot_hit(slot_next, RATE, PHASE)
                      && (MACROS == 1 || slot_macro(slot_next, RATE, PHASE) == fetch[0]);
    assign rd_macro[r] = MACROS > 1 && fetch[0];

    if ((WORDS & (WORDS - 1)) != 0) begin : g_row_count
      logic [INDEX_BITS-1:0] row;

      always_ff @(posedge tick_clk) begin
        if (rst || clear_q) begin
          row <= '0;
        end else if (rd_go[r] && (MACROS == 1 || fetch[0])) begin
          row <= row == INDEX_BITS'(WORDS / MACROS - 1) ? '0 : row + 1'b1;
        end
      end

      assign rd_addr[r] = 8'(BASE) + 8'(row);

`ifndef SYNTHESIS
      always @(posedge core_clk) begin
        if (clear_q) begin
          assert (rd_start[r] == '0)
            else $error("eaw_linestore: reader %0d of a region of no power of two starts inside it", r);
        end
      end
`endif
    end else begin : g_row_bits
      assign rd_addr[r] = 8'(BASE) + 8'(fetch[MACROS-1 +: INDEX_BITS]);
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        if (rd_go[r] && tail == 2'(i)) begin
          state_d[i] = ISSUED;
        end else begin
          case (state[i])
            ISSUED:  state_d[i] = FLIGHT;
            FLIGHT:  state_d[i] = VALID;
            VALID:   state_d[i] = word_done && head == 2'(i) ? EMPTY : VALID;
            default: state_d[i] = EMPTY;
          endcase
        end
      end
    end

    assign first = BOUND ? 2'(rd_start[r][LANE_BITS]) : 2'd0;

    // a reader starts at rd_start, which is stable while the level is high
    always_ff @(posedge tick_clk) begin
      if (rst || clear_q) begin
        fetch <= PTR_BITS'(rd_start[r] >> LANE_BITS);
        lane <= rd_start[r][LANE_BITS-1:0];
        tail <= first;
        head <= first;
        state <= {DEPTH{EMPTY}};
      end else begin
        fetch <= fetch + PTR_BITS'(rd_go[r]);
        lane <= word_done ? '0 : lane + LANE_BITS'(rd_pop[r]);
        tail <= rd_go[r] ? (tail == 2'(DEPTH - 1) ? 2'd0 : tail + 2'd1) : tail;
        head <= word_done ? (head == 2'(DEPTH - 1) ? 2'd0 : head + 2'd1) : head;
        state <= state_d;
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        load_q <= '0;
      end else begin
        load_q <= load_d;
      end
    end

    if (BOUND) begin : g_bound
      for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
        logic        buffer_clk;
        logic [63:0] word_q;

        assign load_d[i] = fire[i] && select_q[i][r];

        eaw_clock_gate u_gate (
          .clk     (core_clk),
          .en      (load_q[i]),
          .test_en (test_mode),
          .gclk    (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
          word_q <= macro_rd[i];
        end

        assign buffer[64*i +: 64] = word_q;
      end
    end else begin : g_ring
      logic [1:0]       target_q [2];
      logic [DEPTH-1:0] from1_q;

      // capture target of each macro's read for this reader
      always_ff @(posedge tick_clk) begin
        if (rd_go[r]) target_q[rd_macro[r]] <= tail;
      end

      always_ff @(posedge core_clk) begin
        for (int i = 0; i < DEPTH; i++) begin
          from1_q[i] <= MACROS > 1 && fire[1] && select_q[1][r] && target_q[1] == 2'(i);
        end
      end

      for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
        logic        buffer_clk;
        logic [63:0] word_q;

        assign load_d[i] = (fire[0] && select_q[0][r] && target_q[0] == 2'(i))
                           || (MACROS > 1 && fire[1] && select_q[1][r] && target_q[1] == 2'(i));

        eaw_clock_gate u_gate (
          .clk     (core_clk),
          .en      (load_q[i]),
          .test_en (test_mode),
          .gclk    (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
          word_q <= from1_q[i] ? macro_rd[1] : macro_rd[0];
        end

        assign buffer[64*i +: 64] = word_q;
      end
    end

`ifndef SYNTHESIS
    logic [PTR_BITS-1:0] ahead;

    assign ahead = wr_issued[CHANNEL][PTR_BITS-1:0] - fetch;

    always @(posedge core_clk) begin
      if (!rst && adv) begin
        assert (!rd_pop[r] || rd_avail[r])
          else $error("eaw_linestore: reader %0d pops without a sample", r);
        assert (!wr_go[CHANNEL] || int'($signed(ahead)) < WORDS)
          else $error("eaw_linestore: channel %0d word %0d replaces a word that reader %0d has not fetched",
                      CHANNEL, wr_issued[CHANNEL][PTR_BITS-1:0], r);
      end
    end

    // a level-1 row buffer replaces each word of a row with the same column
    // of the next row, and that write must follow the last reader's read of
    // the word within the vertical step's 13 ticks. the first word of a row
    // is fetched at the end of the row before and waits out the idle line in
    // the buffer, so it is not held to the bound.
    if (int'(CH_ROW[16*CHANNEL +: 16]) != 0 && r == last_reader(CHANNEL)) begin : g_row_check
      localparam int MASK = (1 << PTR_BITS) - 1;

      int stripe_words;
      int fetched_words;
      int row_words;
      int replaced;
      int read_tick [MASK + 1];

      assign row_words = int'(act_width) / LANES;
      assign replaced = (int'(wr_issued[CHANNEL][PTR_BITS-1:0]) - row_words) & MASK;

      always @(posedge core_clk) begin
        if (rst || clear_q) begin
          stripe_words <= 0;
          fetched_words <= 0;
          for (int i = 0; i <= MASK; i++) begin
            read_tick[i] <= -1;
          end
        end else if (adv) begin
          // the pointer wraps at a power of two, so the word's place in its
          // row comes from a count of the stripe's fetches
          if (rd_go[r]) begin
            fetched_words <= fetched_words + 1;
            read_tick[fetch] <= count != 2'd0 && (lane != '0 || rd_pop[r]) && fetched_words % row_words != 0 ? tick_count + 1 : -2;
          end
          if (wr_go[CHANNEL]) begin
            stripe_words <= stripe_words + 1;
            assert (stripe_words < row_words || read_tick[replaced] == -2
                    || (read_tick[replaced] >= 0 && tick_count + 1 - read_tick[replaced] <= 13))
              else $error("eaw_linestore: channel %0d word %0d replaces its row's word %0d ticks after the read",
                          CHANNEL, wr_issued[CHANNEL][PTR_BITS-1:0], tick_count + 1 - read_tick[replaced]);
          end
        end
      end
    end
`endif
  end

endmodule
