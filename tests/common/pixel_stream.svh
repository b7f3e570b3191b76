// W, N, STRIPE_BOUND and MAX_OUT are the bench's own

// pixel stream monitors, updated 1 ps before each core_clk rising edge
// with the values that the edge takes
int in_taken;
int out_count;
logic [15:0] out_data [MAX_OUT];
bit out_user [MAX_OUT];
bit out_last [MAX_OUT];

// handshakes that the coming rising edge completes; returns 1 when it takes
// an output sample
function automatic bit record_streams();
  if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
    in_taken++;
  if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
    if (out_count < MAX_OUT) begin
      out_data[out_count] = m_axis_tdata;
      out_user[out_count] = m_axis_tuser;
      out_last[out_count] = m_axis_tlast;
    end
    out_count++;
    return 1'b1;
  end
  return 1'b0;
endfunction

// one W-wide stripe with TUSER on its first sample and TLAST on the last
// sample of each line, at full rate; stops after STRIPE_BOUND core cycles
task automatic send_stripe(input logic [15:0] samples [N], output int taken);
  int start;
  int cycles;
  @(negedge core_clk);
  start = in_taken;
  taken = 0;
  cycles = 0;
  while (taken < N && cycles < STRIPE_BOUND) begin
    s_axis_tvalid = 1'b1;
    s_axis_tdata = samples[taken];
    s_axis_tuser = taken == 0;
    s_axis_tlast = taken % W == W - 1;
    @(negedge core_clk);
    cycles++;
    taken = in_taken - start;
  end
  s_axis_tvalid = 1'b0;
  s_axis_tuser = 1'b0;
  s_axis_tlast = 1'b0;
endtask
