module eaw_regs #(
  parameter int WEIGHT_DEPTH = 32
) (
  input  logic                      axil_clk,
  input  logic                      axil_rst,
  input  logic                      core_rst,
  input  logic                      test_mode,

  input  logic [11:0]               s_axil_awaddr,
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [11:0]               s_axil_araddr,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic                      irq,

  output logic [9:0]                shadow_width,
  output logic [13:0]               shadow_height,
  output logic [11:0]               shadow_shift,
  output logic [89:0]               shadow_gain,
  output logic [143:0]              shadow_thr,
  output logic [8*WEIGHT_DEPTH-1:0] shadow_table1,
  output logic [8*WEIGHT_DEPTH-1:0] shadow_table2,
  output logic [8*WEIGHT_DEPTH-1:0] shadow_table3,

  output logic                      apply_req,
  input  logic                      apply_ack,
  input  logic                      active,
  input  logic                      busy,
  input  logic                      stripe_done,
  input  logic                      apply_done,
  input  logic                      tuser_err,
  input  logic                      tlast_early,
  input  logic                      tlast_late
);

  localparam logic [31:0] BLOCK_ID = 32'h4541_5701;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_COMMIT,
    WRITE_RESP,
    READ_ACCEPT,
    READ_DATA,
    READ_RESP
  } state_t;

  state_t      state_q;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic [1:0]  b_resp_q;
  logic [1:0]  r_resp_q;
  logic [31:0] r_data_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  // Readies and valids fall with the AXI4-Lite reset's asynchronous
  // assertion, together with the state behind them. The core reset gates no
  // ready: the master would see its asynchronous fall up to the output budget
  // late and complete a handshake that the state machine had dropped. A core
  // reset stops new transactions in IDLE, and an accepted one completes.
  assign s_axil_awready = aw_ready_q && !axil_rst;
  assign s_axil_wready  = w_ready_q && !axil_rst;
  assign s_axil_arready = ar_ready_q && !axil_rst;
  assign s_axil_bvalid  = b_valid_q && !axil_rst;
  assign s_axil_rvalid  = r_valid_q && !axil_rst;
  assign s_axil_bresp   = b_resp_q;
  assign s_axil_rresp   = r_resp_q;
  assign s_axil_rdata   = r_data_q;

  // address decode
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_irq_status;
  logic       hit_irq_enable;
  logic       hit_width;
  logic       hit_height;
  logic       hit_shift;
  logic       hit_params;
  logic       hit_gain;
  logic       hit_thr;
  logic [2:0] hit_table;
  logic [3:0] band;
  logic [5:0] entry;
  logic       hit_shadow;
  logic       hit_read_only;
  logic       mapped;

  assign band  = word_q[3:0];
  assign entry = word_q[5:0];

  assign hit_id         = word_q == 10'd0;
  assign hit_ctrl       = word_q == 10'd1;
  assign hit_status     = word_q == 10'd2;
  assign hit_irq_status = word_q == 10'd3;
  assign hit_irq_enable = word_q == 10'd4;
  assign hit_width      = word_q == 10'd5;
  assign hit_height     = word_q == 10'd6;
  assign hit_shift      = word_q == 10'd7;
  assign hit_params     = word_q == 10'd8;
  assign hit_gain       = word_q[9:4] == 6'd1 && band < 4'd9;
  assign hit_thr        = word_q[9:4] == 6'd2 && band < 4'd9;

  for (genvar level = 0; level < 3; level++) begin : g_table_hit
    assign hit_table[level] = word_q[9:6] == 4'(level + 1) && 7'(entry) < 7'(WEIGHT_DEPTH);
  end

  assign hit_shadow    = hit_width || hit_height || hit_shift || hit_gain || hit_thr || hit_table != 3'd0;
  assign hit_read_only = hit_id || hit_status || hit_params;
  assign mapped        = hit_shadow || hit_read_only || hit_ctrl || hit_irq_status || hit_irq_enable;

  // registers
  logic                apply_req_q;
  logic [4:0]          irq_status_q;
  logic [4:0]          irq_enable_q;
  logic                irq_q;
  logic [9:0]          width_q;
  logic [13:0]         height_q;
  logic [3:0]          shift_q [3];
  logic [9:0]          gain_q [9];
  logic [15:0]         thr_q [9];
  logic [8*WEIGHT_DEPTH-1:0] table_bits [3];
  logic                apply_busy;
  logic [31:0]         read_value;
  logic                ack_q;
  logic                active_q;
  logic                busy_q;

  // Core levels are registered once here, so that every core_clk to axil_clk
  // path ends at a flop through at most one gate.
  always_ff @(posedge axil_clk) begin
    ack_q    <= apply_ack;
    active_q <= active && !core_rst;
    busy_q   <= busy && !core_rst;
  end

  assign apply_busy = apply_req_q || ack_q;

  // byte strobes
  function automatic logic [31:0] merge(input logic [31:0] old_value);
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = wstrb_q[i] ? wdata_q[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  logic [9:0]  new_width;
  logic [13:0] new_height;
  logic        width_ok;
  logic        height_ok;
  logic        apply_write;
  logic        write_error;
  logic        write_ok;

  assign new_width  = 10'(merge(32'(width_q)));
  assign new_height = 14'(merge(32'(height_q)));

  // range checks
  assign width_ok  = new_width[4:0] == 5'd0
                  && (new_width[9] ? new_width[8:5] == 4'd0 : new_width[8:6] != 3'd0);
  assign height_ok = new_height[2:0] == 3'd0
                  && (new_height[13] ? new_height[12:3] == 10'd0 : new_height[12:3] != 10'd0);

  assign apply_write = hit_ctrl && wstrb_q[0] && wdata_q[0];

  assign write_error = !mapped
                    || hit_read_only
                    || (hit_shadow && apply_busy)
                    || (hit_width && !width_ok)
                    || (hit_height && !height_ok)
                    || (apply_write && core_rst);

  assign write_ok = state_q == WRITE_COMMIT && !write_error;

  // transaction sequence
  // A write needs address and data together and wins over a read presented
  // in the same cycle, so that read returns the written value.
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      state_q    <= IDLE;
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
      b_valid_q  <= 1'b0;
      r_valid_q  <= 1'b0;
      b_resp_q   <= OKAY;
      r_resp_q   <= OKAY;
    end else begin
      case (state_q)
        IDLE: begin
          if (!core_rst && s_axil_awvalid && s_axil_wvalid) begin
            aw_ready_q <= 1'b1;
            w_ready_q  <= 1'b1;
            state_q    <= WRITE_ACCEPT;
          end else if (!core_rst && s_axil_arvalid) begin
            ar_ready_q <= 1'b1;
            state_q    <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          aw_ready_q <= 1'b0;
          w_ready_q  <= 1'b0;
          state_q    <= WRITE_COMMIT;
        end
        WRITE_COMMIT: begin
          b_resp_q  <= write_error ? SLVERR : OKAY;
          b_valid_q <= 1'b1;
          state_q   <= WRITE_RESP;
        end
        WRITE_RESP: begin
          if (s_axil_bready) begin
            b_valid_q <= 1'b0;
            state_q   <= IDLE;
          end
        end
        READ_ACCEPT: begin
          ar_ready_q <= 1'b0;
          state_q    <= READ_DATA;
        end
        READ_DATA: begin
          r_data_q  <= read_value;
          r_resp_q  <= mapped ? OKAY : SLVERR;
          r_valid_q <= 1'b1;
          state_q   <= READ_RESP;
        end
        READ_RESP: begin
          if (s_axil_rready) begin
            r_valid_q <= 1'b0;
            state_q   <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request capture
  always_ff @(posedge axil_clk) begin
    if (state_q == WRITE_ACCEPT) begin
      word_q  <= s_axil_awaddr[11:2];
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end else if (state_q == READ_ACCEPT) begin
      word_q <= s_axil_araddr[11:2];
    end
  end

  // control and interrupt
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {tlast_late, tlast_early, tuser_err, apply_done, stripe_done};
  assign irq_clear  = (write_ok && hit_irq_status && wstrb_q[0]) ? wdata_q[4:0] : 5'd0;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      apply_req_q  <= 1'b0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      if (core_rst || ack_q) begin
        apply_req_q <= 1'b0;
      end else if (write_ok && apply_write) begin
        apply_req_q <= 1'b1;
      end
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      if (write_ok && hit_irq_enable && wstrb_q[0]) begin
        irq_enable_q <= wdata_q[4:0];
      end
      irq_q <= (irq_status_q & irq_enable_q) != 5'd0;
    end
  end

  assign apply_req = apply_req_q;
  assign irq = irq_q && !axil_rst;

  // shadow set
  // An AXI4-Lite reset that meets a pending APPLY keeps the shadow set for
  // one more axil_clk cycle. The core may have decided the copy on the edge
  // that clears APPLY and loads the set on the core_clk edge after it, so the
  // set must still be the applied one there.
  logic shadow_clear;

  assign shadow_clear = axil_rst && !apply_req_q;

  always_ff @(posedge axil_clk) begin
    if (shadow_clear) begin
      width_q  <= 10'd512;
      height_q <= 14'd64;
      for (int level = 0; level < 3; level++) begin
        shift_q[level] <= 4'd8;
      end
      for (int b = 0; b < 9; b++) begin
        gain_q[b] <= 10'd128;
        thr_q[b]  <= 16'd0;
      end
    end else if (write_ok && !axil_rst) begin
      if (hit_width) begin
        width_q <= new_width;
      end
      if (hit_height) begin
        height_q <= new_height;
      end
      for (int level = 0; level < 3; level++) begin
        if (hit_shift && wstrb_q[level]) begin
          shift_q[level] <= wdata_q[8*level +: 4];
        end
      end
      for (int b = 0; b < 9; b++) begin
        if (hit_gain && band == 4'(b)) begin
          gain_q[b] <= 10'(merge(32'(gain_q[b])));
        end
        if (hit_thr && band == 4'(b)) begin
          thr_q[b] <= 16'(merge(32'(thr_q[b])));
        end
      end
    end
  end

  // Table entries sit behind one clock gate each, which removes the hold
  // multiplexer from every bit. The gates open for the synchronous clear.
  for (genvar level = 0; level < 3; level++) begin : g_table
    for (genvar e = 0; e < WEIGHT_DEPTH; e++) begin : g_entry
      logic write_entry;
      logic entry_clk;

      assign write_entry = shadow_clear
                        || (write_ok && !axil_rst && hit_table[level] && entry == 6'(e) && wstrb_q[0]);

      eaw_clock_gate u_gate (
        .clk     (axil_clk),
        .en      (write_entry),
        .test_en (test_mode),
        .gclk    (entry_clk)
      );

      logic [7:0] value_q;

      always_ff @(posedge entry_clk) begin
        value_q <= shadow_clear ? 8'd0 : wdata_q[7:0];
      end

      assign table_bits[level][8*e +: 8] = value_q;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_ctrl) begin
      read_value[0] = apply_busy;
    end
    if (hit_status) begin
      read_value[1:0] = {busy_q && !core_rst, active_q && !core_rst};
    end
    if (hit_irq_status) begin
      read_value[4:0] = irq_status_q;
    end
    if (hit_irq_enable) begin
      read_value[4:0] = irq_enable_q;
    end
    if (hit_width) begin
      read_value[9:0] = width_q;
    end
    if (hit_height) begin
      read_value[13:0] = height_q;
    end
    if (hit_shift) begin
      read_value[3:0]   = shift_q[0];
      read_value[11:8]  = shift_q[1];
      read_value[19:16] = shift_q[2];
    end
    if (hit_params) begin
      read_value[7:0] = 8'(WEIGHT_DEPTH);
    end
    for (int b = 0; b < 9; b++) begin
      if (hit_gain && band == 4'(b)) begin
        read_value[9:0] = gain_q[b];
      end
      if (hit_thr && band == 4'(b)) begin
        read_value[15:0] = thr_q[b];
      end
    end
    for (int level = 0; level < 3; level++) begin
      if (hit_table[level]) begin
        read_value[7:0] = table_bits[level][8*entry +: 8];
      end
    end
  end

  // shadow buses
  always_comb begin
    shadow_width  = width_q;
    shadow_height = height_q;
    shadow_shift  = {shift_q[2], shift_q[1], shift_q[0]};
    for (int b = 0; b < 9; b++) begin
      shadow_gain[10*b +: 10] = gain_q[b];
      shadow_thr[16*b +: 16]  = thr_q[b];
    end
  end

  assign shadow_table1 = table_bits[0];
  assign shadow_table2 = table_bits[1];
  assign shadow_table3 = table_bits[2];

endmodule
