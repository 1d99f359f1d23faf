// ----------------------------------------------------------------------------
// bfr_regs.sv  Register file in the core clock
// ----------------------------------------------------------------------------
module bfr_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Access from the bridge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_slverr,

  // Committed configuration
  output logic [7:0]   cfg_enable,
  output logic [15:0]  cfg_codebook,
  output logic [7:0]   cfg_bw,
  output logic [511:0] cfg_segmask,

  // Events and map state
  input  logic [7:0]   err_event,
  input  logic [7:0]   done_event,
  input  logic [7:0]   map_valid,
  input  logic [47:0]  map_start,
  input  logic [47:0]  map_end,
  input  logic [31:0]  map_seq,
  output logic         irq
);

  localparam logic [15:0] ID_CODE = 16'hBF01;

  // Register offsets
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_ERR       = 12'h008;
  localparam logic [11:0] ADDR_DONE      = 12'h00C;
  localparam logic [11:0] ADDR_IRQ       = 12'h010;
  localparam logic [11:0] ADDR_MAP_VALID = 12'h014;
  localparam logic [11:0] ADDR_COMMIT    = 12'h018;
  localparam logic [3:0]  PAGE_STAGING   = 4'h1;
  localparam logic [3:0]  PAGE_COMMITTED = 4'h2;
  localparam logic [3:0]  FIELD_CFG      = 4'h0;
  localparam logic [3:0]  FIELD_SEG_LO   = 4'h4;
  localparam logic [3:0]  FIELD_SEG_HI   = 4'h8;
  localparam logic [3:0]  FIELD_MAP_INFO = 4'hC;

  logic [7:0]  err_status;
  logic [7:0]  done_status;
  logic [15:0] irq_enable;
  logic [3:0]  stage_cfg    [8];
  logic [31:0] stage_seg_lo [8];
  logic [31:0] stage_seg_hi [8];
  logic [3:0]  commit_cfg   [8];
  logic [31:0] commit_seg_lo[8];
  logic [31:0] commit_seg_hi[8];

  // Address decode
  logic [3:0]  page;
  logic [2:0]  user;
  logic [3:0]  field;
  logic        user_slot;
  logic        hit_staging;
  logic        hit_committed;
  logic        write;

  assign page          = reg_addr[11:8];
  assign user          = reg_addr[6:4];
  assign field         = reg_addr[3:0];
  assign user_slot     = !reg_addr[7];
  assign hit_staging   = user_slot && page == PAGE_STAGING;
  assign hit_committed = user_slot && page == PAGE_COMMITTED && field != FIELD_MAP_INFO;
  assign write         = reg_req && reg_write;

  // Read multiplexer
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    if (hit_staging) begin
      case (field)
        FIELD_CFG:      read_value = {28'd0, stage_cfg[user]};
        FIELD_SEG_LO:   read_value = stage_seg_lo[user];
        FIELD_SEG_HI:   read_value = stage_seg_hi[user];
        FIELD_MAP_INFO: read_value = {7'd0, map_valid[user], 4'd0, map_seq[4*user +: 4],
                                      2'd0, map_end[6*user +: 6], 2'd0, map_start[6*user +: 6]};
        default:        mapped     = 1'b0;
      endcase
    end else if (hit_committed) begin
      case (field)
        FIELD_CFG:      read_value = {28'd0, commit_cfg[user]};
        FIELD_SEG_LO:   read_value = commit_seg_lo[user];
        FIELD_SEG_HI:   read_value = commit_seg_hi[user];
        default:        mapped     = 1'b0;
      endcase
    end else begin
      case (reg_addr)
        ADDR_ID:        read_value = {ID_CODE, 12'd0, 4'(LANES)};
        ADDR_ERR:       read_value = {24'd0, err_status};
        ADDR_DONE:      read_value = {24'd0, done_status};
        ADDR_IRQ:       read_value = {16'd0, irq_enable};
        ADDR_MAP_VALID: read_value = {24'd0, map_valid};
        ADDR_COMMIT:    read_value = '0;
        default:        mapped     = 1'b0;
      endcase
    end
  end

  // Response, one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_slverr <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata  <= read_value;
        reg_slverr <= !mapped;
      end
    end
  end

  // Status and interrupt enables
  // A set and a clear of one status bit in the same cycle leave the bit set,
  // so that an event that arrives while software clears the register is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status  <= '0;
      done_status <= '0;
      irq_enable  <= '0;
    end else begin
      if (write && reg_addr == ADDR_ERR) begin
        err_status <= (err_status & ~reg_wdata[7:0]) | err_event;
      end else begin
        err_status <= err_status | err_event;
      end

      if (write && reg_addr == ADDR_DONE) begin
        done_status <= (done_status & ~reg_wdata[7:0]) | done_event;
      end else begin
        done_status <= done_status | done_event;
      end

      if (write && reg_addr == ADDR_IRQ) begin
        irq_enable <= reg_wdata[15:0];
      end
    end
  end

  // Staging and committed copies
  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n) begin
        stage_cfg[u]     <= '0;
        stage_seg_lo[u]  <= '0;
        stage_seg_hi[u]  <= '0;
        commit_cfg[u]    <= '0;
        commit_seg_lo[u] <= '0;
        commit_seg_hi[u] <= '0;
      end else begin
        if (write && hit_staging && user == 3'(u) && field == FIELD_CFG) begin
          stage_cfg[u] <= reg_wdata[3:0];
        end
        if (write && hit_staging && user == 3'(u) && field == FIELD_SEG_LO) begin
          stage_seg_lo[u] <= reg_wdata;
        end
        if (write && hit_staging && user == 3'(u) && field == FIELD_SEG_HI) begin
          stage_seg_hi[u] <= reg_wdata;
        end
        if (write && reg_addr == ADDR_COMMIT && reg_wdata[u]) begin
          commit_cfg[u]    <= stage_cfg[u];
          commit_seg_lo[u] <= stage_seg_lo[u];
          commit_seg_hi[u] <= stage_seg_hi[u];
        end
      end
    end
  end

  // Committed configuration outputs
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      cfg_enable[u]               = commit_cfg[u][0];
      cfg_codebook[2*u +: 2]      = commit_cfg[u][2:1];
      cfg_bw[u]                   = commit_cfg[u][3];
      cfg_segmask[64*u +: 64]     = {commit_seg_hi[u], commit_seg_lo[u]};
    end
  end

  // Interrupt level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |((err_status & irq_enable[7:0]) | (done_status & irq_enable[15:8]));
    end
  end

endmodule
