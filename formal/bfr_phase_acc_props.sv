// ----------------------------------------------------------------------------
// bfr_phase_acc_props.sv  Shadow model and properties of the accumulator
// ----------------------------------------------------------------------------
module bfr_phase_acc_props (
  input logic        clk,
  input logic        rst_n,
  input logic        update_valid,
  input logic [3:0]  update_entry,
  input logic [11:0] update_delta,
  input logic        clear_valid,
  input logic [2:0]  clear_user,
  input logic [3:0]  read_entry,
  input logic [11:0] read_phase,
  input logic [11:0] phase [16],
  input logic [15:0] update_select,
  input logic [15:0] clear_select,
  input logic [11:0] delta
);

  logic        reset_seen = 1'b0;
  logic        pending_update;
  logic [3:0]  pending_entry;
  logic [11:0] pending_delta;
  logic        pending_clear;
  logic [2:0]  pending_user;
  logic [11:0] shadow [16];
  logic        back_to_back;

  // Shadow model
  // Commands take effect one cycle after they are presented, and a clear of
  // a user wins over an update of one of its entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen     <= 1'b1;
      pending_update <= 1'b0;
      pending_clear  <= 1'b0;
      for (int e = 0; e < 16; e++) begin
        shadow[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (pending_clear && (pending_user == 3'(e / 2))) begin
          shadow[e] <= '0;
        end else if (pending_update && (pending_entry == 4'(e))) begin
          shadow[e] <= shadow[e] + pending_delta;
        end
      end
      pending_update <= update_valid;
      pending_clear  <= clear_valid;
    end
    pending_entry <= update_entry;
    pending_delta <= update_delta;
    pending_user  <= clear_user;
  end

  // Every entry equals the model
  always_comb begin
    if (reset_seen) begin
      for (int e = 0; e < 16; e++) begin
        assert (phase[e] == shadow[e]);
      end
      assert (read_phase == shadow[read_entry]);

      // Command registers agree with the pending commands
      for (int e = 0; e < 16; e++) begin
        assert (update_select[e] == (pending_update && (pending_entry == 4'(e))));
        assert (clear_select[e] == (pending_clear && (pending_user == 3'(e / 2))));
      end
      if (pending_update) begin
        assert (delta == pending_delta);
      end
    end
  end

  // Same entry updated on consecutive cycles
  assign back_to_back = rst_n && pending_update && update_valid && !clear_valid &&
                        (update_entry == pending_entry) && (pending_delta != '0) && (update_delta != '0);

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      cover (back_to_back);
    end
  end

endmodule

bind bfr_phase_acc bfr_phase_acc_props u_props (
  .clk          (clk),
  .rst_n        (rst_n),
  .update_valid (update_valid),
  .update_entry (update_entry),
  .update_delta (update_delta),
  .clear_valid  (clear_valid),
  .clear_user   (clear_user),
  .read_entry   (read_entry),
  .read_phase   (read_phase),
  .phase        (phase),
  .update_select(update_select),
  .clear_select (clear_select),
  .delta        (delta)
);
