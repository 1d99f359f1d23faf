// ----------------------------------------------------------------------------
// bfr_angle_rom.sv  Cosine and sine of two angle indices
// ----------------------------------------------------------------------------
module bfr_angle_rom
  import bfr_pkg::*;
(
  input  logic        clk,

  input  angle_t      index_first,
  input  angle_t      index_second,

  output logic [11:0] cos_first,
  output logic [11:0] sin_first,
  output logic [11:0] cos_second,
  output logic [11:0] sin_second
);

  // Values leave in sign and magnitude, {negative, magnitude[10:0]}, one
  // cycle after the index. The rotation unit recodes them without a negation.

  `include "bfr_sin_table.svh"

  // ==========================================================================
  // Octant tables
  // ==========================================================================
  // Q(4m) and Q(1024-4m) for m = 0..127, built from the generated function
  // when the design is elaborated. m = 128 reads Q(512) from both.
  typedef logic [10:0] value_t;

  function automatic value_t [127:0] octant_table(input logic mirrored);
    for (int m = 0; m < 128; m++) begin
      octant_table[m] = bfr_sin_quarter(mirrored ? 11'(1024 - 4 * m) : 11'(4 * m));
    end
  endfunction

  localparam value_t [127:0] SINE_TABLE   = octant_table(1'b0);
  localparam value_t [127:0] COSINE_TABLE = octant_table(1'b1);
  localparam value_t         DIAGONAL     = bfr_sin_quarter(11'd512);

  // ==========================================================================
  // Index register
  // ==========================================================================
  // Index k of quadrant q is the phase 4k. Offsets past 128 fold onto
  // 256 - k, which swaps sine and cosine. A quadrant turns the pair by a
  // quarter, which swaps them again and negates one.
  angle_t     index [2];
  logic [7:0] octant [2];
  logic       swap [2];
  logic       sine_negative [2];
  logic       cosine_negative [2];

  assign index[0] = index_first;
  assign index[1] = index_second;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic [7:0] offset;
      logic       fold;

      offset = index[port][7:0];
      fold   = offset[7] & (|offset[6:0]);

      octant[port]          <= fold ? 8'd0 - offset : offset;
      swap[port]            <= fold ^ index[port][8];
      sine_negative[port]   <= index[port][9];
      cosine_negative[port] <= index[port][9] ^ index[port][8];
    end
  end

  // ==========================================================================
  // Table read and sign
  // ==========================================================================
  logic [11:0] cosine [2];
  logic [11:0] sine [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    value_t low;
    value_t high;

    assign low  = octant[port][7] ? DIAGONAL : SINE_TABLE[octant[port][6:0]];
    assign high = octant[port][7] ? DIAGONAL : COSINE_TABLE[octant[port][6:0]];

    assign sine[port]   = {sine_negative[port], swap[port] ? high : low};
    assign cosine[port] = {cosine_negative[port], swap[port] ? low : high};
  end

  assign cos_first  = cosine[0];
  assign sin_first  = sine[0];
  assign cos_second = cosine[1];
  assign sin_second = sine[1];

endmodule
