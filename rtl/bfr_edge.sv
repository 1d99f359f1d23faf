// ----------------------------------------------------------------------------
// bfr_edge.sv  Segment edge inner product and CORDIC phase
// ----------------------------------------------------------------------------
module bfr_edge
  import bfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tone_valid,
  input  tone_tag_t   tone_tag,
  input  tone_mat_t   tone_mat,

  output logic        theta_valid,
  output logic        theta_column,
  output logic [11:0] theta
);

  localparam int ITERATIONS = 14;
  localparam int UNITS      = 6;

  // atan(2^-i) in 1/65536 turn
  localparam logic [15:0] ATAN_STEP [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  typedef logic signed [23:0] product_t;
  typedef logic signed [27:0] wide_t;

  logic        gated_clk;
  logic        busy;

  tone_mat_t   previous;
  tone_mat_t   current;
  logic [3:0]  issue;

  logic [95:0] w_operand;
  logic [95:0] v_operand;
  logic        operand_valid;
  logic        operand_second;
  logic        operand_column;

  product_t    real_real [4];
  product_t    imag_imag [4];
  product_t    real_imag [4];
  product_t    imag_real [4];
  logic        product_valid;
  logic        product_second;
  logic        product_column;

  wide_t       half_real;
  wide_t       half_imag;
  wide_t       sum_real;
  wide_t       sum_imag;
  logic        sum_valid;
  logic        sum_column;

  wide_t       x_in        [UNITS];
  wide_t       y_in        [UNITS];
  logic [15:0] z_in        [UNITS];
  logic        column_in   [UNITS];
  logic        load        [UNITS];
  wide_t       x_unit      [UNITS];
  wide_t       y_unit      [UNITS];
  logic [15:0] z_unit      [UNITS];
  logic        unit_valid  [UNITS];
  logic        unit_second [UNITS];
  logic        unit_column [UNITS];
  wide_t       x_next      [UNITS];
  wide_t       y_next      [UNITS];
  logic [15:0] z_next      [UNITS];

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  always_comb begin
    busy = tone_valid | (|issue) | operand_valid | product_valid | sum_valid | theta_valid;
    for (int u = 0; u < UNITS; u++) begin
      busy |= unit_valid[u];
    end
  end

  bfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Previous and current tone
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (tone_valid) begin
      previous <= current;
      current  <= tone_mat;
    end
  end

  // Column and half sequence
  // Group g = 2*column + half holds rows 4*half to 4*half+3 of the column,
  // which is also bits [96g+95:96g] of the tone.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      issue <= {issue[2:0], tone_valid & tone_tag.seg_start & ~tone_tag.first};
    end
  end

  // ==========================================================================
  // Operands of one group
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    logic [95:0] w_group;
    logic [95:0] v_group;

    w_group = '0;
    v_group = '0;
    for (int g = 0; g < 4; g++) begin
      w_group |= previous[96*g +: 96] & {96{issue[g]}};
      v_group |= current[96*g +: 96] & {96{issue[g]}};
    end
    w_operand      <= w_group;
    v_operand      <= v_group;
    operand_second <= issue[1] | issue[3];
    operand_column <= issue[2] | issue[3];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= |issue;
    end
  end

  // ==========================================================================
  // Products, 16 multipliers
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    elem_t w_re;
    elem_t w_im;
    elem_t v_re;
    elem_t v_im;

    for (int k = 0; k < 4; k++) begin
      w_re = w_operand[24*k +: 12];
      w_im = w_operand[24*k + 12 +: 12];
      v_re = v_operand[24*k +: 12];
      v_im = v_operand[24*k + 12 +: 12];
      real_real[k] <= w_re * v_re;
      imag_imag[k] <= w_im * v_im;
      real_imag[k] <= w_re * v_im;
      imag_real[k] <= w_im * v_re;
    end
    product_second <= operand_second;
    product_column <= operand_column;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // ==========================================================================
  // Inner product, sum over rows
  // ==========================================================================
  // P = sum conj(W) * V: real W.re*V.re + W.im*V.im, imaginary W.re*V.im - W.im*V.re.
  // The eight products and the first half's sum are reduced in one [3:2]
  // adder tree ahead of a single adder (Carry-Save and Multi-Operand Addition,
  // figure 3.14), which synthesis builds from the sums below.
  always_comb begin
    half_real = '0;
    half_imag = '0;
    for (int k = 0; k < 4; k++) begin
      half_real += wide_t'(real_real[k]) + wide_t'(imag_imag[k]);
      half_imag += wide_t'(real_imag[k]) - wide_t'(imag_real[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      sum_real   <= (product_second ? sum_real : '0) + half_real;
      sum_imag   <= (product_second ? sum_imag : '0) + half_imag;
      sum_column <= product_column;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & product_second;
    end
  end

  // ==========================================================================
  // CORDIC vectoring
  // ==========================================================================
  // Every direction is taken from the exact sign of Y, so the carry-save forms
  // of High-Radix Redundant CORDIC (section 3) do not apply and each iteration
  // ends in a carry-propagate adder.
  //
  // Half-plane fold and iteration 0 in one step. With the fold f (X < 0) and
  // the direction d of iteration 0, X1 = (-1)^f X + (-1)^(f^d^1) Y and
  // Y1 = (-1)^f Y + (-1)^(f^d) X, each one three-input sum with the carries
  // of the negations.
  always_comb begin
    logic fold;
    logic up;
    logic negate_y;
    logic negate_x;

    fold     = sum_real[27];
    up       = fold ? (sum_imag[27] | (sum_imag == '0)) : ~sum_imag[27];
    negate_y = ~(fold ^ up);
    negate_x = fold ^ up;

    x_in[0]      = (sum_real ^ {28{fold}}) + (sum_imag ^ {28{negate_y}}) + wide_t'(fold) + wide_t'(negate_y);
    y_in[0]      = (sum_imag ^ {28{fold}}) + (sum_real ^ {28{negate_x}}) + wide_t'(fold) + wide_t'(negate_x);
    z_in[0]      = {fold, 15'd0} + (up ? ATAN_STEP[0] : -ATAN_STEP[0]);
    column_in[0] = sum_column;
    load[0]      = sum_valid;
  end

  // Unit u runs iteration 2u+1, writes the result back into its own register
  // and runs iteration 2u+2 in the next cycle. Columns enter every second
  // cycle at most, so a unit is always free when the next one arrives.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int FIRST = 2*u + 1;

    if (u > 0) begin : g_chain
      assign x_in[u]      = x_next[u-1];
      assign y_in[u]      = y_next[u-1];
      assign z_in[u]      = z_next[u-1];
      assign column_in[u] = unit_column[u-1];
      assign load[u]      = unit_valid[u-1] & unit_second[u-1];
    end

    always_comb begin
      logic        up;
      wide_t       x_shift;
      wide_t       y_shift;
      logic [15:0] angle;

      up      = ~y_unit[u][27];
      x_shift = unit_second[u] ? (x_unit[u] >>> (FIRST + 1)) : (x_unit[u] >>> FIRST);
      y_shift = unit_second[u] ? (y_unit[u] >>> (FIRST + 1)) : (y_unit[u] >>> FIRST);
      angle   = unit_second[u] ? ATAN_STEP[FIRST + 1] : ATAN_STEP[FIRST];

      x_next[u] = up ? x_unit[u] + y_shift : x_unit[u] - y_shift;
      y_next[u] = up ? y_unit[u] - x_shift : y_unit[u] + x_shift;
      z_next[u] = up ? z_unit[u] + angle : z_unit[u] - angle;
    end

    always_ff @(posedge gated_clk) begin
      if (load[u]) begin
        x_unit[u]      <= x_in[u];
        y_unit[u]      <= y_in[u];
        z_unit[u]      <= z_in[u];
        unit_column[u] <= column_in[u];
      end else if (unit_valid[u] & ~unit_second[u]) begin
        x_unit[u] <= x_next[u];
        y_unit[u] <= y_next[u];
        z_unit[u] <= z_next[u];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        unit_valid[u]  <= 1'b0;
        unit_second[u] <= 1'b0;
      end else begin
        unit_valid[u]  <= load[u] | (unit_valid[u] & ~unit_second[u]);
        unit_second[u] <= ~load[u] & unit_valid[u] & ~unit_second[u];
      end
    end

    no_unit_overrun: assert property (@(posedge gated_clk) disable iff (!rst_n)
      load[u] |-> ~(unit_valid[u] & ~unit_second[u]));
  end

  // Iteration 13 with the rounding: theta = (z + 8) >> 4, where z + 8 is
  // z_12 + 9 or z_12 + 7 by the sign of y_12
  always_ff @(posedge gated_clk) begin
    logic [15:0] rounded_up;
    logic [15:0] rounded_down;

    rounded_up   = z_next[UNITS-1] + 16'd9;
    rounded_down = z_next[UNITS-1] + 16'd7;
    theta        <= y_next[UNITS-1][27] ? rounded_down[15:4] : rounded_up[15:4];
    theta_column <= unit_column[UNITS-1];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      theta_valid <= 1'b0;
    end else begin
      theta_valid <= unit_valid[UNITS-1] & unit_second[UNITS-1];
    end
  end

  no_issue_overlap: assert property (@(posedge gated_clk) disable iff (!rst_n)
    (tone_valid & tone_tag.seg_start & ~tone_tag.first) |-> (issue[2:0] == '0));

endmodule
