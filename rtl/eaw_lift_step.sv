module eaw_lift_step #(
  parameter int TAG_W = 1
) (
  input  logic clk,
  input  logic in_valid,
  input  logic update,
  input  logic inverse,
  input  logic unsigned_ab,
  input  logic [7:0] wa,
  input  logic [7:0] wb,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] x,
  input  logic [TAG_W-1:0] tag_in,
  output logic out_valid,
  output logic [15:0] y,
  output logic [TAG_W-1:0] tag_out
);

  logic [1:0] ratio_top;
  logic [1:0] ratio_upper;
  logic [3:0] lower_select;
  logic [3:0] bottom_select;

  logic negate;
  logic sign_a;
  logic sign_b;
  logic [16:0] a_wide;
  logic [16:0] b_wide;
  logic [16:0] a_minus_b;
  logic [16:0] b_minus_a;
  logic [16:0] difference;
  logic [17:0] delta;

  logic valid_1;
  logic [TAG_W-1:0] tag_1;
  logic update_1;
  logic negate_1;
  logic [15:0] x_1;
  logic [15:0] b_1;
  logic [17:0] delta_1;

  logic [23:0] delta_wide_1;
  logic [15:0] b_term;
  logic [23:0] row_x;
  logic [23:0] row_b;
  logic [23:0] row_top;
  logic [23:0] level_1_sum;
  logic [23:0] level_1_carry;

  logic valid_2;
  logic [TAG_W-1:0] tag_2;
  logic [17:0] delta_2;
  logic [23:0] partial_sum_2;
  logic [23:0] partial_carry_2;

  logic [23:0] upper_multiple [4];
  logic [23:0] row_upper;
  logic [23:0] level_3_sum;
  logic [23:0] level_3_carry;
  logic [19:0] delta_triple;

  logic valid_3;
  logic [TAG_W-1:0] tag_3;
  logic [17:0] delta_3;
  logic [19:0] delta_triple_3;
  logic [23:0] partial_sum_3;
  logic [23:0] partial_carry_3;

  logic [23:0] multiple [4];
  logic [23:0] row_2;
  logic [23:0] base_sum;
  logic [23:0] base_carry;
  logic [23:0] base;
  logic [23:0] total [4];
  logic [15:0] result;

  function automatic logic [47:0] compress(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    compress = {carry, sum};
  endfunction

  eaw_ratio_div u_ratio (
    .clk(clk),
    .wa(wa),
    .wb(wb),
    .ratio_top(ratio_top),
    .ratio_upper(ratio_upper),
    .lower_select(lower_select),
    .bottom_select(bottom_select)
  );

  // first stage: operand difference
  // unsigned neighbors are zero-extended, because a' - b' equals a - b
  assign negate = !(update ^ inverse);
  assign sign_a = a[15] && !(unsigned_ab && !update);
  assign sign_b = b[15] && !(unsigned_ab && !update);
  assign a_wide = {sign_a, a};
  assign b_wide = {sign_b, b};
  assign a_minus_b = a_wide - b_wide;
  assign b_minus_a = b_wide - a_wide;
  assign difference = negate ? b_minus_a : a_minus_b;
  assign delta = update ? {difference[16], difference} : {difference, 1'b0};

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    tag_1 <= tag_in;
    update_1 <= update;
    negate_1 <= negate;
    x_1 <= x;
    b_1 <= b;
    delta_1 <= delta;
  end

  // second stage: rows of x, b and r[7:6]
  // every form is y = (x * 256 +- b * 2^k + c + r * delta)[23:8], a predict
  // scaled by 2 (k = 8) and an update not (k = 7). a subtracting form negates
  // b and delta, and its constant c turns the floor into a ceiling.
  assign delta_wide_1 = {{6{delta_1[17]}}, delta_1};
  assign b_term = negate_1 ? ~b_1 : b_1;
  assign row_x = {x_1, negate_1 ? 8'hff : 8'h80};
  assign row_b = update_1 ? {b_term[15], b_term, 7'd0} : {b_term, negate_1 ? 8'h7f : 8'h00};

  // r is at most 128, so r[7] and r[6] are never both set and share a row
  assign row_top = ratio_top[1] ? delta_wide_1 << 7 : ratio_top[0] ? delta_wide_1 << 6 : 24'd0;

  assign {level_1_carry, level_1_sum} = compress(row_x, row_b, row_top);

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    tag_2 <= tag_1;
    delta_2 <= delta_1;
    partial_sum_2 <= level_1_sum;
    partial_carry_2 <= level_1_carry;
  end

  // third stage: row of r[5:4], one multiple of delta
  assign delta_triple = {{2{delta_2[17]}}, delta_2} + {delta_2[17], delta_2, 1'b0};

  assign upper_multiple[0] = 24'd0;
  assign upper_multiple[1] = {{6{delta_2[17]}}, delta_2};
  assign upper_multiple[2] = {{5{delta_2[17]}}, delta_2, 1'b0};
  assign upper_multiple[3] = {{4{delta_triple[19]}}, delta_triple};
  assign row_upper = upper_multiple[ratio_upper] << 4;

  assign {level_3_carry, level_3_sum} = compress(partial_sum_2, partial_carry_2, row_upper);

  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    tag_3 <= tag_2;
    delta_3 <= delta_2;
    delta_triple_3 <= delta_triple;
    partial_sum_3 <= level_3_sum;
    partial_carry_3 <= level_3_carry;
  end

  // fourth stage: rows of r[3:2] and r[1:0]
  assign multiple[0] = 24'd0;
  assign multiple[1] = {{6{delta_3[17]}}, delta_3};
  assign multiple[2] = {{5{delta_3[17]}}, delta_3, 1'b0};
  assign multiple[3] = {{4{delta_triple_3[19]}}, delta_triple_3};

  always_comb begin
    row_2 = 24'd0;
    for (int low = 0; low < 4; low++) begin
      row_2 = row_2 | (lower_select[low] ? multiple[low] << 2 : 24'd0);
    end
  end

  // the registered rows and the row of r[3:2] are added first, then one
  // total for each value of r[1:0], which settles late and only selects
  assign {base_carry, base_sum} = compress(partial_sum_3, partial_carry_3, row_2);
  assign base = base_sum + base_carry;

  for (genvar low = 0; low < 4; low++) begin : g_total
    assign total[low] = base + multiple[low];
  end

  always_comb begin
    result = 16'd0;
    for (int low = 0; low < 4; low++) begin
      result = result | (bottom_select[low] ? total[low][23:8] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= valid_3;
    tag_out <= tag_3;
    y <= result;
  end

endmodule
