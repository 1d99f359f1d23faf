// ----------------------------------------------------------------------------
// bfr_lane.sv  Givens and phase reconstruction lane
// ----------------------------------------------------------------------------
module bfr_lane
  import bfr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  tone_tag_t    tag_in,
  input  tone_angles_t angles_in,

  output logic         out_valid,
  output tone_tag_t    out_tag,
  output tone_mat_t    out_mat
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic [1:0] slot_active;
  logic       lane_busy;
  logic       gated_clk;

  assign lane_busy = load | (|slot_active);

  bfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Slots and output timing
  // ==========================================================================
  // Two slots alternate, one for the tone being resolved and one for the
  // tone before it until its output cycle. Steps carry their tone's slot.
  logic       load_slot;
  logic       newest_slot;
  logic [5:0] slot_age [2];
  logic       out_slot;
  logic       out_due;
  logic       out_due_slot;

  always_comb begin
    out_due      = 1'b0;
    out_due_slot = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_active[slot] && slot_age[slot] == 6'(LANE_LATENCY - 2)) begin
        out_due      = 1'b1;
        out_due_slot = 1'(slot);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      load_slot   <= 1'b0;
      newest_slot <= 1'b0;
      out_valid   <= 1'b0;
      out_slot    <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load && load_slot == 1'(slot)) begin
          slot_active[slot] <= 1'b1;
        end else if (out_valid && out_slot == 1'(slot)) begin
          slot_active[slot] <= 1'b0;
        end
      end
      if (load) begin
        load_slot   <= ~load_slot;
        newest_slot <= load_slot;
      end
      out_valid <= out_due;
      out_slot  <= out_due_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n || (load && load_slot == 1'(slot))) begin
        slot_age[slot] <= '0;
      end else if (slot_active[slot]) begin
        slot_age[slot] <= slot_age[slot] + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Tone inputs
  // ==========================================================================
  // One angle set serves both slots. The last angle read of a tone falls in
  // the cycle of the earliest next load, so the next tone never overwrites
  // angles still in use. A psi index is below 256, so its top bits are not
  // stored.
  tone_tag_t slot_tag [2];
  angle_t    angle_store [26];

  always_ff @(posedge gated_clk) begin
    if (load) begin
      slot_tag[load_slot] <= tag_in;
    end
  end

  for (genvar angle = 0; angle < 26; angle++) begin : g_angle
    localparam int BITS = ((angle >= 7 && angle < 14) || angle >= 20) ? 8 : 10;

    logic [BITS-1:0] stored;

    always_ff @(posedge gated_clk) begin
      if (load) begin
        stored <= angles_in[angle][BITS-1:0];
      end
    end

    assign angle_store[angle] = angle_t'(stored);
  end

  // ==========================================================================
  // Step schedule
  // ==========================================================================
  // Steps are issued at fixed counts after the load. A step reads its rows
  // three counts after the last step that wrote one of them, which is the
  // rotation unit's latency. The longest chain of dependent steps is 11, so
  // the last step issues at count 30 and its rows are final 36 cycles after
  // the load. LANE_LATENCY must be exactly 36: the store below holds a tone
  // only until the next one starts writing.
  typedef struct packed {
    logic       valid;
    logic       givens;
    logic [2:0] row_first;
    logic [2:0] row_second;
    logic [4:0] angle_first;
    logic [4:0] angle_second;
    logic       write_second;
  } step_t;

  logic       issuing;
  logic [4:0] step_count;
  step_t      table_step;

  // Angle numbers follow tone_angles_t: phi11..phi71 0..6, psi21..psi81
  // 7..13, phi22..phi72 14..19, psi32..psi82 20..25
  always_comb begin
    case (step_count)
      //                   valid  givens  first  second  angle   angle   write
      5'd0:  table_step = '{1'b1, 1'b1,   3'd1,  3'd7,   5'd25,  5'd25,  1'b1};
      5'd3:  table_step = '{1'b1, 1'b1,   3'd1,  3'd6,   5'd24,  5'd24,  1'b1};
      5'd4:  table_step = '{1'b1, 1'b1,   3'd0,  3'd7,   5'd13,  5'd13,  1'b1};
      5'd6:  table_step = '{1'b1, 1'b1,   3'd1,  3'd5,   5'd23,  5'd23,  1'b1};
      5'd9:  table_step = '{1'b1, 1'b0,   3'd5,  3'd6,   5'd18,  5'd19,  1'b1};
      5'd10: table_step = '{1'b1, 1'b1,   3'd1,  3'd4,   5'd22,  5'd22,  1'b1};
      5'd12: table_step = '{1'b1, 1'b1,   3'd0,  3'd6,   5'd12,  5'd12,  1'b1};
      5'd13: table_step = '{1'b1, 1'b1,   3'd1,  3'd3,   5'd21,  5'd21,  1'b1};
      5'd14: table_step = '{1'b1, 1'b0,   3'd4,  3'd4,   5'd17,  5'd17,  1'b0};
      5'd15: table_step = '{1'b1, 1'b1,   3'd0,  3'd5,   5'd11,  5'd11,  1'b1};
      5'd16: table_step = '{1'b1, 1'b1,   3'd1,  3'd2,   5'd20,  5'd20,  1'b1};
      5'd17: table_step = '{1'b1, 1'b0,   3'd3,  3'd6,   5'd16,  5'd6,   1'b1};
      5'd18: table_step = '{1'b1, 1'b1,   3'd0,  3'd4,   5'd10,  5'd10,  1'b1};
      5'd19: table_step = '{1'b1, 1'b0,   3'd1,  3'd2,   5'd14,  5'd15,  1'b1};
      5'd21: table_step = '{1'b1, 1'b1,   3'd0,  3'd3,   5'd9,   5'd9,   1'b1};
      5'd22: table_step = '{1'b1, 1'b0,   3'd4,  3'd5,   5'd4,   5'd5,   1'b1};
      5'd24: table_step = '{1'b1, 1'b1,   3'd0,  3'd2,   5'd8,   5'd8,   1'b1};
      5'd27: table_step = '{1'b1, 1'b1,   3'd0,  3'd1,   5'd7,   5'd7,   1'b1};
      5'd28: table_step = '{1'b1, 1'b0,   3'd2,  3'd3,   5'd2,   5'd3,   1'b1};
      5'd30: table_step = '{1'b1, 1'b0,   3'd0,  3'd1,   5'd0,   5'd1,   1'b1};
      default: table_step = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      step_count <= '0;
    end else if (load) begin
      issuing    <= 1'b1;
      step_count <= '0;
    end else if (issuing) begin
      issuing    <= (step_count != 5'd30);
      step_count <= step_count + 5'd1;
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  // Stages: step (table), fetch (angle select, table index), operand (row
  // read, table read), product (carry-save tree), sum (adder, store write)
  step_t step;
  logic  step_valid;
  logic  step_slot;

  logic        fetch_valid;
  logic        fetch_givens;
  logic        fetch_slot;
  logic [2:0]  fetch_row_first;
  logic [2:0]  fetch_row_second;
  logic        fetch_write_second;
  logic [7:0]  fetch_read_first;
  logic [7:0]  fetch_read_second;

  logic        operand_valid;
  logic        operand_slot;
  logic [2:0]  operand_row_first;
  logic [2:0]  operand_row_second;
  logic        operand_write_second;

  logic        product_valid;
  logic        product_slot;
  logic [2:0]  product_row_first;
  logic [2:0]  product_row_second;
  logic        product_write_second;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step_valid    <= 1'b0;
      fetch_valid   <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      step_valid    <= issuing & table_step.valid;
      fetch_valid   <= step_valid;
      operand_valid <= fetch_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    step      <= table_step;
    step_slot <= newest_slot;

    fetch_givens       <= step.givens;
    fetch_slot         <= step_slot;
    fetch_row_first    <= step.row_first;
    fetch_row_second   <= step.row_second;
    fetch_write_second <= step.write_second;
    for (int row = 0; row < 8; row++) begin
      fetch_read_first[row]  <= (step.row_first == 3'(row));
      fetch_read_second[row] <= (step.row_second == 3'(row));
    end

    operand_slot         <= fetch_slot;
    operand_row_first    <= fetch_row_first;
    operand_row_second   <= fetch_row_second;
    operand_write_second <= fetch_write_second;

    product_slot         <= operand_slot;
    product_row_first    <= operand_row_first;
    product_row_second   <= operand_row_second;
    product_write_second <= operand_write_second;
  end

  // ==========================================================================
  // Angle tables
  // ==========================================================================
  logic [11:0] cos_first;
  logic [11:0] sin_first;
  logic [11:0] cos_second;
  logic [11:0] sin_second;

  angle_t index_first;
  angle_t index_second;

  always_comb begin
    index_first  = '0;
    index_second = '0;
    for (int angle = 0; angle < 26; angle++) begin
      if (step.angle_first == 5'(angle)) begin
        index_first = angle_store[angle];
      end
      if (step.angle_second == 5'(angle)) begin
        index_second = angle_store[angle];
      end
    end
  end

  bfr_angle_rom u_angle_rom (
    .clk          (gated_clk),
    .index_first  (index_first),
    .index_second (index_second),
    .cos_first    (cos_first),
    .sin_first    (sin_first),
    .cos_second   (cos_second),
    .sin_second   (sin_second)
  );

  // ==========================================================================
  // Matrix store and row read
  // ==========================================================================
  // Row r holds {im, re} of column 0 in bits 23:0 and of column 1 in bits
  // 47:24. One store serves both tones: the tone before the newest one writes
  // its last rows 35 cycles after its load and is read out at 36, while the
  // newest one writes first 37 cycles after that load at the earliest. A
  // load does not clear the store but marks every row fresh. The newest tone
  // reads a fresh row as the identity, and its first write to a row clears
  // the mark.
  logic [47:0] matrix [8];
  logic [7:0]  row_fresh;
  logic        fetch_newest;
  logic [47:0] identity_first;
  logic [47:0] identity_second;
  logic        fresh_first;
  logic        fresh_second;
  logic [47:0] read_first;
  logic [47:0] read_second;

  assign fetch_newest = (fetch_slot == newest_slot);

  always_comb begin
    read_first      = '0;
    read_second     = '0;
    identity_first  = '0;
    identity_second = '0;
    fresh_first     = 1'b0;
    fresh_second    = 1'b0;
    for (int row = 0; row < 8; row++) begin
      read_first   = read_first | (matrix[row] & {48{fetch_read_first[row]}});
      read_second  = read_second | (matrix[row] & {48{fetch_read_second[row]}});
      fresh_first  = fresh_first | (row_fresh[row] & fetch_read_first[row]);
      fresh_second = fresh_second | (row_fresh[row] & fetch_read_second[row]);
    end
    identity_first[10]  = fetch_read_first[0];
    identity_first[34]  = fetch_read_first[1];
    identity_second[10] = fetch_read_second[0];
    identity_second[34] = fetch_read_second[1];
    if (fresh_first && fetch_newest) begin
      read_first = identity_first;
    end
    if (fresh_second && fetch_newest) begin
      read_second = identity_second;
    end
  end

  // ==========================================================================
  // Rotation unit
  // ==========================================================================
  logic [47:0] new_first;
  logic [47:0] new_second;

  bfr_rot_unit u_rot_unit (
    .clk              (gated_clk),
    .givens           (fetch_givens),
    .row_first        (read_first),
    .row_second       (read_second),
    .cos_first        (cos_first),
    .sin_first        (sin_first),
    .cos_second       (cos_second),
    .sin_second       (sin_second),
    .new_first        (new_first),
    .new_second       (new_second)
  );

  // ==========================================================================
  // Store write
  // ==========================================================================
  logic product_newest;

  assign product_newest = (product_slot == newest_slot);

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < 8; row++) begin
      if (product_valid && product_row_first == 3'(row)) begin
        matrix[row] <= new_first;
      end else if (product_valid && product_write_second && product_row_second == 3'(row)) begin
        matrix[row] <= new_second;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || load) begin
      row_fresh <= '1;
    end else if (product_valid && product_newest) begin
      for (int row = 0; row < 8; row++) begin
        if (product_row_first == 3'(row)
            || (product_write_second && product_row_second == 3'(row))) begin
          row_fresh[row] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Valid only with out_valid; the lanes' outputs are masked where they meet
  assign out_tag = slot_tag[out_slot];

  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign out_mat[24*(8*column+row) +: 24] = matrix[row][24*column +: 24];
    end
  end

endmodule
