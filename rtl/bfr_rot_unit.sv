// ----------------------------------------------------------------------------
// bfr_rot_unit.sv  Two-row Givens or phase rotation step
// ----------------------------------------------------------------------------
module bfr_rot_unit
  import bfr_pkg::*;
(
  input  logic        clk,

  input  logic        givens,
  input  logic [47:0] row_first,
  input  logic [47:0] row_second,
  input  logic [11:0] cos_first,
  input  logic [11:0] sin_first,
  input  logic [11:0] cos_second,
  input  logic [11:0] sin_second,

  output logic [47:0] new_first,
  output logic [47:0] new_second
);

  // Rows hold {im, re} of column 0 in bits 23:0 and of column 1 in 47:24.
  // Each pair (x, y) gives cos * x - sin * y and sin * x + cos * y. Pairs 0
  // and 1 take the first angle, pairs 2 and 3 the second, so a Givens step
  // must present its one angle on both ports.
  //   pair  Givens x, y                  phase x, y
  //   0     first.c0.re, second.c0.re    first.c0.re, first.c0.im
  //   1     first.c1.re, second.c1.re    first.c1.re, first.c1.im
  //   2     first.c0.im, second.c0.im    second.c0.re, second.c0.im
  //   3     first.c1.im, second.c1.im    second.c1.re, second.c1.im
  // Angles come in sign and magnitude. Rows and angles are sampled together,
  // and the new rows are ready for the second edge after that.

  // ==========================================================================
  // Element views
  // ==========================================================================
  elem_t first_re [2];
  elem_t first_im [2];
  elem_t second_re [2];
  elem_t second_im [2];

  for (genvar column = 0; column < 2; column++) begin : g_view
    assign first_re[column]  = row_first[24*column +: 12];
    assign first_im[column]  = row_first[24*column+12 +: 12];
    assign second_re[column] = row_second[24*column +: 12];
    assign second_im[column] = row_second[24*column+12 +: 12];
  end

  // ==========================================================================
  // Booth recoding of the angles
  // ==========================================================================
  // A magnitude recodes as a positive number. The sign then flips every
  // nonzero digit, so -sin costs no adder.
  function automatic logic [17:0] recode(input logic negative, input logic [10:0] magnitude);
    logic [12:0] padded;
    logic        one;
    logic        two;

    padded = {1'b0, magnitude, 1'b0};
    for (int j = 0; j < 6; j++) begin
      one = padded[2*j+1] ^ padded[2*j];
      two = (padded[2*j+2] ^ padded[2*j+1]) & ~(padded[2*j+1] ^ padded[2*j]);
      recode[3*j +: 3] = {two, one, (padded[2*j+2] ^ negative) & (one | two)};
    end
  endfunction

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  elem_t       pair_x [4];
  elem_t       pair_y [4];
  logic [17:0] port_cos [2];
  logic [17:0] port_sin [2];
  logic [17:0] port_minus_sin [2];
  logic        givens_product;
  logic        givens_sum;

  always_ff @(posedge clk) begin
    pair_x[0] <= first_re[0];
    pair_x[1] <= first_re[1];
    pair_x[2] <= givens ? first_im[0] : second_re[0];
    pair_x[3] <= givens ? first_im[1] : second_re[1];

    pair_y[0] <= givens ? second_re[0] : first_im[0];
    pair_y[1] <= givens ? second_re[1] : first_im[1];
    pair_y[2] <= second_im[0];
    pair_y[3] <= second_im[1];

    port_cos[0]       <= recode(cos_first[11], cos_first[10:0]);
    port_sin[0]       <= recode(sin_first[11], sin_first[10:0]);
    port_minus_sin[0] <= recode(~sin_first[11], sin_first[10:0]);
    port_cos[1]       <= recode(cos_second[11], cos_second[10:0]);
    port_sin[1]       <= recode(sin_second[11], sin_second[10:0]);
    port_minus_sin[1] <= recode(~sin_second[11], sin_second[10:0]);

    givens_product <= givens;
    givens_sum     <= givens_product;
  end

  // ==========================================================================
  // Dot-2 cells
  // ==========================================================================
  elem_t pair_first [4];
  elem_t pair_second [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    bfr_dot2 u_first (
      .clk      (clk),
      .a        (pair_x[pair]),
      .b_digits (port_cos[pair/2]),
      .c        (pair_y[pair]),
      .d_digits (port_minus_sin[pair/2]),
      .result   (pair_first[pair])
    );

    bfr_dot2 u_second (
      .clk      (clk),
      .a        (pair_x[pair]),
      .b_digits (port_sin[pair/2]),
      .c        (pair_y[pair]),
      .d_digits (port_cos[pair/2]),
      .result   (pair_second[pair])
    );
  end

  // ==========================================================================
  // Result rows
  // ==========================================================================
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      new_first[24*column +: 12]     = pair_first[column];
      new_first[24*column+12 +: 12]  = givens_sum ? pair_first[column+2] : pair_second[column];
      new_second[24*column +: 12]    = givens_sum ? pair_second[column] : pair_first[column+2];
      new_second[24*column+12 +: 12] = pair_second[column+2];
    end
  end

endmodule
