module tb_fwd
  import eaw_pkg::*;
#(
  parameter int WEIGHT_DEPTH = 32
);

  localparam int MAX_SAMPLES = 4 * 24 * 512;

  logic core_clk = 1'b0;
  always #0.5 core_clk = !core_clk;

  // case files
  string  folder;
  int     width;
  int     height;
  int     stripes;
  int     stall;
  int     seed;
  int     shift [3];
  int     abort_at;
  int     file;
  int     count;
  int     log;
  logic [7:0]  tables [3 * WEIGHT_DEPTH];
  logic [15:0] image [MAX_SAMPLES];

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      $fatal(1, "no +dir given");
    end
    file = $fopen({folder, "/config.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/config.txt", folder);
    end
    count = $fscanf(file, "%d %d %d %d %d %d %d %d %d", width, height, stripes, stall, seed,
                    shift[0], shift[1], shift[2], abort_at);
    if (count != 9) begin
      $fatal(1, "config.txt has %0d fields", count);
    end
    $fclose(file);
    $readmemh({folder, "/tables.hex"}, tables);
    $readmemh({folder, "/image.hex"}, image);
    log = $fopen({folder, "/events.txt"}, "w");
    void'($urandom(seed));
  end

  // sequencer stand-in
  typedef enum logic [1:0] {RESET, LOAD, RUN, DONE} state_t;

  state_t state = RESET;
  logic   rst = 1'b1;
  logic   adv = 1'b0;
  logic   cfg_load = 1'b0;
  logic   logging = 1'b0;
  logic   aborted = 1'b0;
  int     hold = 8;
  int     tick = 0;
  int     stripe = 0;
  longint cycles = 0;
  longint ticks = 0;

  logic       in_valid;
  tok_t       in_tok;
  logic       stripe_start;
  logic [1:0] tick_phase;
  int         row;
  int         col;
  int         drain;

  assign drain = 7 * width + 200;
  assign row = tick / width;
  assign col = tick % width;
  assign in_valid = state == RUN && row <= height;
  assign in_tok.virt = row == height;
  assign in_tok.row = ROW_BITS'(row);
  assign in_tok.col = COL_BITS'(col);
  assign in_tok.data = (row < height) ? image[(stripe * height + row) * width + col] : 16'd0;
  assign stripe_start = state == RUN && tick == 0;
  assign tick_phase = 2'(tick);

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    adv <= $urandom_range(999) >= stall;
    cfg_load <= 1'b0;
    case (state)
      RESET: begin
        hold <= hold - 1;
        if (hold == 0) begin
          rst <= 1'b0;
          cfg_load <= 1'b1;
          state <= LOAD;
        end
      end
      LOAD: begin
        logging <= abort_at == 0 || aborted;
        state <= RUN;
        tick <= 0;
        stripe <= 0;
      end
      RUN: begin
        if (adv) begin
          ticks <= ticks + 1;
          tick <= tick + 1;
          if (!aborted && abort_at != 0 && tick == abort_at) begin
            aborted <= 1'b1;
            rst <= 1'b1;
            hold <= 5;
            state <= RESET;
          end else if (tick == (height + 1) * width + drain - 1) begin
            tick <= 0;
            stripe <= stripe + 1;
            if (stripe == stripes - 1) begin
              state <= DONE;
            end
          end
        end
      end
      DONE: begin
        $display("tb_fwd: %0d stripes, %0d ticks in %0d cycles, E1 word turnaround %0d ticks",
                 stripes, ticks, cycles, u_e1.worst_turnaround);
        $fclose(log);
        $finish;
      end
    endcase
  end

  // configuration buses
  logic [WEIGHT_DEPTH*8-1:0]   table1;
  logic [2*WEIGHT_DEPTH*8-1:0] table23;

  always_comb begin
    for (int e = 0; e < WEIGHT_DEPTH; e++) begin
      table1[8*e +: 8] = tables[e];
      table23[8*e +: 8] = tables[WEIGHT_DEPTH + e];
      table23[8*(WEIGHT_DEPTH + e) +: 8] = tables[2 * WEIGHT_DEPTH + e];
    end
  end

  // active tables, held by the top
  logic [WEIGHT_DEPTH*8-1:0]   active_table1;
  logic [2*WEIGHT_DEPTH*8-1:0] active_table23;
  logic [11:0]                 active_shift;

  always @(posedge core_clk) begin
    if (rst) begin
      active_table1 <= '0;
      active_table23 <= '0;
      active_shift <= '0;
    end else if (cfg_load) begin
      active_table1 <= table1;
      active_table23 <= table23;
      active_shift <= {4'(shift[2]), 4'(shift[1]), 4'(shift[0])};
    end
  end

  // channels
  `define CHANNEL(name, bits, size, word) \
    logic name``_wr_valid; \
    logic [bits-1:0] name``_wr_data; \
    logic name``_rd_avail; \
    logic [bits-1:0] name``_rd_data; \
    logic name``_rd_pop; \
    tb_channel #(.NAME(`"name`"), .WIDTH(bits), .CAPACITY(size), .WORD(word)) u_``name ( \
      .clk(core_clk), .adv(adv), .rst(rst), .stripe_start(stripe_start), \
      .wr_valid(name``_wr_valid), .wr_data(name``_wr_data), \
      .rd_avail(name``_rd_avail), .rd_data(name``_rd_data), .rd_pop(name``_rd_pop));

  `CHANNEL(e1, 16, 512, 4)
  `CHANNEL(o1, 16, 512, 4)
  `CHANNEL(wf1, 8, 512, 8)
  `CHANNEL(hh1, 16, 1024, 4)
  `CHANNEL(lh1, 16, 1024, 4)
  `CHANNEL(lh2, 16, 256, 4)
  `CHANNEL(hh2, 16, 256, 4)
  `CHANNEL(e2, 16, 256, 4)
  `CHANNEL(o2, 16, 256, 4)
  `CHANNEL(e3, 16, 128, 4)
  `CHANNEL(o3, 16, 128, 4)
  `CHANNEL(wf2, 8, 256, 8)
  `CHANNEL(wf3, 8, 128, 8)
  `CHANNEL(f3, 16, 128, 4)

  `undef CHANNEL

  logic        hl1_wr_valid;
  logic [15:0] hl1_wr_data;
  logic        hl2_wr_valid;
  logic [15:0] hl2_wr_data;
  logic        z3_wr_valid;
  logic [15:0] z3_wr_data;
  logic        ll1_valid;
  tok_t        ll1_tok;
  logic        ll3_valid;
  tok_t        ll3_tok;
  logic        hl3_valid;
  tok_t        hl3_tok;
  logic        lh3_valid;
  tok_t        lh3_tok;
  logic        hh3_valid;
  tok_t        hh3_tok;

  eaw_fwd_l1 #(.WEIGHT_DEPTH(WEIGHT_DEPTH)) u_l1 (
    .core_clk    (core_clk),
    .rst         (rst),
    .adv         (adv),
    .stripe_start(stripe_start),
    .test_mode   (1'b0),
    .weight_table(active_table1),
    .weight_shift(active_shift[3:0]),
    .act_width   (10'(width)),
    .in_valid    (in_valid),
    .in_tok      (in_tok),
    .ll1_valid   (ll1_valid),
    .ll1_tok     (ll1_tok),
    .e1_wr_valid (e1_wr_valid),
    .e1_wr_data  (e1_wr_data),
    .e1_rd_avail (e1_rd_avail),
    .e1_rd_data  (e1_rd_data),
    .e1_rd_pop   (e1_rd_pop),
    .o1_wr_valid (o1_wr_valid),
    .o1_wr_data  (o1_wr_data),
    .o1_rd_avail (o1_rd_avail),
    .o1_rd_data  (o1_rd_data),
    .o1_rd_pop   (o1_rd_pop),
    .wf1_wr_valid(wf1_wr_valid),
    .wf1_wr_data (wf1_wr_data),
    .wf1_rd_avail(wf1_rd_avail),
    .wf1_rd_data (wf1_rd_data),
    .wf1_rd_pop  (wf1_rd_pop),
    .hl1_wr_valid(hl1_wr_valid),
    .hl1_wr_data (hl1_wr_data),
    .hh1_wr_valid(hh1_wr_valid),
    .hh1_wr_data (hh1_wr_data),
    .hh1_rd_avail(hh1_rd_avail),
    .hh1_rd_data (hh1_rd_data),
    .hh1_rd_pop  (hh1_rd_pop),
    .lh1_wr_valid(lh1_wr_valid),
    .lh1_wr_data (lh1_wr_data),
    .lh1_rd_avail(lh1_rd_avail),
    .lh1_rd_data (lh1_rd_data),
    .lh1_rd_pop  (lh1_rd_pop)
  );

  eaw_fwd_l23 #(.WEIGHT_DEPTH(WEIGHT_DEPTH)) u_l23 (
    .core_clk    (core_clk),
    .rst         (rst),
    .adv         (adv),
    .stripe_start(stripe_start),
    .tick_phase  (tick_phase),
    .test_mode   (1'b0),
    .weight_table(active_table23),
    .weight_shift(active_shift[11:4]),
    .act_width   (10'(width)),
    .ll1_valid   (ll1_valid),
    .ll1_tok     (ll1_tok),
    .hl2_wr_valid(hl2_wr_valid),
    .hl2_wr_data (hl2_wr_data),
    .lh2_wr_valid(lh2_wr_valid),
    .lh2_wr_data (lh2_wr_data),
    .lh2_rd_avail(lh2_rd_avail),
    .lh2_rd_data (lh2_rd_data),
    .lh2_rd_pop  (lh2_rd_pop),
    .hh2_wr_valid(hh2_wr_valid),
    .hh2_wr_data (hh2_wr_data),
    .hh2_rd_avail(hh2_rd_avail),
    .hh2_rd_data (hh2_rd_data),
    .hh2_rd_pop  (hh2_rd_pop),
    .e2_wr_valid (e2_wr_valid),
    .e2_wr_data  (e2_wr_data),
    .e2_rd_avail (e2_rd_avail),
    .e2_rd_data  (e2_rd_data),
    .e2_rd_pop   (e2_rd_pop),
    .o2_wr_valid (o2_wr_valid),
    .o2_wr_data  (o2_wr_data),
    .o2_rd_avail (o2_rd_avail),
    .o2_rd_data  (o2_rd_data),
    .o2_rd_pop   (o2_rd_pop),
    .e3_wr_valid (e3_wr_valid),
    .e3_wr_data  (e3_wr_data),
    .e3_rd_avail (e3_rd_avail),
    .e3_rd_data  (e3_rd_data),
    .e3_rd_pop   (e3_rd_pop),
    .o3_wr_valid (o3_wr_valid),
    .o3_wr_data  (o3_wr_data),
    .o3_rd_avail (o3_rd_avail),
    .o3_rd_data  (o3_rd_data),
    .o3_rd_pop   (o3_rd_pop),
    .wf2_wr_valid(wf2_wr_valid),
    .wf2_wr_data (wf2_wr_data),
    .wf2_rd_avail(wf2_rd_avail),
    .wf2_rd_data (wf2_rd_data),
    .wf2_rd_pop  (wf2_rd_pop),
    .wf3_wr_valid(wf3_wr_valid),
    .wf3_wr_data (wf3_wr_data),
    .wf3_rd_avail(wf3_rd_avail),
    .wf3_rd_data (wf3_rd_data),
    .wf3_rd_pop  (wf3_rd_pop),
    .f3_wr_valid (f3_wr_valid),
    .f3_wr_data  (f3_wr_data),
    .f3_rd_avail (f3_rd_avail),
    .f3_rd_data  (f3_rd_data),
    .f3_rd_pop   (f3_rd_pop),
    .z3_wr_valid (z3_wr_valid),
    .z3_wr_data  (z3_wr_data),
    .ll3_valid   (ll3_valid),
    .ll3_tok     (ll3_tok),
    .hl3_valid   (hl3_valid),
    .hl3_tok     (hl3_tok),
    .lh3_valid   (lh3_valid),
    .lh3_tok     (lh3_tok),
    .hh3_valid   (hh3_valid),
    .hh3_tok     (hh3_tok)
  );

  // control outputs must be known once reset has ended
  logic [35:0] controls;

  assign controls = {e1_wr_valid, e1_rd_pop, o1_wr_valid, o1_rd_pop, wf1_wr_valid, wf1_rd_pop,
                     hl1_wr_valid, hh1_wr_valid, hh1_rd_pop, lh1_wr_valid, lh1_rd_pop, ll1_valid,
                     hl2_wr_valid, lh2_wr_valid, lh2_rd_pop, hh2_wr_valid, hh2_rd_pop,
                     e2_wr_valid, e2_rd_pop, o2_wr_valid, o2_rd_pop, e3_wr_valid, e3_rd_pop,
                     o3_wr_valid, o3_rd_pop, wf2_wr_valid, wf2_rd_pop, wf3_wr_valid, wf3_rd_pop,
                     f3_wr_valid, f3_rd_pop, z3_wr_valid, ll3_valid, hl3_valid, lh3_valid,
                     hh3_valid};

  always @(posedge core_clk) begin
    if (state != RESET && $isunknown(controls)) begin
      $error("unknown control output %b", controls);
    end
  end

  // event log, one line per sample: tick, stripe, stream, virt, row, col, data
  task automatic sample(input string name, input logic valid, input logic [15:0] data);
    if (valid) begin
      $fdisplay(log, "%0d %0d %s 0 0 0 %0d", tick, stripe, name, data);
    end
  endtask

  task automatic token(input string name, input logic valid, input tok_t value);
    if (valid) begin
      $fdisplay(log, "%0d %0d %s %0d %0d %0d %0d", tick, stripe, name, value.virt, value.row,
                value.col, value.data);
    end
  endtask

  always @(posedge core_clk) begin
    if (state == RUN && adv && !rst && logging) begin
      sample("HL1", hl1_wr_valid, hl1_wr_data);
      sample("LH1", lh1_wr_valid, lh1_wr_data);
      sample("HH1", hh1_wr_valid, hh1_wr_data);
      sample("HL2", hl2_wr_valid, hl2_wr_data);
      sample("LH2", lh2_wr_valid, lh2_wr_data);
      sample("HH2", hh2_wr_valid, hh2_wr_data);
      sample("Z3", z3_wr_valid, z3_wr_data);
      token("LL1", ll1_valid, ll1_tok);
      token("LL2", u_l23.ll2_valid, u_l23.ll2_tok);
      token("LL3", ll3_valid, ll3_tok);
      token("HL3", hl3_valid, hl3_tok);
      token("LH3", lh3_valid, lh3_tok);
      token("HH3", hh3_valid, hh3_tok);
    end
  end

endmodule
