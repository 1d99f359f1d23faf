// ----------------------------------------------------------------------------
// bfr_phase_acc.sv  Segment phase accumulator, 8 users x 2 columns
// ----------------------------------------------------------------------------
module bfr_phase_acc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_valid,
  input  logic [3:0]  update_entry,
  input  logic [11:0] update_delta,
  input  logic        clear_valid,
  input  logic [2:0]  clear_user,

  input  logic [3:0]  read_entry,
  output logic [11:0] read_phase
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] update_select;
  logic [ENTRIES-1:0] clear_select;
  logic [11:0]        delta;
  logic [11:0]        phase [ENTRIES];
  logic [11:0]        selected;
  logic [11:0]        updated;

  // Command registers
  // Entry e = user*2 + column. The select is one-hot or zero, so the loop
  // below starts at a flip-flop and needs no decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_select <= '0;
      clear_select  <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        update_select[e] <= update_valid && (update_entry == 4'(e));
        clear_select[e]  <= clear_valid && (clear_user == 3'(e / 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    delta <= update_delta;
  end

  // Read, add, write back
  always_comb begin
    selected = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      selected |= phase[e] & {12{update_select[e]}};
    end
  end

  assign updated = selected + delta;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || clear_select[e]) begin
        phase[e] <= '0;
      end else if (update_select[e]) begin
        phase[e] <= updated;
      end
    end
  end

  // Read port
  assign read_phase = phase[read_entry];

endmodule
