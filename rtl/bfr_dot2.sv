// ----------------------------------------------------------------------------
// bfr_dot2.sv  Rounded sum of two products
// ----------------------------------------------------------------------------
module bfr_dot2 (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic        [17:0] b_digits,
  input  logic signed [11:0] c,
  input  logic        [17:0] d_digits,
  output logic signed [11:0] result
);

  // b and d come as six radix-4 Booth digits, digit j in bits 3j+2:3j as
  // {two, one, negative}, with negative clear on a zero digit. They are
  // recoded ahead of their register, so this stage starts at the multiples.

  // The sum is kept modulo 2^22. A rounded result always fits 12 bits, so
  // bits 21:10 of the biased sum are exact and the upper bits are never needed.
  localparam int WIDTH   = 22;
  localparam int DIGITS  = 6;
  localparam int PP_BITS = 13;

  // Each partial product row carries its sign as an inverted top bit. The
  // constant -2^12 per row that this leaves, and the rounding bias of 512,
  // are folded into one constant row.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(512 - 2 * 1365 * 4096);

  // ==========================================================================
  // Booth digits
  // ==========================================================================
  logic [DIGITS-1:0] b_negative;
  logic [DIGITS-1:0] b_one;
  logic [DIGITS-1:0] b_two;
  logic [DIGITS-1:0] d_negative;
  logic [DIGITS-1:0] d_one;
  logic [DIGITS-1:0] d_two;

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    assign {b_two[j], b_one[j], b_negative[j]} = b_digits[3*j +: 3];
    assign {d_two[j], d_one[j], d_negative[j]} = d_digits[3*j +: 3];
  end

  // ==========================================================================
  // Partial product rows
  // ==========================================================================
  // Multiples of a and c: bit i of 2x is bit i-1 of x
  logic [PP_BITS:0] a_wide;
  logic [PP_BITS:0] c_wide;

  assign a_wide = {a[11], a, 1'b0};
  assign c_wide = {c[11], c, 1'b0};

  logic [PP_BITS-1:0] a_product [DIGITS];
  logic [PP_BITS-1:0] c_product [DIGITS];

  for (genvar j = 0; j < DIGITS; j++) begin : g_select
    for (genvar i = 0; i < PP_BITS; i++) begin : g_bit
      assign a_product[j][i] = ((b_one[j] & a_wide[i+1]) | (b_two[j] & a_wide[i])) ^ b_negative[j];
      assign c_product[j][i] = ((d_one[j] & c_wide[i+1]) | (d_two[j] & c_wide[i])) ^ d_negative[j];
    end
  end

  // Row j sits at weight 4^j. The +1 of a negative digit j-1 goes into the
  // free column 2j-2 of row j. The last digit's +1 needs rows of its own.
  logic [WIDTH-1:0] rows [14];

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [WIDTH-1:0] a_row;
    logic [WIDTH-1:0] c_row;

    if (j == 0) begin : g_first
      assign a_row = WIDTH'({~a_product[j][PP_BITS-1], a_product[j][PP_BITS-2:0]});
      assign c_row = WIDTH'({~c_product[j][PP_BITS-1], c_product[j][PP_BITS-2:0]});
    end else begin : g_next
      assign a_row = WIDTH'({~a_product[j][PP_BITS-1], a_product[j][PP_BITS-2:0], 1'b0, b_negative[j-1]}) << (2 * j - 2);
      assign c_row = WIDTH'({~c_product[j][PP_BITS-1], c_product[j][PP_BITS-2:0], 1'b0, d_negative[j-1]}) << (2 * j - 2);
    end

    assign rows[2*j]   = a_row;
    assign rows[2*j+1] = c_row;
  end

  assign rows[12] = ROW_CONSTANT | (WIDTH'(b_negative[DIGITS-1]) << (2 * DIGITS - 2));
  assign rows[13] = WIDTH'(d_negative[DIGITS-1]) << (2 * DIGITS - 2);
  // ==========================================================================
  // 4:2 compressor tree, 14 rows to 2
  // ==========================================================================
  // Returns {carry, sum}. The carry between neighbouring columns (maj of the
  // first three inputs) does not depend on the incoming one, so a compressor
  // costs three XOR delays (Carry-Save and Multi-Operand Addition, [4:2] modules).
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] w,
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] partial;
    logic [WIDTH-1:0] column_carry;
    logic [WIDTH-1:0] carry_in;
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] carry;

    partial      = w ^ x ^ y;
    column_carry = (w & x) | (w & y) | (x & y);
    carry_in     = {column_carry[WIDTH-2:0], 1'b0};
    total        = partial ^ z;
    carry        = (total & carry_in) | (~total & z);
    return {carry[WIDTH-2:0], 1'b0, total ^ carry_in};
  endfunction

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign {level1[2*k+1], level1[2*k]} = compress(rows[4*k], rows[4*k+1], rows[4*k+2], rows[4*k+3]);
  end

  // The constant and last-digit rows are ready early and join one level later
  assign level1[6] = rows[12];
  assign level1[7] = rows[13];

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign {level2[2*k+1], level2[2*k]} = compress(level1[4*k], level1[4*k+1], level1[4*k+2], level1[4*k+3]);
  end

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2], level2[3]);

  // ==========================================================================
  // Carry-save register
  // ==========================================================================
  logic [WIDTH-1:0] saved_sum;
  logic [WIDTH-1:0] saved_carry;

  always_ff @(posedge clk) begin
    saved_sum   <= level3[0];
    saved_carry <= level3[1];
  end

  // ==========================================================================
  // Carry-propagate adder and rounding
  // ==========================================================================
  // The biased sum is x + 512, so floor of it rounds halves up. A tie of a
  // negative x (low bits zero and a biased result not above zero) is moved
  // one step down, which gives ties away from zero.
  logic [WIDTH-1:0] biased;
  logic             tie;
  logic [11:0]      upper;
  logic             not_positive;

  assign biased       = saved_sum + saved_carry;
  assign upper        = biased[WIDTH-1:10];
  assign tie          = (biased[9:0] == 10'd0);
  assign not_positive = upper[11] | (upper == 12'd0);
  assign result       = (tie & not_positive) ? upper - 12'd1 : upper;

endmodule
