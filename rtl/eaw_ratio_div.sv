module eaw_ratio_div (
  input  logic clk,
  input  logic [7:0] wa,
  input  logic [7:0] wb,
  output logic [1:0] ratio_top,
  output logic [1:0] ratio_upper,
  output logic [3:0] lower_select,
  output logic [3:0] bottom_select
);

  logic [8:0] sum;
  logic zero_sum;
  logic full_ratio;
  logic [9:0] offset_difference [4];
  logic [8:0] offset_double [4];
  logic [9:0] top_difference;
  logic [8:0] dividend_top;
  logic top_bit;
  logic [9:0] partial_6;

  logic [9:0] partial_6_q;
  logic [8:0] sum_1;
  logic override_1;

  logic [2:0] upper_over;
  logic [8:0] upper_rest;
  logic [9:0] partial_4;

  logic [9:0] partial_4_q;
  logic [8:0] sum_2;
  logic override_2;

  logic [2:0] lower_over;
  logic [8:0] lower_rest;
  logic [9:0] partial_2;

  logic [9:0] partial_2_q;
  logic [8:0] sum_3;
  logic override_3;

  logic [2:0] bottom_over;
  logic [8:0] bottom_rest;

  // radix-4 step of the long division by 2 * sum. the divisor is even, so
  // each digit compares against multiples of sum and the bit brought down
  // last only enters the remainder.
  function automatic logic [11:0] radix4_step(input logic [9:0] partial, input logic [8:0] divisor, input logic next_bit);
    logic [11:0] value;
    logic [11:0] minus_1;
    logic [11:0] minus_2;
    logic [11:0] minus_3;
    value = {1'b0, partial, next_bit};
    minus_1 = value - {3'b000, divisor};
    minus_2 = value - {2'b00, divisor, 1'b0};
    minus_3 = value - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    if (!minus_3[11]) begin
      radix4_step = {3'b111, minus_3[8:0]};
    end else if (!minus_2[11]) begin
      radix4_step = {3'b011, minus_2[8:0]};
    end else if (!minus_1[11]) begin
      radix4_step = {3'b001, minus_1[8:0]};
    end else begin
      radix4_step = {3'b000, value[8:0]};
    end
  endfunction

  // first stage: sum, special ratios, bit 6
  // the dividend is 256 * wa + sum. its top bits and the first comparison
  // are formed for every value of sum[8:7], which settles last.
  assign sum = wa + wb;
  assign zero_sum = (wa == 8'd0) && (wb == 8'd0);
  assign full_ratio = ((wb == 8'd0) && (wa != 8'd0)) || ((wa == 8'd255) && (wb == 8'd1));

  for (genvar carry = 0; carry < 4; carry++) begin : g_offset
    assign offset_difference[carry] = {2'b00, wa} - {2'b00, wb} + 10'(carry);
    assign offset_double[carry] = {wa, 1'b0} + 9'(carry);
  end

  assign top_difference = offset_difference[sum[8:7]];
  assign dividend_top = offset_double[sum[8:7]];
  assign top_bit = !top_difference[9];
  assign partial_6 = {top_bit ? top_difference[8:0] : dividend_top, sum[6]};

  always_ff @(posedge clk) begin
    ratio_top[1] <= full_ratio;
    ratio_top[0] <= zero_sum || (top_bit && !full_ratio);
    partial_6_q <= partial_6;
    sum_1 <= sum;
    override_1 <= zero_sum || full_ratio;
  end

  // second stage: bits 5 and 4
  assign {upper_over, upper_rest} = radix4_step(partial_6_q, sum_1, sum_1[5]);
  assign partial_4 = {upper_rest, sum_1[4]};

  always_ff @(posedge clk) begin
    ratio_upper[1] <= upper_over[1] && !override_1;
    ratio_upper[0] <= (upper_over[2] || (upper_over[0] && !upper_over[1])) && !override_1;
    partial_4_q <= partial_4;
    sum_2 <= sum_1;
    override_2 <= override_1;
  end

  // third stage: bits 3 and 2
  assign {lower_over, lower_rest} = radix4_step(partial_4_q, sum_2, sum_2[3]);
  assign partial_2 = {lower_rest, sum_2[2]};

  always_ff @(posedge clk) begin
    lower_select[3] <= lower_over[2] && !override_2;
    lower_select[2] <= lower_over[1] && !lower_over[2] && !override_2;
    lower_select[1] <= lower_over[0] && !lower_over[1] && !override_2;
    lower_select[0] <= !lower_over[0] || override_2;
    partial_2_q <= partial_2;
    sum_3 <= sum_2;
    override_3 <= override_2;
  end

  // fourth stage: bits 1 and 0
  // bottom_select is not registered and settles about 450 ps into the
  // cycle, so it must drive nothing but the final select of the step.
  assign {bottom_over, bottom_rest} = radix4_step(partial_2_q, sum_3, sum_3[1]);
  assign bottom_select[3] = bottom_over[2] && !override_3;
  assign bottom_select[2] = bottom_over[1] && !bottom_over[2] && !override_3;
  assign bottom_select[1] = bottom_over[0] && !bottom_over[1] && !override_3;
  assign bottom_select[0] = !bottom_over[0] || override_3;

endmodule
