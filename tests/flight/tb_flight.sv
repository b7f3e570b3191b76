`timescale 1ps/1ps

module tb_flight;

  `include "eaw_ports.svh"

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_WIDTH = 12'h014;
  localparam logic [11:0] ADDR_HEIGHT = 12'h018;
  localparam logic [11:0] ADDR_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_TABLE1 = 12'h100;
  localparam int TABLE_ENTRIES = 16;
  localparam int ROW_KEY = 16384;
  localparam int DETAIL_KEY = 1 << 24;

  // stripe shape
  int width;
  int height;
  int columns [3];
  int rows [3];

  // handshake counts, taken 1 ps before the edge that completes them
  longint edge_count;
  int in_taken;
  int out_count;
  int out_errors;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  logic [1:0] last_bresp;
  logic [31:0] last_rdata;

  // stripe window
  longint first_edge;
  longint last_output_edge;
  int stall_cycles;

  // per level, index 0 for level 1
  // details are keyed by level * DETAIL_KEY + detail
  longint produced_at [int];
  logic [15:0] produced_value [int];
  int produced [3];
  int virtual_details [3];
  int looked_up [3];
  int updates [3];
  int retired [3];
  int rows_started [3];
  int rows_finished [3];
  int jobs [3];

  int max_flight [3];
  longint max_flight_edge [3];
  int max_flight_lookup [3];
  int max_flight_later [3];
  int max_rows [3];
  int max_rows_later [3];
  longint delay_min [3];
  longint delay_max [3];

  // rows are keyed by level * ROW_KEY + row
  longint row_first_produced [int];
  longint row_last_used [int];
  longint row_delay_min [int];
  longint row_delay_max [int];

  int errors;
  int class_errors;
  int value_errors;

  function automatic void complain(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count - first_edge, text);
  endfunction

  function automatic logic [15:0] sample(input int index);
    logic [31:0] mixed;
    mixed = index * 32'd2654435761;
    return 16'd20000 + 16'(mixed[27:16] ^ mixed[11:0]);
  endfunction

  // forward detail at its magnitude lookup
  function automatic void forward_detail(input int level, input logic [3:0] row_class, input logic [15:0] detail);
    int index;
    int row;
    int column;
    if (row_class[3]) begin
      virtual_details[level]++;
      return;
    end
    index = produced[level];
    row = index / columns[level];
    column = index % columns[level];
    if (row >= rows[level]) begin
      complain($sformatf("level %0d produced detail %0d beyond its %0d rows", level + 1, index, rows[level]));
      return;
    end
    if (row_class[0] !== (row == 0) || row_class[1] !== row[0]) begin
      class_errors++;
      if (class_errors <= 5)
        complain($sformatf("level %0d detail %0d counted in row %0d has row class %b", level + 1, index, row,
                           row_class));
    end
    produced_at[level * DETAIL_KEY + index] = edge_count;
    produced_value[level * DETAIL_KEY + index] = detail;
    if (column == 0) begin
      row_first_produced[level * ROW_KEY + row] = edge_count;
      rows_started[level]++;
    end
    produced[level]++;
  endfunction

  function automatic void retire(input int level, input int index);
    longint delay;
    int key;
    if (index != retired[level])
      complain($sformatf("level %0d retired detail %0d out of order, %0d expected", level + 1, index,
                         retired[level]));
    delay = edge_count - produced_at[level * DETAIL_KEY + index];
    key = level * ROW_KEY + index / columns[level];
    if (delay < delay_min[level])
      delay_min[level] = delay;
    if (delay > delay_max[level])
      delay_max[level] = delay;
    if (!row_delay_min.exists(key) || delay < row_delay_min[key])
      row_delay_min[key] = delay;
    if (!row_delay_max.exists(key) || delay > row_delay_max[key])
      row_delay_max[key] = delay;
    retired[level]++;
  endfunction

  // inverse update of x[2i], weighing d[i-1] and d[i]
  function automatic void inverse_update(input int level, input logic first_column, input logic [15:0] value);
    int index;
    int row;
    int column;
    index = updates[level];
    row = index / columns[level];
    column = index % columns[level];
    updates[level]++;
    if (index >= produced[level]) begin
      complain($sformatf("level %0d inverse update of detail %0d before the forward produced it", level + 1,
                         index));
      return;
    end
    if (first_column !== (column == 0))
      complain($sformatf("level %0d inverse detail %0d: i0 %b at column %0d", level + 1, index, first_column,
                         column));
    if (value !== produced_value[level * DETAIL_KEY + index]) begin
      value_errors++;
      if (value_errors <= 5)
        complain($sformatf("level %0d row %0d column %0d: inverse detail %04h, forward %04h", level + 1, row,
                           column, value, produced_value[level * DETAIL_KEY + index]));
    end
    if (column > 0)
      retire(level, index - 1);

    // The last detail of a row has no later update. The finish slot after it
    // carries the detail as a value only, so it is not counted as a use.
    if (column == columns[level] - 1) begin
      retire(level, index);
      row_last_used[level * ROW_KEY + row] = edge_count;
      rows_finished[level]++;
    end
  endfunction

  function automatic void inverse_lookup(input int level);
    looked_up[level]++;
    if (looked_up[level] > produced[level])
      complain($sformatf("level %0d inverse looked up detail %0d before the forward produced it", level + 1,
                         looked_up[level] - 1));
  endfunction

  function automatic void inverse_job(input int level, input int row);
    if (row != jobs[level])
      complain($sformatf("level %0d job for row %0d, row %0d expected", level + 1, row, jobs[level]));
    jobs[level]++;
  endfunction

  function automatic void settle_counts();
    for (int level = 0; level < 3; level++) begin
      if (produced[level] - retired[level] > max_flight[level]) begin
        max_flight[level] = produced[level] - retired[level];
        max_flight_edge[level] = edge_count;
      end
      if (rows_finished[level] > 0 && produced[level] - retired[level] > max_flight_later[level])
        max_flight_later[level] = produced[level] - retired[level];
      if (produced[level] - looked_up[level] > max_flight_lookup[level])
        max_flight_lookup[level] = produced[level] - looked_up[level];
      if (rows_started[level] - rows_finished[level] > max_rows[level])
        max_rows[level] = rows_started[level] - rows_finished[level];
      if (rows_finished[level] > 0 && rows_started[level] - rows_finished[level] > max_rows_later[level])
        max_rows_later[level] = rows_started[level] - rows_finished[level];
    end
  endfunction

  // everything that the coming core_clk edge takes; axil_clk rises with it
  // when it is low
  function automatic void monitor_edge();
    edge_count++;

    if (!axil_clk) begin
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
        aw_count++;
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
        w_count++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        b_count++;
        last_bresp = s_axil_bresp;
      end
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
        ar_count++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        r_count++;
        last_rdata = s_axil_rdata;
      end
    end

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (in_taken == 0)
        first_edge = edge_count;
      in_taken++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (m_axis_tdata !== sample(out_count))
        out_errors++;
      out_count++;
      last_output_edge = edge_count;
    end

    if (core_rst_n !== 1'b1)
      return;
    if (in_taken > 0 && out_count < width * height && dut.adv !== 1'b1)
      stall_cycles++;
    if (dut.adv !== 1'b1)
      return;

    // forward
    if (dut.u_fwd_l1.u_horizontal.mag_valid === 1'b1)
      forward_detail(0, dut.u_fwd_l1.u_horizontal.mag.row_class, dut.u_fwd_l1.u_horizontal.mag.detail);
    if (dut.u_fwd_l23.u_horizontal.mag_valid === 1'b1)
      forward_detail(1 + int'(dut.u_fwd_l23.u_horizontal.mag.level), dut.u_fwd_l23.u_horizontal.mag.row_class,
                     dut.u_fwd_l23.u_horizontal.mag.detail);

    // inverse
    if (dut.u_inv_l1.u_datapath.select_magnitude === 1'b1)
      inverse_lookup(0);
    if (dut.u_inv_l23.u_datapath.select_magnitude === 1'b1)
      inverse_lookup(1 + int'(dut.u_inv_l23.u_datapath.row_ctrl.level));
    if (dut.u_inv_l1.u_datapath.split_update === 1'b1)
      inverse_update(0, dut.u_inv_l1.u_datapath.split_ctrl.i0, dut.u_inv_l1.u_datapath.split_value);
    if (dut.u_inv_l23.u_datapath.split_update === 1'b1)
      inverse_update(1 + int'(dut.u_inv_l23.u_datapath.split_ctrl.level), dut.u_inv_l23.u_datapath.split_ctrl.i0,
                     dut.u_inv_l23.u_datapath.split_value);

    // jobs
    if (dut.inv1_job === 1'b1)
      inverse_job(0, int'(dut.inv1_row));
    if (dut.inv2_job === 1'b1)
      inverse_job(1, int'(dut.inv2_row));
    if (dut.inv3_job === 1'b1)
      inverse_job(2, int'(dut.inv3_row));

    settle_counts();
  endfunction

  // AXI4-Lite master
  // It acts on the handshakes counted at the ports, with no view delay, so
  // its timing differs from the master of the other port-level benches.
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    int aw_start;
    int w_start;
    int b_start;
    int n;
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    n = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && n < 64) begin
      @(posedge axil_clk);
      n++;
      #DRIVE_DELAY;
      if (aw_count != aw_start)
        s_axil_awvalid = 1'b0;
      if (w_count != w_start)
        s_axil_wvalid = 1'b0;
    end
    n = 0;
    while (b_count == b_start && n < 64) begin
      @(posedge axil_clk);
      n++;
    end
    if (b_count == b_start || last_bresp != 2'd0)
      complain($sformatf("write 0x%03h not answered OKAY", addr));
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    int ar_start;
    int r_start;
    int n;
    ar_start = ar_count;
    r_start = r_count;
    @(posedge axil_clk);
    #DRIVE_DELAY;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    n = 0;
    while (ar_count == ar_start && n < 64) begin
      @(posedge axil_clk);
      n++;
    end
    #DRIVE_DELAY;
    s_axil_arvalid = 1'b0;
    n = 0;
    while (r_count == r_start && n < 64) begin
      @(posedge axil_clk);
      n++;
    end
    data = last_rdata;
    if (r_count == r_start)
      complain($sformatf("read 0x%03h not answered", addr));
  endtask

  // stripe at one sample a cycle
  task automatic send_stripe();
    int total;
    total = width * height;
    @(negedge core_clk);
    while (in_taken < total) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample(in_taken);
      s_axis_tuser = in_taken == 0;
      s_axis_tlast = in_taken % width == width - 1;
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic longint cycle_of(input longint edge_number);
    return edge_number - first_edge;
  endfunction

  task automatic print_row(input int level, input int row);
    int key;
    key = level * ROW_KEY + row;
    $display("  row %0d: first detail at %0d, last use at %0d, detail delay %0d to %0d", row,
             cycle_of(row_first_produced[key]), cycle_of(row_last_used[key]), row_delay_min[key],
             row_delay_max[key]);
  endtask

  // per-row cycles as csv
  task automatic write_rows(input string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      complain($sformatf("cannot write %s", path));
      return;
    end
    $fdisplay(file, "level,row,first_detail_cycle,last_use_cycle,delay_min,delay_max");
    for (int level = 0; level < 3; level++)
      for (int row = 0; row < rows[level]; row++) begin
        int key;
        key = level * ROW_KEY + row;
        $fdisplay(file, "%0d,%0d,%0d,%0d,%0d,%0d", level + 1, row, cycle_of(row_first_produced[key]),
                  cycle_of(row_last_used[key]), row_delay_min[key], row_delay_max[key]);
      end
    $fclose(file);
  endtask

  // main
  initial begin
    logic [31:0] value;
    int polls;
    longint limit;
    string rows_path;

    set_port_defaults();

    if (!$value$plusargs("width=%d", width))
      width = 512;
    if (!$value$plusargs("height=%d", height))
      height = 256;
    for (int level = 0; level < 3; level++) begin
      columns[level] = width >> (level + 1);
      rows[level] = height >> level;
      delay_min[level] = 64'h7FFF_FFFF_FFFF_FFFF;
      delay_max[level] = 0;
    end
    $display("tb_flight: stripe %0d x %0d", width, height);

    // reset
    release_resets(8, 8);

    // shape, shifts and tables, with unity gains and zero thresholds from reset
    axil_write(ADDR_WIDTH, width);
    axil_write(ADDR_HEIGHT, height);
    axil_write(ADDR_SHIFT, 32'h0008_0808);
    for (int level = 0; level < 3; level++)
      for (int entry = 0; entry < TABLE_ENTRIES; entry++)
        axil_write(ADDR_TABLE1 + 12'(level * 256 + 4 * entry), 32'(255 - 15 * entry - 4 * level));
    axil_write(ADDR_CTRL, 32'h1);
    value = 32'h1;
    polls = 0;
    while (value[0] !== 1'b0 && polls < 50) begin
      axil_read(ADDR_CTRL, value);
      polls++;
    end
    if (value[0] !== 1'b0)
      complain("APPLY still reads 1");

    // one stripe, then its drain
    send_stripe();
    limit = edge_count + 16 * width + 4000;
    while (out_count < width * height && edge_count < limit)
      @(negedge core_clk);
    repeat (200) @(negedge core_clk);

    if (out_count != width * height)
      complain($sformatf("%0d output samples, %0d expected", out_count, width * height));
    if (value_errors != 0)
      complain($sformatf("%0d inverse details differ from the forward's", value_errors));
    if (out_errors != 0)
      complain($sformatf("%0d output samples differ from the input at unity gain", out_errors));

    for (int level = 0; level < 3; level++) begin
      int expected;
      expected = rows[level] * columns[level];
      if (produced[level] != expected || updates[level] != expected || retired[level] != expected
          || looked_up[level] != expected)
        complain($sformatf("level %0d: %0d details expected, produced %0d, looked up %0d, updated %0d, retired %0d",
                           level + 1, expected, produced[level], looked_up[level], updates[level],
                           retired[level]));
      if (virtual_details[level] != columns[level])
        complain($sformatf("level %0d: %0d virtual-row details, %0d expected", level + 1, virtual_details[level],
                           columns[level]));
      if (jobs[level] != rows[level])
        complain($sformatf("level %0d: %0d jobs, %0d expected", level + 1, jobs[level], rows[level]));
    end

    $display("stripe: first sample at cycle 0, last output at cycle %0d, %0d cycles without a tick",
             cycle_of(last_output_edge), stall_cycles);
    for (int level = 0; level < 3; level++) begin
      $display("level %0d: %0d H columns, %0d rows, %0d details, %0d virtual-row details not counted", level + 1,
               columns[level], rows[level], produced[level], virtual_details[level]);
      $display("  in flight to last use: max %0d details (first at cycle %0d), %0d once row 0 is used",
               max_flight[level], cycle_of(max_flight_edge[level]), max_flight_later[level]);
      $display("  in flight to the inverse lookup: max %0d details", max_flight_lookup[level]);
      $display("  rows in flight: max %0d (bound %0d details), %0d once row 0 is used (bound %0d)", max_rows[level],
               max_rows[level] * columns[level], max_rows_later[level], max_rows_later[level] * columns[level]);
      $display("  detail delay: %0d to %0d cycles", delay_min[level], delay_max[level]);
      for (int row = 0; row < rows[level]; row++)
        if (row < 3 || row >= rows[level] - 3)
          print_row(level, row);
      begin
        longint inner_min;
        longint inner_max;
        inner_min = 64'h7FFF_FFFF_FFFF_FFFF;
        inner_max = 0;
        for (int row = 1; row < rows[level] - 1; row++) begin
          int key;
          key = level * ROW_KEY + row;
          if (row_delay_min[key] < inner_min)
            inner_min = row_delay_min[key];
          if (row_delay_max[key] > inner_max)
            inner_max = row_delay_max[key];
        end
        $display("  rows 1 to %0d: detail delay %0d to %0d", rows[level] - 2, inner_min, inner_max);
      end
      $display("RESULT level=%0d width=%0d height=%0d columns=%0d flight=%0d later=%0d lookup=%0d rows=%0d/%0d delay=%0d..%0d",
               level + 1, width, height, columns[level], max_flight[level], max_flight_later[level],
               max_flight_lookup[level], max_rows[level], max_rows_later[level], delay_min[level],
               delay_max[level]);
    end

    if ($value$plusargs("rows=%s", rows_path))
      write_rows(rows_path);

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("FAIL");
      $fflush();
      $c("std::exit(1);");
    end
  end

endmodule
