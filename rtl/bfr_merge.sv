// ----------------------------------------------------------------------------
// bfr_merge.sv  Precoder map writer and per-user map state
// ----------------------------------------------------------------------------
module bfr_merge
  import bfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_group,
  input  logic [95:0]  in_data,
  input  tone_tag_t    in_tag,

  output logic         pm_wr_en,
  output logic [2:0]   pm_wr_user,
  output logic [7:0]   pm_wr_addr,
  output logic [127:0] pm_wr_data,

  output logic [7:0]   map_valid,
  output logic [47:0]  map_start,
  output logic [47:0]  map_end,
  output logic [31:0]  map_seq,
  output logic [7:0]   done_event
);

  logic [95:0] carry;
  logic [7:0]  tone_base;
  logic        rebuild;
  logic        complete;
  logic [2:0]  complete_user;
  logic [5:0]  complete_start;
  logic [5:0]  complete_end;

  // ==========================================================================
  // Word packing
  // ==========================================================================
  // Group g carries tone bits [96g+95:96g], so word w is complete once group
  // w+1 has arrived. The bits not yet written wait in carry.
  assign tone_base = {1'b0, in_tag.pos, 1'b0} + {2'b0, in_tag.pos};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (in_group)
        2'd0: begin
          carry <= in_data;
        end
        2'd1: begin
          carry[63:0] <= in_data[95:32];
          pm_wr_data  <= {in_data[31:0], carry};
        end
        2'd2: begin
          carry[31:0] <= in_data[95:64];
          pm_wr_data  <= {in_data[63:0], carry[63:0]};
        end
        default: begin
          pm_wr_data  <= {in_data, carry[31:0]};
        end
      endcase
      pm_wr_user <= in_tag.user;
      pm_wr_addr <= tone_base + {6'd0, in_group} - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_wr_en <= 1'b0;
    end else begin
      pm_wr_en <= in_valid & (in_group != 2'd0);
    end
  end

  // ==========================================================================
  // Map state
  // ==========================================================================
  // map_valid falls one cycle before the first word of a rebuild reaches the
  // write port, and rises the cycle after the last word of a report was on
  // it. A new report of the same user starting in that cycle wins.
  assign rebuild = in_valid & (in_group == 2'd0) & in_tag.first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= in_valid & (in_group == 2'd3) & in_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & (in_group == 2'd3)) begin
      complete_user  <= in_tag.user;
      complete_start <= in_tag.ru_start;
      complete_end   <= in_tag.ru_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid  <= '0;
      map_start  <= '0;
      map_end    <= '0;
      map_seq    <= '0;
      done_event <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        done_event[u] <= complete && (complete_user == 3'(u));
        if (complete && (complete_user == 3'(u))) begin
          map_valid[u]        <= 1'b1;
          map_start[6*u +: 6] <= complete_start;
          map_end[6*u +: 6]   <= complete_end;
          map_seq[4*u +: 4]   <= map_seq[4*u +: 4] + 4'd1;
        end
        if (rebuild && (in_tag.user == 3'(u))) begin
          map_valid[u] <= 1'b0;
        end
      end
    end
  end

endmodule
