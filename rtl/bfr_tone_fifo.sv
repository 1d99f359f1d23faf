// ----------------------------------------------------------------------------
// bfr_tone_fifo.sv  Finished tones waiting for their segment phase
// ----------------------------------------------------------------------------
module bfr_tone_fifo
  import bfr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tone_valid,
  input  tone_tag_t   tone_tag,
  input  tone_mat_t   tone_mat,

  output logic        head_valid,
  output tone_tag_t   head_tag,
  input  logic        head_start,

  input  logic [1:0]  read_group,
  output logic [95:0] read_data,
  input  logic        read_release
);

  // An entry is held from its write until the rotator reads its last group:
  // at most 18 cycles to the edge phase and 8 more from the rotator's start.
  // Tones arrive at most LANES times in 32 cycles.
  localparam int HOLD_CYCLES = 26;
  localparam int DEPTH       = (HOLD_CYCLES * LANES + 31) / 32 + 1;
  localparam int POINTER     = $clog2(DEPTH);
  localparam int COUNT       = $clog2(DEPTH + 1);

  tone_mat_t          matrix [DEPTH];
  tone_tag_t          tag    [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] start_pointer;
  logic [POINTER-1:0] release_pointer;
  logic [COUNT-1:0]   held;
  logic [COUNT-1:0]   waiting;

  function automatic logic [POINTER-1:0] next_pointer(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Storage
  always_ff @(posedge clk) begin
    if (tone_valid) begin
      matrix[write_pointer] <= tone_mat;
      tag[write_pointer]    <= tone_tag;
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      start_pointer   <= '0;
      release_pointer <= '0;
      held            <= '0;
      waiting         <= '0;
    end else begin
      if (tone_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (head_start) begin
        start_pointer <= next_pointer(start_pointer);
      end
      if (read_release) begin
        release_pointer <= next_pointer(release_pointer);
      end
      held    <= held + COUNT'(tone_valid) - COUNT'(read_release);
      waiting <= waiting + COUNT'(tone_valid) - COUNT'(head_start);
    end
  end

  // Head of the queue and group read
  assign head_valid = (waiting != '0);

  always_comb begin
    head_tag  = '0;
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (start_pointer == POINTER'(e)) begin
        head_tag |= tag[e];
      end
      if (release_pointer == POINTER'(e)) begin
        read_data |= matrix[e][96*read_group +: 96];
      end
    end
  end

  // The lanes have no backpressure, so a full FIFO would lose a tone
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    tone_valid |-> (held < COUNT'(DEPTH)));

  no_early_start: assert property (@(posedge clk) disable iff (!rst_n)
    head_start |-> head_valid);

  no_early_release: assert property (@(posedge clk) disable iff (!rst_n)
    read_release |-> (held > waiting));

endmodule
