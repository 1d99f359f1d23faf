// ----------------------------------------------------------------------------
// bfr_col_rot.sv  Column rotation by the accumulated segment phase
// ----------------------------------------------------------------------------
module bfr_col_rot
  import bfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  tone_tag_t   head_tag,
  output logic        head_start,
  output logic [1:0]  read_group,
  input  logic [95:0] read_data,
  output logic        read_release,

  input  logic        theta_valid,
  input  logic        theta_column,
  input  logic [11:0] theta,

  output logic        update_valid,
  output logic [3:0]  update_entry,
  output logic [11:0] update_delta,
  output logic        clear_valid,
  output logic [2:0]  clear_user,
  output logic [3:0]  read_entry,
  input  logic [11:0] read_phase,

  output logic        out_valid,
  output logic [1:0]  out_group,
  output logic [95:0] out_data,
  output tone_tag_t   out_tag
);

  `include "bfr_sin_table.svh"

  // Quarter-wave table, built from the generated function at elaboration.
  // Offset 1024 is the only one with bit 10 set and reads Q(1024) directly,
  // so the table holds 1024 entries and no read falls outside it.
  typedef logic [10:0] quarter_t;

  function automatic quarter_t [1023:0] quarter_table();
    for (int p = 0; p < 1024; p++) begin
      quarter_table[p] = bfr_sin_quarter(11'(p));
    end
  endfunction

  localparam quarter_t [1023:0] QUARTER = quarter_table();
  localparam quarter_t          QUARTER_END = bfr_sin_quarter(11'd1024);

  typedef logic signed [17:0] half_t;
  typedef logic signed [23:0] product_t;
  typedef logic signed [25:0] sum_t;

  // step[k]: a tone started k cycles ago
  logic [8:1]  step;
  tone_tag_t   early_tag;
  tone_tag_t   late_tag;
  logic        free;
  logic        head_segment;
  logic        early_segment;

  logic        theta0_held;
  logic        theta1_held;
  logic [11:0] theta0_q;
  logic [11:0] theta1_q;
  logic        theta0_ready;
  logic        theta1_ready;
  logic        theta0_take;
  logic        theta1_take;
  logic [11:0] theta0_value;
  logic [11:0] theta1_value;

  logic        lookup_cosine;
  logic [11:0] lookup_argument;
  logic [10:0] address_q;
  logic        negative_q;
  logic [3:0]  slot_q;
  logic [11:0] coefficient [4];

  logic        load_valid;
  logic [1:0]  load_group;
  tone_tag_t   load_tag;
  logic [95:0] load_data;
  elem_t       load_cos;
  elem_t       load_sin;

  logic        half_valid;
  logic [1:0]  half_group;
  tone_tag_t   half_tag;
  half_t       cos_re_low [4];
  half_t       cos_re_high [4];
  half_t       sin_im_low [4];
  half_t       sin_im_high [4];
  half_t       cos_im_low [4];
  half_t       cos_im_high [4];
  half_t       sin_re_low [4];
  half_t       sin_re_high [4];
  logic        product_valid;
  logic [1:0]  product_group;
  tone_tag_t   product_tag;
  product_t    cos_re [4];
  product_t    sin_im [4];
  product_t    cos_im [4];
  product_t    sin_re [4];

  logic        sum_valid;
  logic [1:0]  sum_group;
  tone_tag_t   sum_tag;
  logic [11:0] real_high [4];
  logic [11:0] imag_high [4];
  logic        real_down [4];
  logic        imag_down [4];

  // ==========================================================================
  // Start of a tone
  // ==========================================================================
  // A tone uses the accumulator, the table and the FIFO read port in a fixed
  // pattern that repeats every four cycles, so starts are at least four
  // cycles apart.
  assign free          = ~(step[1] | step[2] | step[3]);
  assign head_segment  = head_tag.seg_start & ~head_tag.first;
  assign early_segment = early_tag.seg_start & ~early_tag.first;
  assign theta0_ready  = theta0_held | (theta_valid & ~theta_column);
  assign theta1_ready  = theta1_held | (theta_valid & theta_column);
  assign head_start    = head_valid & free & (~head_segment | theta0_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:1], head_start};
    end
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      early_tag <= head_tag;
    end
    if (step[4]) begin
      late_tag <= early_tag;
    end
  end

  // ==========================================================================
  // Edge phases
  // ==========================================================================
  // Column 0 is taken at the start and column 1 two cycles later. Either may
  // be taken in the cycle the estimator delivers it.
  assign theta0_take  = head_start & head_segment;
  assign theta1_take  = step[2] & early_segment;
  assign theta0_value = theta0_held ? theta0_q : theta;
  assign theta1_value = theta1_held ? theta1_q : theta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta0_held <= 1'b0;
      theta1_held <= 1'b0;
    end else begin
      theta0_held <= theta0_ready & ~theta0_take;
      theta1_held <= theta1_ready & ~theta1_take;
    end
  end

  always_ff @(posedge clk) begin
    if (theta_valid & ~theta_column) begin
      theta0_q <= theta;
    end
    if (theta_valid & theta_column) begin
      theta1_q <= theta;
    end
  end

  no_theta0_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    (theta_valid & ~theta_column) |-> ~theta0_held);

  no_theta1_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    (theta_valid & theta_column) |-> ~theta1_held);

  theta1_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    theta1_take |-> theta1_ready);

  // ==========================================================================
  // Accumulator commands
  // ==========================================================================
  assign clear_valid  = head_start & head_tag.first;
  assign clear_user   = head_tag.user;
  assign update_valid = theta0_take | theta1_take;
  assign update_entry = step[2] ? {early_tag.user, 1'b1} : {head_tag.user, 1'b0};
  assign update_delta = step[2] ? theta1_value : theta0_value;

  // ==========================================================================
  // Sine and cosine lookup
  // ==========================================================================
  // Steps 2 to 5 look up sin and cos of column 0, then of column 1. Each
  // column is read the cycle after its accumulator entry is written.
  assign lookup_cosine   = step[3] | step[5];
  assign read_entry      = {(step[5] ? late_tag.user : early_tag.user), step[4] | step[5]};
  assign lookup_argument = read_phase + {lookup_cosine, 10'd0};

  always_ff @(posedge clk) begin
    address_q  <= lookup_argument[10] ? 11'd1024 - {1'b0, lookup_argument[9:0]}
                                      : {1'b0, lookup_argument[9:0]};
    negative_q <= lookup_argument[11];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else begin
      slot_q <= step[5:2];
    end
  end

  // coefficient[0..3] = sin0, cos0, sin1, cos1, sign and magnitude
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (slot_q[j]) begin
        coefficient[j] <= {negative_q, address_q[10] ? QUARTER_END : QUARTER[address_q[9:0]]};
      end
    end
  end

  // ==========================================================================
  // Group load from the FIFO
  // ==========================================================================
  assign read_group   = {step[7] | step[8], step[6] | step[8]};
  assign read_release = step[8];

  always_ff @(posedge clk) begin
    logic [11:0] cos_code;
    logic [11:0] sin_code;

    cos_code  = coefficient[{read_group[1], 1'b1}];
    sin_code  = coefficient[{read_group[1], 1'b0}];
    load_cos  <= cos_code[11] ? -elem_t'({1'b0, cos_code[10:0]}) : elem_t'({1'b0, cos_code[10:0]});
    load_sin  <= sin_code[11] ? -elem_t'({1'b0, sin_code[10:0]}) : elem_t'({1'b0, sin_code[10:0]});
    load_data  <= read_data;
    load_group <= read_group;
    load_tag   <= late_tag;
  end

  // ==========================================================================
  // Products, 16 multipliers in two stages
  // ==========================================================================
  // A whole 12 x 12 product missed the clock at SS by 20 ps after routing, so
  // each element is split into a signed upper and an unsigned lower six bits.
  // The half products are registered, then shifted and added.
  function automatic half_t low_product(input elem_t factor, input elem_t operand);
    return half_t'(factor) * half_t'({1'b0, operand[5:0]});
  endfunction

  function automatic half_t high_product(input elem_t factor, input elem_t operand);
    return half_t'(factor) * half_t'($signed(operand[11:6]));
  endfunction

  always_ff @(posedge clk) begin
    elem_t re;
    elem_t im;

    for (int k = 0; k < 4; k++) begin
      re = load_data[24*k +: 12];
      im = load_data[24*k + 12 +: 12];
      cos_re_low[k]  <= low_product(load_cos, re);
      cos_re_high[k] <= high_product(load_cos, re);
      sin_im_low[k]  <= low_product(load_sin, im);
      sin_im_high[k] <= high_product(load_sin, im);
      cos_im_low[k]  <= low_product(load_cos, im);
      cos_im_high[k] <= high_product(load_cos, im);
      sin_re_low[k]  <= low_product(load_sin, re);
      sin_re_high[k] <= high_product(load_sin, re);
    end
    half_group <= load_group;
    half_tag   <= load_tag;
  end

  function automatic product_t join_halves(input half_t high, input half_t low);
    return (product_t'(high) <<< 6) + product_t'(low);
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      cos_re[k] <= join_halves(cos_re_high[k], cos_re_low[k]);
      sin_im[k] <= join_halves(sin_im_high[k], sin_im_low[k]);
      cos_im[k] <= join_halves(cos_im_high[k], cos_im_low[k]);
      sin_re[k] <= join_halves(sin_re_high[k], sin_re_low[k]);
    end
    product_group <= half_group;
    product_tag   <= half_tag;
  end

  // ==========================================================================
  // Dot-2 sums and rounding
  // ==========================================================================
  // Round to nearest, ties away from zero: with u = x + 512, the result is
  // u >> 10, less one when x is a negative tie (u a multiple of 1024, u <= 0).
  function automatic logic [12:0] round_high(input sum_t x);
    sum_t u;

    u = x + 26'sd512;
    return {(u[9:0] == '0) && (u[25] || (u[25:10] == '0)), u[21:10]};
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      {real_down[k], real_high[k]} <= round_high(sum_t'(cos_re[k]) + sum_t'(sin_im[k]));
      {imag_down[k], imag_high[k]} <= round_high(sum_t'(cos_im[k]) - sum_t'(sin_re[k]));
    end
    sum_group <= product_group;
    sum_tag   <= product_tag;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      out_data[24*k +: 12]      <= real_high[k] - 12'(real_down[k]);
      out_data[24*k + 12 +: 12] <= imag_high[k] - 12'(imag_down[k]);
    end
    out_group <= sum_group;
    out_tag   <= sum_tag;
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid    <= 1'b0;
      half_valid    <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      load_valid    <= |step[8:5];
      half_valid    <= load_valid;
      product_valid <= half_valid;
      sum_valid     <= product_valid;
      out_valid     <= sum_valid;
    end
  end

endmodule
