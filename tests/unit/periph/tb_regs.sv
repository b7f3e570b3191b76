module tb_regs;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WEIGHT_DEPTH = 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // One process drives both clocks, so that their common rising edges fall
  // in one evaluation and no process sees one clock's edge before the other.
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #472;
      core_clk = 1'b1;
      axil_clk = 1'b1;
      #472;
      core_clk = 1'b0;
      #472;
      core_clk = 1'b1;
      axil_clk = 1'b0;
      #472;
      core_clk = 1'b0;
    end
  end

  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic axil_rst;
  logic core_rst;
  logic core_rst_axil;

  eaw_reset_sync u_axil_rst_sync (.clk(axil_clk), .rst_n_in(axil_rst_n), .test_mode, .rst_out(axil_rst));
  eaw_reset_sync u_core_rst_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode, .rst_out(core_rst));
  eaw_reset_sync u_core_rst_axil_sync (.clk(axil_clk), .rst_n_in(core_rst_n), .test_mode, .rst_out(core_rst_axil));

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic [9:0]   shadow_width;
  logic [13:0]  shadow_height;
  logic [11:0]  shadow_shift;
  logic [89:0]  shadow_gain;
  logic [143:0] shadow_thr;
  logic [8*WEIGHT_DEPTH-1:0] shadow_table1;
  logic [8*WEIGHT_DEPTH-1:0] shadow_table2;
  logic [8*WEIGHT_DEPTH-1:0] shadow_table3;
  logic         apply_req;
  logic         apply_ack = 1'b0;
  logic         active = 1'b0;
  logic         busy = 1'b0;
  logic         stripe_done = 1'b0;
  logic         apply_done = 1'b0;
  logic         tuser_err = 1'b0;
  logic         tlast_early = 1'b0;
  logic         tlast_late = 1'b0;

  eaw_regs #(.WEIGHT_DEPTH(WEIGHT_DEPTH)) dut (
    .axil_clk, .axil_rst, .core_rst(core_rst_axil), .test_mode,
    .s_axil_awaddr, .s_axil_awvalid, .s_axil_awready, .s_axil_wdata, .s_axil_wstrb,
    .s_axil_wvalid, .s_axil_wready, .s_axil_bresp, .s_axil_bvalid, .s_axil_bready,
    .s_axil_araddr, .s_axil_arvalid, .s_axil_arready, .s_axil_rdata, .s_axil_rresp,
    .s_axil_rvalid, .s_axil_rready, .irq,
    .shadow_width, .shadow_height, .shadow_shift, .shadow_gain, .shadow_thr,
    .shadow_table1, .shadow_table2, .shadow_table3,
    .apply_req, .apply_ack, .active, .busy,
    .stripe_done, .apply_done, .tuser_err, .tlast_early, .tlast_late
  );

  int errors = 0;

  // core side: copies when no stripe runs, holds ack until the request falls
  bit stripe_running = 1'b0;
  int copies = 0;
  logic [1:0] apply_done_left = '0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      apply_ack <= 1'b0;
      active <= 1'b0;
      busy <= 1'b0;
      apply_done_left = '0;
    end else begin
      busy <= stripe_running;
      if (apply_req && !apply_ack && !busy && !stripe_running && ($urandom % 4) == 0) begin
        apply_ack <= 1'b1;
        active <= 1'b1;
        apply_done_left = 2'd2;
        copies++;
      end else if (!apply_req) begin
        apply_ack <= 1'b0;
      end
    end
    apply_done <= apply_done_left != 0;
    if (apply_done_left != 0) apply_done_left = apply_done_left - 1;
  end

  // Core events are two core cycles long. The bench changes them 100 ps after
  // a rising edge, because Verilator lets a suspended process's assignment at
  // an edge reach flops clocked by that same edge.
  task automatic pulse_event(input int which);
    @(posedge core_clk);
    #100;
    case (which)
      0: stripe_done = 1'b1;
      2: tuser_err = 1'b1;
      3: tlast_early = 1'b1;
      default: tlast_late = 1'b1;
    endcase
    repeat (2) @(posedge core_clk);
    #100;
    stripe_done = 1'b0;
    tuser_err = 1'b0;
    tlast_early = 1'b0;
    tlast_late = 1'b0;
  endtask

  // stripe_done high only at the rising edge that commits the write in flight
  task automatic stripe_done_at_commit();
    wait_address_handshake();
    @(posedge axil_clk);
    #100;
    stripe_done = 1'b1;
    @(posedge axil_clk);
    #100;
    stripe_done = 1'b0;
  endtask

  // handshakes and readies against the resets
  // A ready that is high when core_rst_n falls may still complete its
  // handshake at the end of that cycle, so only a handshake at a later edge
  // in the core reset, or a ready rising at an edge in it, is a fault.
  logic [2:0] readies_before;
  bit         handshake;
  bit         core_reset_before = 1'b0;

  always begin
    @(negedge axil_clk);
    #943;
    readies_before = {s_axil_awready, s_axil_wready, s_axil_arready};
    handshake = (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready);
    if (handshake && (!axil_rst_n || axil_rst)) begin
      errors++;
      $display("%0t: handshake in the AXI4-Lite reset", $time);
    end
    if (handshake && core_rst_axil && core_reset_before) begin
      errors++;
      $display("%0t: transaction taken in the core reset", $time);
    end
    core_reset_before = core_rst_axil;
    #2;
    if (core_reset_before && ({s_axil_awready, s_axil_wready, s_axil_arready} & ~readies_before) != 0) begin
      errors++;
      $display("%0t: ready raised in the core reset", $time);
    end
  end

  // axi4-lite master
  // The master samples 1 ps before a rising edge and drives 100 ps after it,
  // so a reset asserted within the cycle is seen exactly as the slave sees it.
  int response_delay = 0;

  task automatic before_edge();
    @(negedge axil_clk);
    #943;
  endtask

  task automatic after_edge();
    @(posedge axil_clk);
    #100;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    after_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      before_edge();
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      after_edge();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    repeat (response_delay) after_edge();
    s_axil_bready = 1'b1;
    do before_edge(); while (!s_axil_bvalid);
    response = s_axil_bresp;
    after_edge();
    s_axil_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    after_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do before_edge(); while (!s_axil_arready);
    after_edge();
    s_axil_arvalid = 1'b0;
    repeat (response_delay) after_edge();
    s_axil_rready = 1'b1;
    do before_edge(); while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    after_edge();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected);
    logic [1:0] response;
    write(address, data, strobe, response);
    if (response !== expected) begin
      errors++;
      $display("%0t: write %h = %h strobe %b answered %0d, expected %0d", $time, address, data, strobe, response, expected);
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    if (data !== expected_data || response !== expected) begin
      errors++;
      $display("%0t: read %h gave %h (%0d), expected %h (%0d)", $time, address, data, response, expected_data, expected);
    end
  endtask

  // a sample of addresses outside the map: gaps, band 9, beyond the tables
  logic [11:0] unmapped_addresses [] = '{
    12'h024, 12'h03C, 12'h064, 12'h07C, 12'h0A4, 12'h0FC,
    12'h100 + 12'(4 * WEIGHT_DEPTH), 12'h200 + 12'(4 * WEIGHT_DEPTH), 12'h300 + 12'(4 * WEIGHT_DEPTH),
    12'h3FC, 12'h400, 12'h800, 12'hFFC
  };

  // register model
  logic [31:0] model [logic [11:0]];

  function automatic logic [11:0] table_address(input int level, input int e);
    return 12'(256 * (level + 1) + 4 * e);
  endfunction

  task automatic reset_model();
    model.delete();
    model[12'h000] = 32'h4541_5701;
    model[12'h004] = 0;
    model[12'h008] = 0;
    model[12'h00C] = 0;
    model[12'h010] = 0;
    model[12'h014] = 512;
    model[12'h018] = 64;
    model[12'h01C] = 32'h0008_0808;
    model[12'h020] = WEIGHT_DEPTH;
    for (int b = 0; b < 9; b++) begin
      model[12'(12'h040 + 4 * b)] = 128;
      model[12'(12'h080 + 4 * b)] = 0;
    end
    for (int level = 0; level < 3; level++) begin
      for (int e = 0; e < WEIGHT_DEPTH; e++) begin
        model[table_address(level, e)] = 0;
      end
    end
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address == 12'h014) return 32'h3FF;
    if (address == 12'h018) return 32'h3FFF;
    if (address == 12'h01C) return 32'h000F_0F0F;
    if (address >= 12'h040 && address < 12'h064) return 32'h3FF;
    if (address >= 12'h080 && address < 12'h0A4) return 32'hFFFF;
    return 32'hFF;
  endfunction

  function automatic logic [31:0] merged(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value = model[address];
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) value[8*i +: 8] = data[8*i +: 8];
    end
    return value & field_mask(address);
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    write_check(address, data, strobe, OKAY);
    model[address] = merged(address, data, strobe);
  endtask

  task automatic check_all_registers();
    foreach (model[address]) begin
      if (address == 12'h004 || address == 12'h008 || address == 12'h00C) continue;
      read_check(address, model[address], OKAY);
    end
  endtask

  task automatic check_shadow_buses();
    logic [89:0]  gain;
    logic [143:0] thr;
    logic [8*WEIGHT_DEPTH-1:0] tables [3];
    for (int b = 0; b < 9; b++) begin
      gain[10*b +: 10] = 10'(model[12'(12'h040 + 4 * b)]);
      thr[16*b +: 16]  = 16'(model[12'(12'h080 + 4 * b)]);
    end
    for (int level = 0; level < 3; level++) begin
      for (int e = 0; e < WEIGHT_DEPTH; e++) begin
        tables[level][8*e +: 8] = 8'(model[table_address(level, e)]);
      end
    end
    if (shadow_width !== 10'(model[12'h014]) || shadow_height !== 14'(model[12'h018])
        || shadow_shift !== {model[12'h01C][19:16], model[12'h01C][11:8], model[12'h01C][3:0]}
        || shadow_gain !== gain || shadow_thr !== thr
        || shadow_table1 !== tables[0] || shadow_table2 !== tables[1] || shadow_table3 !== tables[2]) begin
      errors++;
      $display("%0t: shadow buses differ from the register model", $time);
    end
  endtask

  task automatic wait_apply_clear(input int limit);
    logic [31:0] data;
    logic [1:0]  response;
    int tries = 0;
    do begin
      read(12'h004, data, response);
      tries++;
    end while (data[0] && tries < limit);
    if (data[0]) begin
      errors++;
      $display("%0t: APPLY still set", $time);
    end
  endtask

  task automatic step(input string what);
    $display("%0t: %s", $time, what);
  endtask

  // returns 1 ps before the rising edge of the next address handshake
  task automatic wait_address_handshake();
    do before_edge(); while (!((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)));
  endtask

  // returns in the low phase of a cycle whose ending edge would complete an address handshake
  task automatic wait_ready_high();
    do begin
      @(negedge axil_clk);
      #500;
    end while (!((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)));
  endtask

  // rising edges from a read presented 100 ps after an edge to its address handshake
  task automatic timed_read(input logic [11:0] address, input logic [31:0] expected, output int edges);
    logic [31:0] data;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    edges = 0;
    do begin
      before_edge();
      edges++;
    end while (!s_axil_arready);
    after_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do before_edge(); while (!s_axil_rvalid);
    data = s_axil_rdata;
    after_edge();
    s_axil_rready = 1'b0;
    if (data !== expected) begin
      errors++;
      $display("%0t: timed read of %h gave %h", $time, address, data);
    end
  endtask

  int normal_edges = 0;

  // a read presented in the first cycle after a reset ends is accepted as in any cycle
  task automatic first_read_after_reset(input logic [11:0] address, input logic [31:0] expected);
    int edges;
    #100;
    timed_read(address, expected, edges);
    if (edges != normal_edges) begin
      errors++;
      $display("%0t: first read after reset accepted after %0d edges, otherwise %0d", $time, edges, normal_edges);
    end
  endtask

  task automatic release_after_edges(input int edges, ref logic reset_n);
    repeat (edges) @(posedge axil_clk);
    #300 reset_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  logic [31:0] value;
  int          waited;
  int          responses;

  initial begin
    reset_model();
    repeat (3) @(posedge axil_clk);
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge axil_clk);

    step("reset values");
    after_edge();
    timed_read(12'h014, 32'd512, normal_edges);
    check_all_registers();
    read_check(12'h004, 0, OKAY);
    read_check(12'h008, 0, OKAY);
    read_check(12'h00C, 0, OKAY);
    check_shadow_buses();

    step("every writable register with full strobes");
    shadow_write(12'h014, 320, 4'hF);
    shadow_write(12'h018, 8192, 4'hF);
    shadow_write(12'h01C, 32'hFFF3_F5F7, 4'hF);
    write_check(12'h010, 32'hFFFF_FFEA, 4'hF, OKAY);
    model[12'h010] = 32'h0A;
    for (int b = 0; b < 9; b++) begin
      shadow_write(12'(12'h040 + 4 * b), $urandom, 4'hF);
      shadow_write(12'(12'h080 + 4 * b), $urandom, 4'hF);
    end
    for (int level = 0; level < 3; level++) begin
      for (int e = 0; e < WEIGHT_DEPTH; e++) begin
        shadow_write(table_address(level, e), $urandom, 4'hF);
      end
    end
    check_all_registers();
    check_shadow_buses();

    step("byte strobes, with the response held off");
    response_delay = 2;
    shadow_write(12'h044, 32'h0000_03AB, 4'b0001);
    shadow_write(12'h048, 32'h0000_0200, 4'b0010);
    shadow_write(12'h084, 32'h1234_5678, 4'b0010);
    shadow_write(12'h088, 32'h1234_5678, 4'b1100);
    shadow_write(12'h01C, 32'h0004_0302, 4'b0100);
    shadow_write(12'h01C, 32'h0004_0302, 4'b0010);
    shadow_write(12'h014, 32'h0000_0080, 4'b0001);
    shadow_write(12'h014, 32'h0000_0000, 4'b0010);
    shadow_write(12'h018, 32'h0000_1F00, 4'b0010);
    shadow_write(12'h104, 32'h0000_00FF, 4'b1110);
    shadow_write(12'h208, 32'h0000_005A, 4'b0001);
    check_all_registers();
    check_shadow_buses();
    response_delay = 0;

    step("refused writes change nothing");
    write_check(12'h000, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(12'h008, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(12'h020, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(12'h014, 0, 4'hF, SLVERR);
    write_check(12'h014, 32, 4'hF, SLVERR);
    write_check(12'h014, 104, 4'hF, SLVERR);
    write_check(12'h014, 544, 4'hF, SLVERR);
    write_check(12'h014, 1024, 4'hF, SLVERR);
    write_check(12'h014, 32'h0000_0300, 4'b0010, SLVERR);
    write_check(12'h018, 0, 4'hF, SLVERR);
    write_check(12'h018, 4, 4'hF, SLVERR);
    write_check(12'h018, 12, 4'hF, SLVERR);
    write_check(12'h018, 8200, 4'hF, SLVERR);
    write_check(12'h018, 16384, 4'hF, SLVERR);
    foreach (unmapped_addresses[i]) begin
      write_check(unmapped_addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_check(unmapped_addresses[i], 0, SLVERR);
    end
    read_check(12'h006, 0, OKAY);
    read_check(12'h017, model[12'h014], OKAY);
    check_all_registers();
    check_shadow_buses();

    step("a write and a read presented in the same cycle");
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      fork
        write_check(12'(12'h080 + 4 * i), value, 4'hF, OKAY);
        read_check(12'(12'h080 + 4 * i), value & 32'hFFFF, OKAY);
      join
      model[12'(12'h080 + 4 * i)] = value & 32'hFFFF;
    end

    step("APPLY while a stripe runs");
    stripe_running = 1'b1;
    repeat (4) @(posedge axil_clk);
    read_check(12'h008, 32'h2, OKAY);
    write_check(12'h004, 32'h1, 4'hF, OKAY);
    read_check(12'h004, 32'h1, OKAY);
    write_check(12'h04C, 32'h7F, 4'hF, SLVERR);
    write_check(12'h014, 64, 4'hF, SLVERR);
    write_check(12'h100, 32'h33, 4'hF, SLVERR);
    write_check(12'h004, 32'h1, 4'hF, OKAY);
    write_check(12'h004, 32'h0, 4'hF, OKAY);
    read_check(12'h004, 32'h1, OKAY);
    read_check(12'h00C, 32'h0, OKAY);
    repeat (20) @(posedge axil_clk);
    if (copies != 0) begin
      errors++;
      $display("copy taken during a stripe");
    end
    stripe_running = 1'b0;
    wait_apply_clear(50);
    read_check(12'h008, 32'h1, OKAY);
    read_check(12'h00C, 32'h2, OKAY);
    if (copies != 1) begin
      errors++;
      $display("%0d copies for one APPLY", copies);
    end
    check_all_registers();
    check_shadow_buses();

    step("APPLY with its byte strobe low, then a plain one");
    write_check(12'h004, 32'h1, 4'b1110, OKAY);
    read_check(12'h004, 32'h0, OKAY);
    write_check(12'h004, 32'h1, 4'b0001, OKAY);
    wait_apply_clear(50);
    shadow_write(12'h04C, 32'h7F, 4'hF);

    step("interrupt status, enable and line");
    write_check(12'h00C, 32'h1F, 4'hF, OKAY);
    read_check(12'h00C, 32'h0, OKAY);
    write_check(12'h010, 32'h1F, 4'hF, OKAY);
    model[12'h010] = 32'h1F;
    for (int which = 0; which < 5; which++) begin
      if (which == 1) continue;
      pulse_event(which);
      repeat (3) @(posedge axil_clk);
      read_check(12'h00C, 32'(1 << which), OKAY);
      if (!irq) begin
        errors++;
        $display("irq low with event %0d pending", which);
      end
      write_check(12'h00C, 32'(1 << which), 4'b0001, OKAY);
      repeat (2) @(posedge axil_clk);
      if (irq) begin
        errors++;
        $display("irq high after clearing event %0d", which);
      end
    end
    pulse_event(3);
    write_check(12'h00C, 32'h08, 4'b1110, OKAY);
    read_check(12'h00C, 32'h08, OKAY);
    write_check(12'h010, 32'h00, 4'b0001, OKAY);
    model[12'h010] = 0;
    repeat (2) @(posedge axil_clk);
    if (irq) begin
      errors++;
      $display("irq high with every enable off");
    end
    write_check(12'h00C, 32'h08, 4'b0001, OKAY);

    step("an event in the cycle of its clear");
    fork
      write_check(12'h00C, 32'h01, 4'b0001, OKAY);
      stripe_done_at_commit();
    join
    read_check(12'h00C, 32'h01, OKAY);
    write_check(12'h00C, 32'h01, 4'b0001, OKAY);
    read_check(12'h00C, 32'h00, OKAY);

    step("AXI4-Lite reset alone in mid-write");
    fork
      write(12'h014, 128, 4'hF, response);
      begin
        wait_address_handshake();
        @(posedge axil_clk);
        #300 axil_rst_n = 1'b0;
        #1 if (s_axil_bvalid || s_axil_awready || s_axil_arready) begin
          errors++;
          $display("valid or ready high in the AXI4-Lite reset");
        end
        release_after_edges(4, axil_rst_n);
      end
    join_any
    disable fork;
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!active) begin
      errors++;
      $display("active set lost in the AXI4-Lite reset");
    end
    reset_model();
    wait (axil_rst == 1'b0);
    first_read_after_reset(12'h014, 32'd512);
    check_all_registers();
    check_shadow_buses();
    read_check(12'h008, 32'h1, OKAY);

    step("AXI4-Lite reset alone in mid-read");
    fork
      read(12'h018, data, response);
      begin
        wait_address_handshake();
        repeat (2) @(posedge axil_clk);
        #100 axil_rst_n = 1'b0;
        #1 if (s_axil_rvalid) begin
          errors++;
          $display("rvalid high in the AXI4-Lite reset");
        end
        release_after_edges(3, axil_rst_n);
      end
    join_any
    disable fork;
    s_axil_rready = 1'b0;
    s_axil_arvalid = 1'b0;
    wait (axil_rst == 1'b0);
    first_read_after_reset(12'h018, 32'd64);

    step("core reset alone with APPLY pending");
    shadow_write(12'h018, 16, 4'hF);
    write_check(12'h010, 32'h04, 4'hF, OKAY);
    model[12'h010] = 32'h04;
    pulse_event(2);
    stripe_running = 1'b1;
    repeat (4) @(posedge axil_clk);
    write_check(12'h004, 32'h1, 4'hF, OKAY);
    read_check(12'h004, 32'h1, OKAY);
    fork
      read_check(12'h004, 32'h0, OKAY);
      begin
        #300 core_rst_n = 1'b0;
        stripe_running = 1'b0;
        release_after_edges(6, core_rst_n);
      end

      // read presented in the reset waits for its end
      begin
        #300;
        waited = 0;
        do begin
          before_edge();
          if (s_axil_arvalid && s_axil_arready && core_rst_axil) begin
            errors++;
            $display("%0t: read taken while the register file sees the core reset", $time);
          end
          if (!core_rst_axil) waited++;
        end while (!(s_axil_arvalid && s_axil_arready));
        if (waited > normal_edges) begin
          errors++;
          $display("%0t: read taken %0d edges after the core reset ended, otherwise %0d", $time, waited, normal_edges);
        end
      end
    join
    read_check(12'h008, 32'h0, OKAY);
    read_check(12'h00C, 32'h04, OKAY);

    step("core reset alone in mid-write");
    fork
      shadow_write(12'h088, 32'h0000_4321, 4'hF);
      begin
        wait_address_handshake();
        @(posedge axil_clk);
        #200 core_rst_n = 1'b0;
        release_after_edges(6, core_rst_n);
      end
    join
    wait (core_rst_axil == 1'b0);
    check_all_registers();
    check_shadow_buses();

    step("read in the first cycle after a core reset");
    core_rst_n = 1'b0;
    repeat (3) @(posedge axil_clk);
    core_rst_n = 1'b1;
    wait (core_rst_axil == 1'b0);
    first_read_after_reset(12'h088, 32'h4321);

    step("core reset in the cycle of a read handshake");
    after_edge();
    s_axil_araddr = 12'h088;
    s_axil_arvalid = 1'b1;
    wait_ready_high();
    core_rst_n = 1'b0;
    #1 if (!s_axil_arready) begin
      errors++;
      $display("%0t: arready fell with the core reset", $time);
    end

    // 1 ps before the edge that ends the cycle
    #442;
    if (!s_axil_arready) begin
      errors++;
      $display("%0t: read not taken at the end of the cycle of the core reset", $time);
    end
    after_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;

    // count responses until well after the reset ends
    responses = 0;
    data = '0;
    response = OKAY;
    for (int count = 0; count < 10; count++) begin
      before_edge();
      if (s_axil_rvalid) begin
        responses++;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      after_edge();
      if (count == 2) core_rst_n = 1'b1;
    end
    s_axil_rready = 1'b0;
    if (responses != 1) begin
      errors++;
      $display("%0t: %0d responses to the read taken in the core reset", $time, responses);
    end else if (data !== 32'h4321 || response !== OKAY) begin
      errors++;
      $display("%0t: read taken in the core reset gave %h (%0d)", $time, data, response);
    end

    step("core reset in the cycle of a write handshake");
    fork
      shadow_write(12'h08C, 32'h0000_1357, 4'hF);
      begin
        wait_ready_high();
        core_rst_n = 1'b0;
        #1 if (!s_axil_awready || !s_axil_wready) begin
          errors++;
          $display("%0t: write readies fell with the core reset", $time);
        end
        #442;
        if (!s_axil_awready || !s_axil_wready) begin
          errors++;
          $display("%0t: write not taken at the end of the cycle of the core reset", $time);
        end
        release_after_edges(4, core_rst_n);
      end
    join
    wait (core_rst_axil == 1'b0);
    read_check(12'h08C, 32'h1357, OKAY);
    check_shadow_buses();

    step("AXI4-Lite reset in the cycle of a write handshake");
    fork
      write(12'h014, 64, 4'hF, response);
      begin
        wait_ready_high();
        axil_rst_n = 1'b0;
        #1 if (s_axil_awready || s_axil_wready) begin
          errors++;
          $display("awready still high after the AXI4-Lite reset assertion");
        end
        release_after_edges(4, axil_rst_n);
      end
    join_any
    disable fork;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    wait (axil_rst == 1'b0);
    reset_model();
    first_read_after_reset(12'h014, 32'd512);
    check_all_registers();

    step("APPLY that completes in a core reset");
    fork
      write_check(12'h004, 32'h1, 4'b0001, SLVERR);
      begin
        wait_address_handshake();
        @(posedge axil_clk);
        #100 core_rst_n = 1'b0;
        release_after_edges(5, core_rst_n);
      end
    join
    wait (core_rst_axil == 1'b0);
    read_check(12'h004, 32'h0, OKAY);
    write_check(12'h004, 32'h1, 4'b0001, OKAY);
    wait_apply_clear(50);
    read_check(12'h008, 32'h1, OKAY);

    step("both resets");
    axil_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) @(posedge axil_clk);
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (axil_rst == 1'b0 && core_rst_axil == 1'b0);
    reset_model();
    check_all_registers();
    read_check(12'h004, 0, OKAY);
    read_check(12'h008, 0, OKAY);
    read_check(12'h00C, 0, OKAY);
    check_shadow_buses();

    $display("%0d copies, %0d errors", copies, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
