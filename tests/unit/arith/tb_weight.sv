module tb_weight #(
  parameter int DEPTH = 32,
  parameter int LEVELS = 1,
  parameter int PORTS = 2
);

  localparam int LEVEL_W = LEVELS > 1 ? $clog2(LEVELS) : 1;

  logic clk = 1'b0;
  logic gclk = 1'b0;
  logic tick = 1'b0;
  logic rst;
  logic cfg_load;
  logic [LEVELS*DEPTH*8-1:0] cfg_table;
  logic [LEVELS*4-1:0] cfg_shift;
  logic [LEVELS*DEPTH*8-1:0] active_table;
  logic [LEVELS*4-1:0] active_shift;
  logic [1:0] kind [PORTS];
  logic [15:0] p [PORTS];
  logic [15:0] q [PORTS];
  logic [LEVEL_W-1:0] level [PORTS];
  logic [7:0] w [PORTS];

  typedef struct {
    logic [7:0] weight [PORTS];
    logic check [PORTS];
  } expect_t;

  expect_t pending [$];

  // active table, held by the top
  always_ff @(posedge clk) begin
    if (rst) begin
      active_table <= '0;
      active_shift <= '0;
    end else if (cfg_load) begin
      active_table <= cfg_table;
      active_shift <= cfg_shift;
    end
  end

  eaw_weight #(
    .DEPTH(DEPTH),
    .LEVELS(LEVELS),
    .PORTS(PORTS)
  ) dut (
    .gclk(gclk),
    .active_table(active_table),
    .active_shift(active_shift),
    .kind(kind),
    .p(p),
    .q(q),
    .level(level),
    .w(w)
  );

  // the gated clock rises with clk in cycles that are ticks
  always begin
    #5;
    clk = 1'b1;
    gclk = tick;
    #5;
    clk = 1'b0;
    gclk = 1'b0;
  end

  initial begin
    string path;
    int file;
    int fields;
    logic [3:0] field_tick;
    logic [3:0] field_reset;
    logic [3:0] field_load;
    logic [LEVELS*4-1:0] field_shift;
    logic [LEVELS*DEPTH*8-1:0] field_table;
    logic [3:0] field_kind;
    logic [15:0] field_p;
    logic [15:0] field_q;
    logic [7:0] field_level;
    logic [7:0] field_weight;
    logic [3:0] field_check;
    expect_t entry;
    expect_t want;
    logic last_tick = 1'b0;
    int lines = 0;
    int lookups = 0;
    int errors = 0;
    int latency = eaw_pkg::WT_LAT;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    // one line a clk cycle; a lookup leaves WT_LAT gclk edges after its tick
    forever begin
      @(negedge clk);
      if (last_tick) begin
        if (pending.size() == latency) begin
          want = pending.pop_front();
          for (int port = 0; port < PORTS; port++) begin
            if (want.check[port]) begin
              lookups++;
              if (w[port] !== want.weight[port]) begin
                errors++;
                if (errors <= 10) $display("MISMATCH line %0d port %0d: w %02x, expected %02x", lines, port, w[port], want.weight[port]);
              end
            end
          end
        end
      end

      fields = $fscanf(file, "%h %h %h %h %h", field_tick, field_reset, field_load, field_shift, field_table);
      if (fields != 5) break;
      tick = field_tick[0];
      rst = field_reset[0];
      cfg_load = field_load[0];
      cfg_shift = field_shift;
      cfg_table = field_table;
      for (int port = 0; port < PORTS; port++) begin
        fields = $fscanf(file, "%h %h %h %h %h %h", field_kind, field_p, field_q, field_level, field_weight, field_check);
        if (fields != 6) $fatal(1, "short line %0d in %s", lines, path);
        kind[port] = field_kind[1:0];
        p[port] = field_p;
        q[port] = field_q;
        level[port] = field_level[LEVEL_W-1:0];
        entry.weight[port] = field_weight;
        entry.check[port] = field_check[0];
      end
      if (tick) pending.push_back(entry);
      last_tick = tick;
      lines++;
    end
    $fclose(file);

    if (lookups == 0) $fatal(1, "FAIL tb_weight: no lookups checked in %s", path);
    if (errors != 0) $fatal(1, "FAIL tb_weight: %0d of %0d lookups wrong", errors, lookups);
    $display("PASS tb_weight (depth %0d, levels %0d, ports %0d): %0d lookups, latency %0d", DEPTH, LEVELS, PORTS, lookups, latency);
    $finish;
  end

endmodule
